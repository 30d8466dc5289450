#!/usr/bin/env python3
"""Shows check_floorplan.py failing on damaged copies of a placed DEF and its settings."""

import argparse
import concurrent.futures
import json
import os
import random
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_floorplan.py")
sys.path.insert(0, HERE)
import layout_files  # noqa: E402


def component_line(text, instance):
    pattern = re.compile(r"^(\s*-\s+\S*%s\S*\s+fakeram_256x64\b[^;]*;)" % re.escape(instance), re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError("no macro %s" % instance)
    return match


def pin_statement(text, pin):
    match = re.search(r"^\s*-\s+%s\s+\+\s+NET\b.*?;" % re.escape(pin).replace("\\[", "\\\\?\\[").replace("\\]", "\\\\?\\]"),
                      text, re.M | re.S)
    if not match:
        raise ValueError("no pin %s" % pin)
    return match


def mutate(case, text, settings, design):
    units = design.units
    edit = case["edit"]
    if edit == "orient":
        match = component_line(text, case["instance"])
        line = re.sub(r"(\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|S|E|W|FN|FS|FE|FW)\b", r"\g<1>" + case["orient"], match.group(1))
        return text[:match.start(1)] + line + text[match.end(1):], settings
    if edit == "move_macro":
        match = component_line(text, case["instance"])
        line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      lambda m: "( %s %d )" % (m.group(1), int(m.group(2)) + int(case["dy_um"] * units)),
                      match.group(1), count=1)
        return text[:match.start(1)] + line + text[match.end(1):], settings
    if edit == "halo":
        match = component_line(text, case["instance"])
        value = int(case["um"] * units)
        line = re.sub(r"\+\s*HALO\s+-?\d+\s+-?\d+\s+-?\d+\s+-?\d+", "+ HALO %d %d %d %d" % ((value,) * 4), match.group(1))
        return text[:match.start(1)] + line + text[match.end(1):], settings
    if edit == "row":
        match = component_line(text, case["instance"])
        x, y = [int(v) for v in re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)).groups()]
        row = "ROW ROW_mutant asap7sc7p5t %d %d N DO 20 BY 1 STEP 54 0 ;\n" % (x, y + 5 * units)
        at = text.index("ROW ")
        return text[:at] + row + text[at:], settings
    if edit == "move_pin":
        match = pin_statement(text, case["pin"])
        statement = match.group(0)
        die = design.die
        x, y = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement).groups()
        if case["edge"] == "east":
            x = int(die[2] * units) - int(re.search(r"\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(\d+)", statement).group(1))
        elif case["edge"] == "south":
            x = int(case["x_um"] * units)
        statement = re.sub(r"((?:PLACED|FIXED)\s+)\(\s*-?\d+\s+-?\d+\s*\)", r"\g<1>( %s %s )" % (x, y), statement)
        return text[:match.start()] + statement + text[match.end():], settings
    if edit == "die":
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        x1, y1, _, y2 = match.groups()
        new = "DIEAREA ( %s %s ) ( %d %s )" % (x1, y1, int(x1) + int(case["width_um"] * units), y2)
        return text[:match.start()] + new + text[match.end():], settings
    if edit == "scale_die":
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        x1, y1, x2, y2 = (int(v) for v in match.groups())
        new = "DIEAREA ( %d %d ) ( %d %d )" % (x1, y1, x1 + round((x2 - x1) * case["factor"]), y1 + round((y2 - y1) * case["factor"]))
        return text[:match.start()] + new + text[match.end():], settings
    if edit == "drop_cells":
        head, rest = text.split("\nCOMPONENTS", 1)
        body, tail = rest.split("END COMPONENTS", 1)
        chooser = random.Random(1)
        kept = []
        for statement in body.split(";")[:-1]:
            words = statement.split()
            plain = len(words) > 2 and words[0] == "-" and not words[2].startswith(("fakeram", "TAPCELL"))
            if not (plain and chooser.random() < case["share"]):
                kept.append(statement)
        return head + "\nCOMPONENTS" + ";".join(kept) + ";\n" + "END COMPONENTS" + tail, settings
    if edit == "swap_ports":
        for first, second in case["pairs"]:
            marker = "\0"
            for old, new in ((first, marker), (second, first), (marker, second)):
                text = re.sub(r"\(\s*PIN\s+%s\s*\)" % re.escape(old), "( PIN %s )" % new, text)
        return text, settings
    if edit == "unhook_port":
        head, rest = text.split("\nNETS", 1)
        rest = re.sub(r"\(\s*PIN\s+%s\s*\)" % re.escape(case["pin"]), "", rest, count=1)
        return head + "\nNETS" + rest, settings
    if edit == "setting":
        name = case["setting"]
        lines = [line for line in settings.splitlines()
                 if not re.match(r"^\s*((export\s+)?%s\s*[:?+]?=|set\s+%s\s)" % (name, name), line)]
        tcl = any(line.startswith("set ") for line in lines)
        lines.append(("set %s %s" if tcl else "export %s = %s") % (name, case["value"]))
        return text, "\n".join(lines) + "\n"
    if edit == "special_layer":
        head, rest = text.split("\nSPECIALNETS", 1)
        body, tail = rest.split("END SPECIALNETS", 1)
        body = re.sub(r"\b(ROUTED|NEW)\s+%s\b" % case["layer"], r"\1 " + case["to"], body)
        return head + "\nSPECIALNETS" + body + "END SPECIALNETS" + tail, settings
    if edit == "swap_chain_places":
        first, second = (name.replace("[", "\\[").replace("]", "\\]") for name in chain_places(design, case["chain"]))
        head, rest = text.split("\nNETS", 1)
        for pin in ("SI", "QN"):
            marker = "\0"
            for old, new in ((first, marker), (second, first), (marker, second)):
                rest = re.sub(r"\(\s*%s\s+%s\s*\)" % (re.escape(old), pin), "( %s %s )" % (new, pin), rest)
        return head + "\nNETS" + rest, settings
    raise ValueError("unknown edit %s" % edit)


def chain_places(design, chain):
    """A flop from the middle of a chain's first clock branch and the first flop of its
    second, whose places in the chain a mutant swaps."""
    import check_floorplan
    netlist = check_floorplan.Netlist(design, layout_files.read_lefs(layout_files.default_lefs()))
    net = netlist.net_of.get(("PIN", "scan_in[%d]" % chain))
    flops = []
    while net is not None:
        reached = netlist.forward(net)
        if len(reached) != 1 or reached[0][0] == "PIN":
            break
        flops.append(reached[0][0])
        outputs = [p for p in netlist.pins_of(flops[-1], "OUTPUT") if (flops[-1], p) in netlist.net_of]
        net = netlist.net_of[(flops[-1], outputs[0])] if outputs else None
    branches = [netlist.clock_branch(flop) for flop in flops]
    change = next((i for i in range(1, len(branches)) if branches[i] != branches[0]), None)
    if change is None or change < 3:
        raise ValueError("chain %d has no second clock branch after a run of three" % chain)
    return flops[change // 2], flops[change]


def run_check(def_path, settings_path, lefs, variant):
    command = [sys.executable, CHECK, def_path, settings_path, "--variant", variant] + \
        [a for lef in lefs for a in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    items = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\S+):", result.stdout, re.M)}
    return result.returncode, items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="+", help="flow settings, a later file over an earlier one")
    parser.add_argument("--variant", default="base", help="the frozen plan that the check judges against")
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases", "floorplan_bad", "mutations.json"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    # The settings files are joined into one, so that a mutant's setting replaces
    # every earlier value of its name.
    settings = ""
    for path in arguments.settings:
        with open(path) as handle:
            settings += handle.read() + "\n"
    with open(arguments.cases) as handle:
        cases = json.load(handle)
    design = layout_files.Def(arguments.def_file)

    folder = tempfile.mkdtemp(prefix="floorplan_mutants_")
    joined = os.path.join(folder, "settings.tcl")
    with open(joined, "w") as handle:
        handle.write(settings)
    _, baseline = run_check(arguments.def_file, joined, arguments.lef, arguments.variant)

    def one(case):
        if baseline.get(case["fails"]) != "PASS":
            return case, None, "the unchanged layout does not pass %s" % case["fails"]
        mutated_text, mutated_settings = mutate(case, text, settings, design)
        def_path = os.path.join(folder, case["name"] + ".def")
        settings_path = os.path.join(folder, case["name"] + ".mk")
        with open(def_path, "w") as handle:
            handle.write(mutated_text)
        with open(settings_path, "w") as handle:
            handle.write(mutated_settings)
        code, items = run_check(def_path, settings_path, arguments.lef, arguments.variant)
        caught = code == 1 and items.get(case["fails"]) == "FAIL"
        return case, caught, "exit %d, %s %s" % (code, case["fails"], items.get(case["fails"], "missing"))

    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for case, result, text_out in pool.map(one, cases):
            if result:
                caught += 1
            else:
                missed += 1
            print("%s %s: %s" % ("CAUGHT" if result else "MISSED", case["name"], text_out))
    print("mutants: %d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
