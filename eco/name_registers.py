#!/usr/bin/env python3
"""Renames the registers that an ECO holds in spare flops, in a copy of a netlist."""

import argparse
import csv
import re
import sys
from pathlib import Path


# A register of synthesis is named after its RTL register with a suffix ($_SDFF_PP0_ and
# the like), and the layout names a spare spare_<kind>_<n>.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--registers", required=True, help="spare and RTL register of each, tab-separated")
    parser.add_argument("--to", choices=["spare", "register"], required=True,
                        help="name the flop after its spare, or after its RTL register")
    arguments = parser.parse_args()
    with open(arguments.registers) as stream:
        pairs = [(row["spare"], row["register"]) for row in csv.DictReader(stream, delimiter="\t")]
    if not pairs:
        raise SystemExit(f"no register in {arguments.registers}")
    text = Path(arguments.netlist).read_text()
    for spare, register in pairs:
        if arguments.to == "spare":
            pattern = re.compile(r"(\n\s*\w+\s+)\\" + re.escape(register) + r"\$\S*(\s+\()")
            replacement = r"\g<1>" + spare + r"\g<2>"
        else:
            pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(spare) + r"(\s+\()")
            replacement = r"\g<1>\\" + register.replace("\\", "\\\\") + r"$_SDFF_PP0_ \g<2>"
        text, count = pattern.subn(replacement, text)
        if count != 1:
            raise SystemExit(f"{count} instances of {spare if arguments.to == 'register' else register} "
                             f"in {arguments.netlist}, one expected")
        old, new = (register, spare) if arguments.to == "spare" else (spare, register)
        print(f"{old} named {new} in {arguments.out}")
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    sys.exit(main())
