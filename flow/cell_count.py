#!/usr/bin/env python3
"""Counts the cells of a flat gate netlist, with buffers and ties apart."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def kind(master):
    cell = master.split("__")[-1]
    if master.startswith("sky130_sram_"):
        return "macros"
    if re.match(r"(clk)?buf_\d+$", cell):
        return "buffers"
    if cell.startswith("conb_"):
        return "ties"
    return "logic"


def main():
    text = open(sys.argv[1]).read()
    masters = collections.Counter(master for master, _ in INSTANCE.findall(text))
    if not masters:
        sys.exit(f"cell_count: no cells in {sys.argv[1]}")
    kinds = collections.Counter()
    for master, count in masters.items():
        kinds[kind(master)] += count
    flops = sum(count for master, count in masters.items() if re.search(r"__s?df\w*_\d+$", master))
    print(f"cells {sum(kinds.values())}")
    for name in ("logic", "buffers", "ties", "macros"):
        print(f"{name} {kinds[name]}")
    print(f"flops {flops}")


if __name__ == "__main__":
    main()
