#!/usr/bin/env python3
"""Surviving mutants of the sign-off mutation check, rebuilt unit by unit and proved against their units."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The mutation check forces a net of the design as these passes leave it. Reading the unit with the
# same passes gives the same cells, so the same net can be forced.
READ_PASSES = [
    "proc",
    "flatten",
    "opt_expr -mux_undef -mux_bool",
    "opt_clean",
    "opt_reduce -fine",
    "wreduce",
    "opt_expr -mux_undef -mux_bool",
    "opt_clean",
    "wreduce",
    "opt_clean",
]


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def yosys(script, folder, name):
    path = os.path.join(folder, name + ".ys")
    with open(path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", path], os.path.join(folder, name + ".log")) != 0:
        sys.exit(f"yosys failed, see {folder}/{name}.log")


def read_command(top, parameters, sources):
    values = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    return (f"read_slang --top {top} {values} -j 1 --single-unit --compat vcs --timescale 1ns/1ps "
            f"--ignore-timing --ignore-assertions -Irtl " + " ".join(sources))


def write_boxes(survivor, folder):
    """Port declarations of the submodules that the proof leaves as black boxes."""
    path = os.path.join(folder, "boxes.v")
    parts = []
    for box in survivor.get("boxes", []):
        part = os.path.join(folder, f"box_{box['module']}.v")
        yosys([read_command(box["module"], box["parameters"], box["sources"]),
               f"blackbox {box['module']}", f"write_verilog -noattr -blackboxes {part}"],
              folder, f"box_{box['module']}")
        with open(part) as handle:
            parts.append(handle.read())
    with open(path, "w") as handle:
        handle.write("".join(parts))
    return path


def read_unit(survivor, folder):
    script = []
    if survivor.get("boxes"):
        script.append(f"read_verilog -sv -lib {write_boxes(survivor, folder)}")
    script.append(read_command(survivor["unit"], survivor["parameters"], survivor["sources"]))
    script += READ_PASSES
    script.append(f"write_json {folder}/unit.json")
    yosys(script, folder, "read")
    with open(os.path.join(folder, "unit.json")) as handle:
        return json.load(handle)


def cone(module, register):
    """The cells between the register's flip-flops and the flip-flops and inputs before them."""
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, pins in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in pins:
                    drivers[bit] = name
    flops = {drivers[bit] for bit in module["netnames"][register]["bits"] if bit in drivers}
    found = set()
    pending = [bit for flop in flops for bit in module["cells"][flop]["connections"]["D"]]
    while pending:
        name = drivers.get(pending.pop())
        if name is None or name in found or "dff" in module["cells"][name]["type"]:
            continue
        found.add(name)
        cell = module["cells"][name]
        pending += [bit for pin, pins in cell["connections"].items()
                    if cell["port_directions"][pin] == "input" for bit in pins]
    return found


def locate(module, spec, prefix=""):
    """The one cell of the spec's type and source span whose pin carries the spec's signal and,
    where the spec names a register, that lies in the logic of that register."""
    nets = module["netnames"]
    signal = spec.get("signal") or spec.get("reads")
    bits = set(nets[prefix + signal]["bits"])
    logic = cone(module, prefix + spec["register"]) if "register" in spec else None
    found = []
    for name, cell in module["cells"].items():
        if cell["type"] != spec["type"] or cell["attributes"].get("src") != spec["src"]:
            continue
        if logic is not None and name not in logic:
            continue
        if "signal" in spec:
            if bits & set(cell["connections"][spec["port"]]):
                found.append(name)
        elif any(bits & set(pins) for pin, pins in cell["connections"].items()
                 if cell["port_directions"][pin] == "input"):
            found.append(name)
    if len(found) != 1:
        sys.exit(f"{len(found)} cells match {spec}: {found}")
    return found[0]


def mutate(module, spec, stuck):
    """Forces the cell's pin: an input pin reads the constant, an output's readers read it."""
    name = locate(module, spec)
    cell = module["cells"][name]
    constant = str(stuck)
    if "signal" in spec:
        bits = set(module["netnames"][spec["signal"]]["bits"])
        pins = cell["connections"][spec["port"]]
        cell["connections"][spec["port"]] = [constant if bit in bits else bit for bit in pins]
        return name
    forced = set(cell["connections"][spec["port"]])
    for other in module["cells"].values():
        for pin, pins in other["connections"].items():
            if other["port_directions"][pin] == "input":
                other["connections"][pin] = [constant if bit in forced else bit for bit in pins]
    return name


def write_verilog(design, folder, name):
    path = os.path.join(folder, name + ".json")
    with open(path, "w") as handle:
        json.dump(design, handle)
    yosys([f"read_json {path}", "pmuxtree", "bwmuxmap", f"write_verilog -noattr {folder}/{name}.v"],
          folder, name + "_write")
    return os.path.join(folder, name + ".v")


def add_invariant_port(source, target, unit, expression):
    """The unit with one more output, invariant_holds, driven by the expression."""
    with open(source) as handle:
        text = handle.read()
    header = text.index(f"module {unit}(")
    end = text.index(");", header)
    text = text[:end] + ", invariant_holds" + text[end:]
    last = text.rindex("endmodule")
    text = (text[:last] + f"  output invariant_holds;\n  assign invariant_holds = {expression};\n"
            + text[last:])
    with open(target, "w") as handle:
        handle.write(text)
    return target


def cut_boxes(design, unit, boxes):
    """The unit alone, each black box taken out: its outputs become inputs of the unit and its
    inputs outputs, so two copies of the unit share what the boxes give."""
    module = design["modules"][unit]
    for name in [name for name, cell in module["cells"].items() if cell["type"] in boxes]:
        cell = module["cells"].pop(name)
        for pin, pins in cell["connections"].items():
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            port = f"box_{name}_{pin}".replace(".", "_")
            module["ports"][port] = {"direction": direction, "bits": pins}
            module["netnames"][port] = {"hide_name": 0, "bits": pins, "attributes": {}}
    return {"creator": design.get("creator", ""), "modules": {unit: module}}


def prove_from_zeros(survivor, folder, budget):
    """Mutant against the unit, both from a start of zeros as the sign-off check's own proofs, by
    property-directed reachability, which finds invariants that the relation search of the
    equivalence checker does not."""
    folder = os.path.join(folder, "zeros")
    os.makedirs(folder, exist_ok=True)
    unit = survivor["unit"]
    boxes = {box["module"] for box in survivor.get("boxes", [])}
    for name, side in (("control", "gold"), ("mutant", "gate")):
        with open(os.path.join(folder, "..", name + ".json")) as handle:
            design = cut_boxes(json.load(handle), unit, boxes)
        design["modules"] = {side: design["modules"][unit]}
        with open(os.path.join(folder, side + ".json"), "w") as handle:
            json.dump(design, handle)
    yosys([f"read_json {folder}/gold.json", f"read_json {folder}/gate.json", "pmuxtree", "bwmuxmap",
           "miter -equiv -flatten gold gate miter", "hierarchy -top miter", "flatten", "memory_map",
           "opt", "techmap", "opt", "setundef -undriven -init -zero", "dffunmap", "opt_clean", "aigmap",
           f"write_aiger -zinit {folder}/miter.aig"], folder, "miter")

    # Signal correspondence first. Where it leaves no flip-flop the miter is combinational and a
    # SAT call decides it, else reachability does.
    start = time.time()
    log = os.path.join(folder, "reduce.log")
    run(["yosys-abc", "-c", f"read_aiger {folder}/miter.aig; strash; &get; &scorr; &put; print_stats; "
         f"write_aiger {folder}/reduced.aig"], log)
    with open(log) as handle:
        combinational = " lat =    0 " in handle.read().split("print_stats")[-1]
    engine = "iprove" if combinational else f"pdr -T {budget}"
    log = os.path.join(folder, "prove.log")
    status = run(["yosys-abc", "-c", f"read_aiger {folder}/reduced.aig; strash; {engine}"], log)
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if "Property proved" in text or "UNSATISFIABLE" in text:
        verdict = f"proved ({engine.split()[0]})"
    elif "was asserted in frame" in text or "SATISFIABLE" in text:
        verdict = f"not equal ({engine.split()[0]})"
    else:
        verdict = f"undecided ({engine.split()[0]})"
    return status, verdict, seconds


def check_flat(survivor, flat):
    """The same cell in the flat netlist that the sign-off check mutated."""
    module = next(module for module in flat["modules"].values() if module["attributes"].get("top"))
    return locate(module, survivor["cell"], survivor["instance"] + ".")


def prove(survivor, folder, golden, candidate, parameters, budget, threads):
    boxes = ",".join(box["module"] for box in survivor.get("boxes", [])) or "none"
    command = ["sh", "tools/prove_mutant.sh", folder, survivor["unit"], survivor["clock"],
               ",".join(f"{key}={value}" for key, value in survivor["reset"].items()),
               str(budget), str(threads), golden, candidate, boxes]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    status = run(command, os.path.join(folder, "prove.log"))
    seconds = time.time() - start
    verdict = ""
    verdict_path = os.path.join(folder, "verdict.txt")
    if os.path.exists(verdict_path):
        with open(verdict_path) as handle:
            verdict = handle.read().strip()
    return status, verdict, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mutants/prove")
    parser.add_argument("--list", default="tests/mutants/survivors.json")
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers")
    parser.add_argument("--flat", help="the sign-off check's rtl.json, to confirm the mutated cell")
    parser.add_argument("--budget", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--control", action="store_true",
                        help="also prove the unmutated unit, read the same way, against the RTL")
    parser.add_argument("--make-only", action="store_true")
    parser.add_argument("--jobs", nargs="*", help="zeros, control, netlist, mutant, strengthened")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, arguments.list)) as handle:
        survivors = json.load(handle)["survivors"]
    flat = None
    if arguments.flat:
        with open(arguments.flat) as handle:
            flat = json.load(handle)

    results = []
    for survivor in survivors:
        if arguments.only and survivor["number"] not in arguments.only:
            continue
        folder = os.path.join(ROOT, arguments.build, str(survivor["number"]))
        os.makedirs(folder, exist_ok=True)

        design = read_unit(survivor, folder)
        module = design["modules"][survivor["unit"]]
        control = write_verilog(design, folder, "control")
        cell = mutate(module, survivor["cell"], survivor["stuck"])
        mutant = write_verilog(design, folder, "mutant")
        print(f"mutant {survivor['number']}: {survivor['unit']} cell {cell} pin {survivor['cell']['port']} "
              f"stuck at {survivor['stuck']}, written to {os.path.relpath(mutant, ROOT)}", flush=True)
        if flat:
            print(f"  the same cell in the sign-off netlist: {check_flat(survivor, flat)}", flush=True)
        if arguments.make_only:
            continue

        # The mutant is proved through its netlist: first the netlist against the mutant as read,
        # then against the unit as read without the mutant. The control, on request, proves the
        # unit as read against its RTL.
        rtl = ",".join(survivor["sources"] + [source for box in survivor.get("boxes", [])
                                              for source in box["sources"]
                                              if source not in survivor["sources"]])
        boxes = [os.path.join(folder, "boxes.v")] if survivor.get("boxes") else []
        mutant_files = ",".join([mutant] + boxes)
        control_files = ",".join([control] + boxes)
        jobs = [("netlist", mutant_files, mutant_files, {}),
                ("mutant", control_files, mutant_files, {})]

        # The invariant as one more output: the unit computes it and the mutant claims it always
        # holds, so a pass proves the invariant and the equivalence together.
        expression = survivor["invariant"].get("expression")
        if expression:
            checked = add_invariant_port(control, os.path.join(folder, "control_invariant.v"),
                                         survivor["unit"], expression)
            claimed = add_invariant_port(mutant, os.path.join(folder, "mutant_invariant.v"),
                                         survivor["unit"], "1'b1")
            jobs.append(("strengthened", ",".join([checked] + boxes), ",".join([claimed] + boxes), {}))
        if arguments.control:
            jobs.insert(0, ("control", rtl, control_files, survivor["parameters"]))
        if not arguments.jobs or "zeros" in arguments.jobs:
            status, verdict, seconds = prove_from_zeros(survivor, folder, arguments.budget)
            print(f"zeros {survivor['number']} ({survivor['unit']}): {verdict}, {seconds:.0f} s", flush=True)
            results.append(("zeros", 0 if verdict.startswith("proved") else 1))
        for kind, golden, candidate, values in jobs:
            if arguments.jobs and kind not in arguments.jobs:
                continue
            job_folder = os.path.join(folder, kind)
            status, verdict, seconds = prove(survivor, job_folder, golden, candidate, values,
                                             arguments.budget, arguments.threads)
            line = (f"{kind} {survivor['number']} ({survivor['unit']}): exit {status}, {seconds:.0f} s, "
                    f"{verdict or 'no verdict'}")
            print(line, flush=True)
            results.append((kind, status))

    sys.exit(0 if all(status == 0 for _, status in results) else 1)


if __name__ == "__main__":
    main()
