#!/usr/bin/env python3
"""Stages of synthesis of release 1.1 with the changes of ECO 1, as a guide for eqcheck."""

import argparse
import csv
import hashlib
import re
import shutil
import sys
from pathlib import Path

STATUS_WORD = 0x003
ADDRESS_BITS = range(2, 12)
READ_BIT = 13
GATES = 42
REGISTERS = ["u_regs.busy", "u_regs.op_write", "u_regs.op_addr", "u_regs.op_wdata", "u_scheduler.update_done",
             "u_regs.rdata"]
DONE_SEEN = "u_regs.done_seen"
CORE_RESET = r"\\u_reset\.u_core_release\.u_bypass\s+\(\.Y\(([^)]+)\)"


# An operator over several terms, with each pair in parentheses, as the stages' reader wants.
def chain(operator, terms):
    text = terms[0]
    for term in terms[1:]:
        text = f"({text} {operator} {term})"
    return text


# The register names of a stage. The stages after the first name a register by a hash, which
# the first stage ties to the RTL name; the middle stages keep the RTL names.
class Names:
    def __init__(self, hashed, done_seen):
        self.hashed = hashed
        self.done_seen = done_seen

    def signal(self, name, bit=None):
        if self.hashed:
            base = self.hashed[name] if name != DONE_SEEN else self.done_seen
            return base if bit is None else f"{base}[{bit}]"
        return f"\\{name} " if bit is None else f"\\{name} [{bit}]"


# The change of ECO 1 in the terms of one stage: STATUS.done_seen as a register on clk_core,
# and its read into rdata[13] while busy. A stage holds rdata either bit by bit or as one word.
def add_done_seen(text, names, stage):
    reset = re.search(CORE_RESET, text)
    if not reset:
        raise SystemExit(f"{stage}: no core reset")
    if re.search(re.escape(f".Q({names.signal(DONE_SEEN)})"), text):
        raise SystemExit(f"{stage}: the stage already holds done_seen")
    rdata = names.signal("u_regs.rdata")
    bit_rows = [index for index, row in enumerate(text.split("\n")) if f".Q({names.signal('u_regs.rdata', READ_BIT)}))" in row]
    word_rows = [index for index, row in enumerate(text.split("\n")) if f".Q({rdata}))" in row]
    if len(bit_rows) + len(word_rows) != 1:
        raise SystemExit(f"{stage}: {len(bit_rows)} rdata[{READ_BIT}] and {len(word_rows)} rdata registers, one expected")
    rows = text.split("\n")
    row = (bit_rows or word_rows)[0]
    read = re.search(r"\.D\(([^()]+)\)", rows[row])
    if not read:
        raise SystemExit(f"{stage}: no data pin on the rdata register")
    old = read.group(1)
    rows[row] = rows[row][:read.start()] + ".D(eco1_rdata_next)" + rows[row][read.end():]
    text = "\n".join(rows)

    address = chain("&", [f"{'' if (STATUS_WORD >> (bit - 2)) & 1 else '~'}{names.signal('u_regs.op_addr', bit)}"
                          for bit in ADDRESS_BITS])
    busy = names.signal("u_regs.busy")
    done_seen = names.signal(DONE_SEEN)
    clear = chain("&", [busy, names.signal("u_regs.op_write"), "eco1_status_address",
                        names.signal("u_regs.op_wdata", READ_BIT)])
    if bit_rows:
        width = ""
        read_next = f"  assign eco1_rdata_next = ({old} | eco1_read_done);"
    else:
        old_bits = [f"{old}[{bit}]" for bit in range(32)]
        bits = ["eco1_rdata13_next" if bit == READ_BIT else old_bits[bit] for bit in range(31, -1, -1)]
        width = "[31:0] "
        read_next = "\n".join([f"  assign eco1_rdata13_next = ({old_bits[READ_BIT]} | eco1_read_done);",
                               f"  assign eco1_rdata_next = {{ {', '.join(bits)} }};"])
    declared = [f"  wire {done_seen};"] if not names.hashed or not re.search(
        r"^\s*wire\s+" + re.escape(done_seen) + r"\s*;", text, re.M) else []
    wires = "\n".join(declared + ["  wire eco1_status_address;", "  wire eco1_done_seen_next;",
                                  "  wire eco1_read_done;", "  wire eco1_rdata13_next;",
                                  f"  wire {width}eco1_rdata_next;", ""])
    first = text.index("\n  wire ") + 1
    text = text[:first] + wires + text[first:]
    block = [
        f"  assign eco1_status_address = {address};",
        f"  assign eco1_done_seen_next = (~{reset.group(1)} & ({names.signal('u_scheduler.update_done')} | "
        f"({done_seen} & ~{clear})));",
        "  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) eco1_done_seen (.CLK(clk_core),.D(eco1_done_seen_next),"
        f".Q({done_seen}));",
        f"  assign eco1_read_done = (({busy} & eco1_status_address) & {done_seen});",
        read_next,
    ]
    named = re.search(r"^\s*assign \\u_regs\.rdata\s+=", text, re.M)
    if names.hashed and named:
        block.append(f"  assign \\{DONE_SEEN}  = {done_seen};")
        text = text[:first] + f"  wire \\{DONE_SEEN} ;\n" + text[first:]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(block) + "\n" + text[end:]


# The clock gates' test enable on scan_en, as the changed RTL has it.
def move_test_enables(text, stage):
    rows = text.split("\n")
    moved = 0
    for index, row in enumerate(rows):
        if re.match(r"\s*ICGx\w+_ASAP7\w*\s", row) and ".SE(scan_mode)" in row:
            rows[index] = row.replace(".SE(scan_mode)", ".SE(scan_en)")
            moved += 1
    if moved != GATES:
        raise SystemExit(f"{stage}: {moved} clock gates with scan_mode as test enable, {GATES} expected")
    return "\n".join(rows)


# The guide is a copy of the stages of release 1.1, each with the changes of the ECO, and a
# register ladder with a line for each register that the layout holds in a spare flop, so that
# the checker pairs it with that flop. The new register takes a made-up hash of its own in the
# stages that name registers by hash.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", help="folder of the stages of synthesis of release 1.1")
    parser.add_argument("out", help="folder for the changed stages and their hints")
    parser.add_argument("--registers", required=True, help="spare and RTL register of each, tab-separated")
    arguments = parser.parse_args()
    stages, out = Path(arguments.stages), Path(arguments.out)
    ladder = (stages / "ladder.txt").read_text()
    files = re.findall(r"^stage\t\S+\t(\S+)\t\S+$", ladder, re.M)
    middles = re.findall(r"^middle\s+\S+\s+(\S+)\s+\S+\s*$", (stages / "hints.lec").read_text(), re.M)
    if not files or not middles or not set(middles) <= set(files):
        raise SystemExit(f"no stages in {stages / 'ladder.txt'}, or middle stages outside them")
    first = (stages / files[0]).read_text()
    hashed = {}
    for name in REGISTERS:
        found = re.search(r"^\s*assign \\" + re.escape(name) + r"\s+=\s+(q\$[0-9a-f]+);", first, re.M)
        if not found:
            raise SystemExit(f"{files[0]}: no hash for {name}")
        hashed[name] = found.group(1)
    done_hash = "q$" + hashlib.sha1(DONE_SEEN.encode()).hexdigest()[:10]
    if done_hash in first:
        raise SystemExit(f"{done_hash} is taken in {files[0]}")

    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(stages, out)
    for name in files:
        names = Names(None if name in middles else hashed, done_hash)
        text = (stages / name).read_text()
        (out / name).write_text(move_test_enables(add_done_seen(text, names, name), name))
    with open(arguments.registers) as stream:
        pairs = [(row["spare"], row["register"]) for row in csv.DictReader(stream, delimiter="\t")]
    if not pairs:
        raise SystemExit(f"no register in {arguments.registers}")
    with open(out / "ladder.txt", "a") as stream:
        for spare, register in pairs:
            stream.write(f"{register}\tkept\t{spare}\tQN\tinverted\t-\n")
    print(f"done_seen and the test enables on scan_en in {len(files)} stages, {len(pairs)} registers in spares")


if __name__ == "__main__":
    sys.exit(main())
