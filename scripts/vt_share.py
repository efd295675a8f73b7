#!/usr/bin/env python3
# ============================================================================
# vt_share.py  Threshold-voltage shares of cells over both levels
# ============================================================================

import argparse
import collections
import re
import sys

PARTITION = "mie_gfmul"
SLVT_LIMIT = 32.0

# Taps, fillers and decaps carry no logic and stay out of the count, which
# raises the shares a little.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def count_cells(path, module):
    """Cells of one module by threshold, and its instances of the partition."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = re.search(r"\bmodule\s+" + module + r"\b[^;]*;(.*?)\bendmodule", text, re.S)
    if not found:
        raise ValueError(f"{path}: no module {module}")
    counts = collections.Counter()
    partitions = 0
    for statement in re.split(r";\s*\n", found.group(1)):
        header = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not header or header.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master = header.group(1)
        if master == PARTITION:
            partitions += 1
            continue
        if PHYSICAL.match(master):
            continue
        vt = KIT_CELL.search(master)
        if vt:
            counts[VT_NAMES[vt.group(1)]] += 1
        elif not master.startswith("fake"):
            raise ValueError(f"{path}: cell {master} of unknown threshold")
    return counts, partitions


def main():
    parser = argparse.ArgumentParser(description="SLVT and LVT shares over the top and its partition copies.")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    arguments = parser.parse_args()

    top, copies = count_cells(arguments.top, "mie")
    block, _ = count_cells(arguments.partition, PARTITION)
    if copies == 0:
        print(f"FAIL the top holds no {PARTITION}")
        return 1

    total = collections.Counter(top)
    for vt, count in block.items():
        total[vt] += copies * count
    cells = sum(total.values())

    print(f"{'level':<16}  {'cells':>7}  {'LVT':>7}  {'SLVT':>7}  {'RVT':>5}")
    print(f"{'mie':<16}  {sum(top.values()):>7}  {top['LVT']:>7}  {top['SLVT']:>7}  {top['RVT']:>5}")
    print(f"{PARTITION + ' x' + str(copies):<16}  {copies * sum(block.values()):>7}  "
          f"{copies * block['LVT']:>7}  {copies * block['SLVT']:>7}  {copies * block['RVT']:>5}")
    print(f"{'all levels':<16}  {cells:>7}  {total['LVT']:>7}  {total['SLVT']:>7}  {total['RVT']:>5}")

    slvt = 100.0 * total["SLVT"] / cells
    lvt = 100.0 * total["LVT"] / cells
    print(f"FIGURE slvt_share_pct {slvt:.2f}")
    print(f"FIGURE lvt_share_pct {lvt:.2f}")
    if slvt > SLVT_LIMIT:
        print(f"vt_share: FAILED, SLVT {slvt:.2f}% of {cells} cells, above {SLVT_LIMIT:.0f}%")
        return 1
    print(f"vt_share: passed, SLVT {slvt:.2f}% of {cells} cells, at most {SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
