#!/usr/bin/env python3
"""Port timing of the im2c hand-off views against flat timing of the routed layout."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "im2c"
WRAPPER = "im2c_wrapper"
INSTANCE = "u_block"
CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# Differences are allowed up to this share of the functional period of the path's clock.
TOLERANCE = 0.02

GENERATOR = "scripts/check_views.py (make check-views)"

# timer session: the rows of check_views.tcl, the shift rows and the clocks' registers
SESSION = r"""
# Flat timing takes no clock reconvergence credit, because the register that a port
# delay counts from stands for a register of the chip, which shares no clock path
# inside the block with the block's own registers.
if {$::env(CHECK_ROLE) eq "flat"} {
  set ::sta_crpr_enabled 0
}
source $::env(CHECK_COMMON)

# Each scan_en row takes the port delay of one clock into that clock's registers. The
# paths into another clock's registers fall under the crossings' max_delay, which
# ignores clock latency, so a model can only approach them.
set shift_paths {
  {scan_in[0] in} clk_core {hold} {-from [get_ports {scan_in[0]}]}
  {scan_in[9] in} rx_fclk {setup hold} {-from [get_ports {scan_in[9]}]}
  {scan_out[0] out} clk_core {setup hold} {-to [get_ports {scan_out[0]}]}
  {scan_out[9] out} rx_fclk {setup hold} {-to [get_ports {scan_out[9]}]}
  {scan_en in clk_core} clk_core {setup hold}
    {-from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_core]}
  {scan_en in hclk} hclk {setup hold} {-from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks hclk]}
  {scan_en in rx_fclk} rx_fclk {setup hold}
    {-from [get_clocks rx_fclk] -through [get_ports scan_en] -to [get_clocks rx_fclk]}
  {rst_core_n in} clk_core {setup hold} {-from [get_ports rst_core_n] -to [get_clocks clk_core]}
  {rx_rst_n in} rx_fclk {setup hold} {-from [get_ports rx_rst_n] -to [get_clocks rx_fclk]}
}

set out [open $::env(CHECK_OUT) a]
if {$::env(CHECK_MODE) eq "shift"} {
  foreach {name clock checks selection} $shift_paths {
    foreach check $checks {
      set delay [dict get {setup max hold min} $check]
      puts $out "$name\t$check\t$clock\t[worst {*}[subst $selection] -path_delay $delay]"
    }
  }
}

# latest and earliest register clock pin, as the model's clock tree delays give them
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {$role eq "flat"} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not $late *INF]]
    set earliest [tcl::mathfunc::min {*}[lsearch -all -inline -not $early *INF]]
  } else {
    set latest $arrival($clock,max)
    set earliest $arrival($clock,min)
  }
  puts $out [format "%s latest register\tlate\t%s\t%.2f" $clock $clock $latest]
  puts $out [format "%s earliest register\tearly\t%s\t%.2f" $clock $clock $earliest]
}
close $out
"""


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# Liberty model and LEF abstract

def liberty_pins(path):
    text = read_text(path)
    cell = re.search(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)
    if not cell or cell.group(1) != TOP:
        raise CheckError(f"{path} holds no cell {TOP}")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise CheckError(f"no pins found in {path}")
    return pins


def lef_pins(path):
    text = read_text(path)
    if not re.search(rf"^MACRO {TOP}\s*$", text, re.M):
        raise CheckError(f"{path} holds no macro {TOP}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;\s*\n\s*USE (\w+)", text, re.M):
        if match.group(3) == "SIGNAL":
            pins[match.group(1)] = match.group(2).lower()
    if not pins:
        raise CheckError(f"no pins found in {path}")
    return pins


def compare_pins(liberty, lef):
    problems = []
    for name in sorted(set(liberty) - set(lef)):
        problems.append(f"pin {name} is in the Liberty model but not in the LEF abstract")
    for name in sorted(set(lef) - set(liberty)):
        problems.append(f"pin {name} is in the LEF abstract but not in the Liberty model")
    for name in sorted(set(liberty) & set(lef)):
        if liberty[name] != lef[name]:
            problems.append(f"pin {name} is an {liberty[name]} in the Liberty model and an {lef[name]} in the LEF")
    return problems


def write_wrapper(pins, path):
    """One module around the block, with its ports named as the block's pins."""
    ports = {}
    for name, direction in pins.items():
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bus:
            ports.setdefault(bus.group(1), [direction, set()])[1].add(int(bus.group(2)))
        else:
            ports[name] = [direction, None]
    lines = [f"module {WRAPPER} ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(ports)))
    lines.append(");")
    for name in sorted(ports):
        direction, bits = ports[name]
        if bits is None:
            lines.append(f"  {direction} {name};")
        else:
            if bits != set(range(max(bits) + 1)):
                raise CheckError(f"bus {name} of the model has gaps")
            lines.append(f"  {direction} [{max(bits)}:0] {name};")
    lines.append(f"  {TOP} {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Written constraints

def sdc_commands(path):
    """The commands of an SDC that write_sdc wrote, continued lines joined."""
    commands = []
    for line in read_text(path).replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(" ".join(line.split()))
    return commands


def translate_sdc(path, clocks_out, ports_out):
    """The constraints as a chip sees them at the block's pins.

    A port delay that counts from a register inside the block counts from the
    block's clock pin instead, moved by the clock insertion that the model gives
    for that pin: later for an input, earlier for an output. A bound that ignores
    clock latency is split by the capturing clock and shortened by that clock's
    early insertion, because the model's checks already take the insertion off.
    The timer session sets the insertion, since it depends on the slew that
    reaches the pin. The derates are no part of the port budgets and stay out.
    """
    clocks = {}
    references = {}
    constants = {}
    clock_lines = []
    port_lines = []
    for command in sdc_commands(path):
        word = command.split()[0]
        if word == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", command)
            if not match:
                raise CheckError(f"cannot read clock: {command}")
            clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
            clock_lines.append(command)
        elif word == "current_design":
            clock_lines.append(f"current_design {WRAPPER}")
        elif word in ("set_clock_uncertainty", "set_propagated_clock", "set_load", "set_driving_cell"):
            clock_lines.append(command)
        elif word == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", command)
            if not match:
                raise CheckError(f"cannot read case analysis: {command}")
            constants[match.group(2)] = match.group(1)
            clock_lines.append(command)
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(set_\w+_delay) ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] (.*?)"
                                 r"(?: -reference_pin \[get_pins \{(\S+)\}\])? (\[get_ports \{\S+\}\])", command)
            if not match or match.group(3) not in clocks:
                raise CheckError(f"cannot read port delay: {command}")
            kind, delay, clock, options, reference, ports = match.groups()
            if reference is None:
                port_lines.append(command)
                continue
            if "-clock_fall" in options.split():
                raise CheckError(f"port delay from a falling edge at a reference pin: {command}")
            references.setdefault(clock, set()).add(reference)
            # An input is launched by the reference's late arrival for setup and its
            # early one for hold. An output is captured the other way round.
            side = "max" if "-max" in options.split() else "min"
            if kind == "set_input_delay":
                shifted = f"{delay} + $::insertion({clock},{side})"
            else:
                shifted = f"{delay} - $::insertion({clock},{'min' if side == 'max' else 'max'})"
            port_lines.append(f"{kind} [expr {{{shifted}}}] -clock [get_clocks {{{clock}}}] {options} "
                              f"-reference_pin [get_pins {{{INSTANCE}/{clocks[clock]['port']}}}] {ports}")
        elif word in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            if "get_pins" in command or "get_cells" in command:
                raise CheckError(f"exception on an inner object: {command}")
            if "-ignore_clock_latency" not in command.split():
                port_lines.append(command)
                continue
            match = re.fullmatch(r"set_max_delay -ignore_clock_latency (-from .*?)"
                                 r"(?: -to \[get_clocks \{(\S+)\}\])? ([\d.]+)", command)
            if not match or "-to" in match.group(1).split():
                raise CheckError(f"cannot read bound: {command}")
            start, capture, bound = match.groups()
            for clock in [capture] if capture else list(clocks):
                port_lines.append(f"set_max_delay [expr {{{bound} - $::insertion({clock},min)}}] -ignore_clock_latency "
                                  f"{start} -to [get_clocks {{{clock}}}]")
        elif word == "set_timing_derate":
            continue
        else:
            raise CheckError(f"unexpected command in {path}: {command}")
    for clock, pins in references.items():
        if len(pins) != 1:
            raise CheckError(f"{clock} has port delays from {len(pins)} reference pins")
    Path(clocks_out).write_text("\n".join(clock_lines) + "\n")
    Path(ports_out).write_text("\n".join(port_lines) + "\n")
    return clocks, {clock: pins.pop() for clock, pins in references.items()}, constants


def clock_tree_tables(path, clocks, out):
    """The model's rising clock tree delays at the clocks' pins, as Tcl arrays."""
    text = read_text(path)
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
        if index:
            templates[match.group(1)] = index.group(1)
    lines = []
    for clock, port in clocks.items():
        start = text.find(f'pin("{port}")')
        if start < 0:
            raise CheckError(f"{path} has no pin {port}")
        end = text.find('pin("', start + 1)
        groups = text[start:end if end > 0 else len(text)].split("timing()")
        lines.append(f"set clock_pin({clock}) {{{port}}}")
        for side in ("max", "min"):
            group = [body for body in groups if re.search(rf"timing_type\s*:\s*{side}_clock_tree_path\s*;", body)]
            table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", group[0]) if group else None
            if not table:
                raise CheckError(f"{path} gives no {side} clock tree delay at {port}")
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
            index = index.group(1) if index else templates.get(table.group(1), "0")
            values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(2))
            if not index or not values:
                raise CheckError(f"cannot read the {side} clock tree delay at {port} in {path}")
            index = [float(value) for value in index.split(",")]
            values = [float(value) for value in values.group(1).split(",")]
            if len(values) == 1:
                index, values = [0.0, 1.0], values * 2
            if len(index) != len(values):
                raise CheckError(f"the {side} clock tree delay at {port} in {path} is not a table of the slew")
            table = " ".join("{" + " ".join(map(str, numbers)) + "}" for numbers in (index, values))
            lines.append(f"set clock_tree({clock},{side}) {{{table}}}")
    Path(out).write_text("\n".join(lines) + "\n")


# Timer sessions

def run_session(timer, script, env, log):
    command = shlex.split(timer) + [script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"{' '.join(command)} did not run: {error}")
    if result.returncode != 0:
        tail = read_text(log).splitlines()[-15:]
        raise CheckError(f"timer session failed, see {log}:\n" + "\n".join(tail))


def read_results(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError:
        raise CheckError(f"the timer session wrote no {path}")
    results = {}
    for row in rows:
        if row.get("value_ps") == "none":
            value = None
        else:
            try:
                value = float(row["value_ps"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}: no figure for {row.get('path')} {row.get('check')}: {row.get('value_ps')}")
        results[(row["path"], row["check"])] = {"clock": row["clock"], "value": value}
    if not results:
        raise CheckError(f"{path} holds no paths")
    return results


# Broken copies for the self-test

def shift_arcs(source, target, pin, picoseconds):
    """A copy of a Liberty model whose setup and hold checks at one pin act as if
    its path into the block were longer by the given time."""
    text = read_text(source)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CheckError(f"{source} has no pin {pin}")
    end = text.find('pin("', start + 1)
    end = end if end > 0 else len(text)
    groups = text[start:end].split("timing()")
    changed = 0
    for number, body in enumerate(groups):
        kind = re.search(r"timing_type\s*:\s*(setup|hold)_", body)
        if not kind:
            continue
        step = picoseconds if kind.group(1) == "setup" else -picoseconds

        def moved_row(match):
            return '"' + ",".join(f"{float(value) + step:g}" for value in match.group(1).split(",")) + '"'

        def moved_table(match):
            return re.sub(r'"([^"]*)"', moved_row, match.group(0))
        groups[number] = re.sub(r"values\s*\(.*?\)\s*;", moved_table, body, flags=re.S)
        changed += 1
    if not changed:
        raise CheckError(f"{source} has no setup or hold check at {pin}")
    Path(target).write_text(text[:start] + "timing()".join(groups) + text[end:])


def drop_lef_pin(source, target, pin):
    text = read_text(source)
    text, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.M | re.S)
    if not count:
        raise CheckError(f"{source} has no pin {pin}")
    Path(target).write_text(text)


# Comparison

def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare(model, flat, periods, constants):
    """Rows of each path with the model's and the flat figure, the ports that the mode
    holds constant and whose paths are therefore missing on both sides, and the failures."""
    rows = []
    held = set()
    failures = []
    for key in flat:
        if key not in model:
            failures.append(f"{key[0]} {key[1]}: not timed in the model")
            continue
        port = key[0].split()[0]
        missing = [side for side, figures in (("in the model", model), ("flat", flat)) if figures[key]["value"] is None]
        if port in constants and len(missing) == 2:
            held.add(port)
            continue
        if port in constants:
            present = [side for side in ("in the model", "flat") if side not in missing]
            failures.append(f"{key[0]} {key[1]}: {port} is held at {constants[port]}, yet has a path "
                            f"{' and '.join(present)}")
            continue
        if missing:
            failures.append(f"{key[0]} {key[1]}: no path {' and '.join(missing)}")
            continue
        clock = flat[key]["clock"]
        difference = model[key]["value"] - flat[key]["value"]
        limit = TOLERANCE * periods[clock]
        rows.append((key, model[key]["value"], flat[key]["value"], difference, limit))
        if abs(difference) > limit:
            failures.append(f"{key[0]} {key[1]}: model {model[key]['value']:.2f} ps, flat {flat[key]['value']:.2f} ps, "
                            f"difference {difference:+.2f} ps, more than {limit:.0f} ps")
    for key in model:
        if key not in flat:
            failures.append(f"{key[0]} {key[1]}: not timed flat")
    rows.sort(key=lambda row: row[0][1] in ("late", "early"))
    return rows, held, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--layout", required=True, help="folder with 6_final.odb and 6_final.spef")
    parser.add_argument("--work", required=True, help="folder for the sessions and their results")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in a timer session")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--shift-arcs", metavar="PIN:PS", help="check copies of the Liberty models whose "
                        "setup and hold checks at PIN are PS later")
    parser.add_argument("--drop-lef-pin", metavar="PIN", help="check a copy of the LEF abstract without PIN")
    parser.add_argument("--prefix", default=TOP, help="name of the view files (default: the cell's)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / "report.txt"
    lines = []
    failures = []
    try:
        check(args, work, lines, failures)
    except CheckError as error:
        failures.append(f"check cannot run: {error}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL views" if failures else "PASS views")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def check(args, work, lines, failures):
    views = Path(args.views)
    layout = Path(args.layout)
    prefix = args.prefix
    lef = views / f"{prefix}.lef"
    libraries = {(mode, corner): views / (f"{prefix}_{corner}.lib" if mode == "func" else f"{prefix}_{mode}_{corner}.lib")
                 for mode in MODES for corner in CORNERS}
    sdcs = {mode: views / f"{prefix}_{mode}.sdc" for mode in MODES}
    for path in [lef, *libraries.values(), *sdcs.values(), layout / "6_final.odb", layout / "6_final.spef"]:
        if not path.is_file():
            raise CheckError(f"{path} is missing")

    # broken copies
    if args.shift_arcs:
        pin, picoseconds = args.shift_arcs.rsplit(":", 1)
        for (mode, corner), library in libraries.items():
            copy = work / f"{TOP}_{mode}_{corner}_shifted.lib"
            shift_arcs(library, copy, pin, float(picoseconds))
            libraries[mode, corner] = copy
    if args.drop_lef_pin:
        copy = work / f"{TOP}_dropped.lef"
        drop_lef_pin(lef, copy, args.drop_lef_pin)
        lef = copy

    # The abstract and each model must agree on every signal pin.
    pins = {view: liberty_pins(library) for view, library in libraries.items()}
    abstract = lef_pins(lef)
    for (mode, corner), found in pins.items():
        failures += [f"{corner} {mode}: {problem}" for problem in compare_pins(found, abstract)]
    netlist = work / "wrapper.v"
    write_wrapper(pins["func", "ss"], netlist)
    session = work / "session.tcl"
    session.write_text(SESSION.lstrip())
    common_rows = Path(__file__).resolve().with_suffix(".tcl")

    # The limits follow the functional periods in every mode, since a scan clock's
    # long period would hide any difference in hold.
    results = {}
    held_ports = {mode: {} for mode in MODES}
    periods = None
    for mode in MODES:
        clocks, references, constants = translate_sdc(sdcs[mode], work / f"clocks_{mode}.sdc",
                                                      work / f"ports_{mode}.sdc")
        periods = periods or {clock: figures["period"] for clock, figures in clocks.items()}
        ports = {clock: figures["port"] for clock, figures in clocks.items()}
        reference_list = " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references.items()))
        for corner in CORNERS:
            tables = work / f"clock_tree_{corner}_{mode}.tcl"
            clock_tree_tables(libraries[mode, corner], ports, tables)
            common = {"CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_REFERENCES": reference_list,
                      "CHECK_COMMON": str(common_rows)}
            flat_out = work / f"flat_{corner}_{mode}.tsv"
            model_out = work / f"model_{corner}_{mode}.tsv"
            for output in (flat_out, model_out):
                output.unlink(missing_ok=True)
            run_session(args.timer, str(session), {
                **common, "CHECK_ROLE": "flat", "CHECK_ODB": str(layout / "6_final.odb"),
                "CHECK_SPEF": str(layout / "6_final.spef"), "CHECK_SDC": str(sdcs[mode]), "CHECK_OUT": str(flat_out),
            }, work / f"flat_{corner}_{mode}.log")
            run_session(args.timer, str(session), {
                **common, "CHECK_ROLE": "model", "CHECK_LEF": str(lef), "CHECK_LIB": str(libraries[mode, corner]),
                "CHECK_NETLIST": str(netlist), "CHECK_TOP": WRAPPER, "CHECK_INSTANCE": INSTANCE,
                "CHECK_CLOCKS_SDC": str(work / f"clocks_{mode}.sdc"),
                "CHECK_PORTS_SDC": str(work / f"ports_{mode}.sdc"), "CHECK_CLOCK_TREE": str(tables),
                "CHECK_OUT": str(model_out),
            }, work / f"model_{corner}_{mode}.log")
            rows, held, missed = compare(read_results(model_out), read_results(flat_out), periods, constants)
            results[mode, corner] = rows
            failures += [f"{corner} {mode} {failure}" for failure in missed]
            for key, model, flat, difference, limit in rows:
                lines.append(f"{corner} {mode} {key[0]} {key[1]}: model {model:.2f} ps, flat {flat:.2f} ps, "
                             f"difference {difference:+.2f} ps, limit {limit:.0f} ps")
            for port in sorted(held):
                lines.append(f"{corner} {mode} {port}: held at {constants[port]}, no path in the model or flat")
                held_ports[mode][port] = constants[port]

    if args.table:
        write_table(args.table, results, held_ports)


def write_table(path, results, held_ports):
    text = [f".. Made by {GENERATOR} from the hand-off views and the routed layout.", "",
            "Each row gives the worst slack of a port path, or the arrival of a clock, at SS and FF. The",
            "model figures come from a wrapper that holds the block as one instance of the mode's Liberty",
            "view and the LEF abstract. The wrapper is timed with the written constraints of the mode as they",
            "stand at the block's pins, so a port delay that counts from a register inside the block counts",
            "from the block's clock pin plus the model's clock tree delay, and a bound that ignores clock",
            "latency is shortened by the model's early clock tree delay. The model's arcs carry the block's",
            "derates, so the wrapper sets none. The flat figures come from the routed layout with its",
            "parasitics and the same constraints. The limit is 2% of the clock's functional period in both",
            "modes.", "",
            "Flat timing here takes no clock reconvergence credit. The register that a port delay counts",
            "from stands for a register of the chip, which shares no clock path inside the block with the",
            "block's own registers, so the chip never gets that credit at the block's ports.", "",
            "The insertion rows give the arrival at the register that the port delays count from, and for",
            "the model the arrival at the block's clock pin plus the clock tree delay. The model's late and",
            "early clock tree delays reach the latest and the earliest register, which the register rows",
            "compare, so the insertion rows differ by where that register sits in the tree. The same offset",
            "moves the model's port rows of that clock, whose port delays then count from the latest or the",
            "earliest register, and whose bounds that ignore clock latency take the earliest register's delay.",
            ""]
    for mode in MODES:
        title = {"func": "Functional mode", "shift": "Shift mode"}[mode]
        text += [title, "~" * len(title), ""]
        held = held_ports[mode]
        if held:
            names = " and ".join(f"``{port}`` at {value}" for port, value in sorted(held.items()))
            text += [f"The constraints of this mode hold {names}, and neither the model nor flat timing",
                     "has a path from it, so it has no rows.", ""]
        figures = {corner: {entry[0]: entry for entry in results[mode, corner]} for corner in CORNERS}
        rows = []
        for key, *_ in results[mode, CORNERS[0]]:
            row = [key[0], key[1]]
            for corner in CORNERS:
                if key in figures[corner]:
                    _, model, flat, difference, limit = figures[corner][key]
                    row += [f"{model:.1f}", f"{flat:.1f}", f"{round(difference, 1) + 0.0:+.1f}"]
                else:
                    row += ["--", "--", "--"]
            row.append(f"{limit:.0f}")
            rows.append(row)
        header = ["path", "check"] + [f"{corner.upper()} {column}" for corner in CORNERS
                                      for column in ("model", "flat", "diff")] + ["limit"]
        text += rst_table(header, rows)
        text.append("")
    text.append("All figures are in ps.")
    Path(path).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    sys.exit(main())
