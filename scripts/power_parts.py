#!/usr/bin/env python3
# ============================================================================
# power_parts.py  Workload power of a top by part
# ============================================================================
"""Splits a top's sign-off power table into SRAMs, partitions, clock
network, registers, logic and hold-repair cells.

The clock and hold cells are those that make power-report lists; each
partition copy counts with the power of the partition's own sign-off run,
and each SRAM with the fixed figure of the locked limits.
"""

import argparse
import csv
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the top's sign-off run folder")
    parser.add_argument("--partition-signoff", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--limits", required=True, help="the top's locked limits (SRAM powers)")
    parser.add_argument("--own", required=True, help="folder with clock_cells.tsv and hold_cells.tsv")
    arguments = parser.parse_args()

    try:
        with open(f"{arguments.own}/clock_cells.tsv") as handle:
            clock = {row["instance"] for row in csv.DictReader(handle, delimiter="\t")}
        with open(f"{arguments.own}/hold_cells.tsv") as handle:
            hold = {row["instance"] for row in csv.DictReader(handle, delimiter="\t")}
        with open(f"{arguments.partition_signoff}/report.json") as handle:
            partition_mw = json.load(handle)["figures"]["power_mw"]
        with open(f"{arguments.signoff}/report.json") as handle:
            signoff_mw = json.load(handle)["figures"]["power_mw"]
        with open(arguments.limits, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
        table = open(f"{arguments.signoff}/power/instances.tsv")
    except (OSError, KeyError, ValueError) as error:
        print(f"power_parts: FAILED, {error}")
        return 1

    # Parts
    parts = dict.fromkeys(["SRAM Liberty power", "SRAM fixed figures", "partitions", "clock network",
                           "registers", "logic", "hold-repair cells"], 0.0)
    copies = 0
    with table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            cell = row["cell"]
            name = row["instance"]
            if cell in macro_mw:
                parts["SRAM Liberty power"] += watts * 1e3
                parts["SRAM fixed figures"] += macro_mw[cell]
            elif cell == "mie_gfmul":
                copies += 1
            elif name in clock:
                parts["clock network"] += watts * 1e3
            elif name in hold:
                parts["hold-repair cells"] += watts * 1e3
            elif cell.startswith(("SDF", "DFF")):
                parts["registers"] += watts * 1e3
            else:
                parts["logic"] += watts * 1e3
    parts["partitions"] = copies * partition_mw

    # Table
    total = sum(parts.values())
    for part, milliwatts in parts.items():
        print(f"{part:<22} {milliwatts:8.2f} mW")
    print(f"{'total':<22} {total:8.2f} mW ({copies} partition copies at {partition_mw:.3f} mW)")
    if abs(total - signoff_mw) > 0.01:
        print(f"power_parts: FAILED, the parts add to {total:.2f} mW, the sign-off to {signoff_mw:.2f} mW")
        return 1
    print(f"power_parts: passed, the parts add to the sign-off's {signoff_mw:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
