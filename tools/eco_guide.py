#!/usr/bin/env python3
"""Stages of synthesis of release 1.1 with the changes of ECO 1, as a guide for eqcheck."""

import argparse
import csv
import re
import shutil
import sys
from pathlib import Path

STATUS_WORD = 0x003
ADDRESS_BITS = range(2, 12)
GATES = 42


# An operator over several terms, with each pair in parentheses, as the stages' reader wants.
def chain(operator, terms):
    text = terms[0]
    for term in terms[1:]:
        text = f"({text} {operator} {term})"
    return text


# The change of ECO 1 in the terms of a stage netlist: STATUS.done_seen as a register on
# clk_core, and its read into rdata[13], which loads only while busy.
def add_done_seen(text):
    reset = re.search(r"\\u_reset\.u_core_release\.u_bypass\s+\(\.Y\(([^)]+)\)", text)
    lines = [index for index, line in enumerate(text.split("\n")) if ".Q(\\u_regs.rdata [13]))" in line]
    if not reset or len(lines) != 1:
        raise SystemExit("no core reset or not one rdata[13] register in the stage")
    if "\\u_regs.done_seen " in text:
        raise SystemExit("the stage already holds done_seen")
    rows = text.split("\n")
    read = re.search(r"\.D\(([^()]+)\)", rows[lines[0]])
    if not read:
        raise SystemExit("no data pin on the rdata[13] register")
    rows[lines[0]] = rows[lines[0]][:read.start()] + ".D(eco1_rdata13_next)" + rows[lines[0]][read.end():]
    text = "\n".join(rows)
    address = chain("&", [f"{'' if (STATUS_WORD >> (bit - 2)) & 1 else '~'}\\u_regs.op_addr [{bit}]"
                          for bit in ADDRESS_BITS])
    wires = "\n".join(["  wire \\u_regs.done_seen ;", "  wire eco1_status_address;", "  wire eco1_done_seen_next;",
                       "  wire eco1_rdata13_next;", ""])
    first = text.index("\n  wire ") + 1
    text = text[:first] + wires + text[first:]
    clear = chain("&", ["\\u_regs.busy ", "\\u_regs.op_write ", "eco1_status_address", "\\u_regs.op_wdata [13]"])
    block = "\n".join([
        f"  assign eco1_status_address = {address};",
        f"  assign eco1_done_seen_next = ~{reset.group(1)} & (\\u_scheduler.update_done  | (\\u_regs.done_seen  & "
        f"~{clear}));",
        "  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) eco1_done_seen (.CLK(clk_core),.D(eco1_done_seen_next),"
        ".Q(\\u_regs.done_seen ));",
        f"  assign eco1_rdata13_next = {read.group(1)} | (eco1_status_address & \\u_regs.done_seen );",
        ""])
    end = text.rindex("endmodule")
    return text[:end] + block + text[end:]


# The clock gates' test enable on scan_en, as the changed RTL has it.
def move_test_enables(text):
    rows = text.split("\n")
    moved = 0
    for index, row in enumerate(rows):
        if re.match(r"\s*ICGx\w+_ASAP7\w*\s", row) and ".SE(scan_mode)" in row:
            rows[index] = row.replace(".SE(scan_mode)", ".SE(scan_en)")
            moved += 1
    if moved != GATES:
        raise SystemExit(f"{moved} clock gates with scan_mode as test enable in the stage, {GATES} expected")
    return "\n".join(rows)


# The guide is a copy of the stages of release 1.1. The middle stages of its hints get the
# changes of the ECO, and the register ladder gets a line for each register that the layout
# holds in a spare flop, so that the checker pairs it with that flop.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", help="folder of the stages of synthesis of release 1.1")
    parser.add_argument("out", help="folder for the changed stages and their hints")
    parser.add_argument("--registers", required=True, help="spare and RTL register of each, tab-separated")
    arguments = parser.parse_args()
    stages, out = Path(arguments.stages), Path(arguments.out)
    hints = (stages / "hints.lec").read_text()
    middles = re.findall(r"^middle\s+\S+\s+(\S+)\s+\S+\s*$", hints, re.M)
    if not middles:
        raise SystemExit(f"no middle stage in {stages / 'hints.lec'}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(stages, out)
    for name in middles:
        (out / name).write_text(move_test_enables(add_done_seen((stages / name).read_text())))
    with open(arguments.registers) as stream:
        pairs = [(row["spare"], row["register"]) for row in csv.DictReader(stream, delimiter="\t")]
    if not pairs:
        raise SystemExit(f"no register in {arguments.registers}")
    with open(out / "ladder.txt", "a") as ladder:
        for spare, register in pairs:
            ladder.write(f"{register}\tkept\t{spare}\tQN\tinverted\t-\n")
    print(f"done_seen and the test enables on scan_en in {len(middles)} stages ({', '.join(middles)}), "
          f"{len(pairs)} registers in spares")


if __name__ == "__main__":
    sys.exit(main())
