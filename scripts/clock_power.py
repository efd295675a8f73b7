#!/usr/bin/env python3
# ============================================================================
# clock_power.py  Clock power by stage and hold cells by class
# ============================================================================

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

PARTITION = "mie_gfmul"
HOLD_NAME = re.compile(r"^hold")
CLOCK_TOLERANCE_PCT = 2.0
MISSING_SHOWN = 20

STAGES = ["root", "trunk repeaters", "centre", "early root", "partition root", "branch repeaters", "regions", "taps", "early taps",
          "leaves", "early leaves", "register clock gates", "leaves below gates", "SRAM clock gates",
          "SRAM taps", "delay cells, tap", "delay cells, register gate", "delay cells, early tap",
          "delay cells, SRAM", "delay cells, partition", "delay cells, trim", "partition drivers",
          "management clock"]
HOLD_CLASSES = ["scan input", "input-port register", "SRAM input", "partition input", "output port",
                "other register D"]


def build_path(path, build):
    """A path of the sign-off configuration, whose build/ is the build folder."""
    if path.startswith("build/"):
        return os.path.join(build, path[len("build/"):])
    return path


def inputs(arguments):
    """The routed DEF and the partition's LEF that the configuration names."""
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    database = config.get("files", {}).get("def")
    lefs = [macro.get("lef") for macro in config.get("macro", []) if macro.get("name") == PARTITION]
    if not database or not lefs or not lefs[0]:
        print(f"{arguments.config} names no routed DEF or no {PARTITION} LEF")
        return 1
    paths = [build_path(database, arguments.build), build_path(lefs[0], arguments.build)]
    for path in paths:
        if not os.path.isfile(path):
            print(f"{path} is missing, no routed layout")
            return 1
    print(" ".join(paths))
    return 0


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def report(arguments):
    failures = []
    lines = []

    power = {}
    for row in read_tsv(arguments.power_table):
        power[row["instance"]] = row
    clock_cells = read_tsv(arguments.clock_cells)
    hold_cells = read_tsv(arguments.hold_cells)
    with open(arguments.signoff_report) as handle:
        signoff = json.load(handle)
    signoff_figures = signoff.get("figures", {})
    signoff_inputs = signoff.get("inputs", {})

    lines.append(f"Power report of the {arguments.revision} revision")
    lines.append(f"  Configuration   {arguments.config}")
    lines.append(f"  Database        {arguments.database}")
    lines.append(f"  Power table     {arguments.power_table}")
    lines.append(f"  Sign-off report {arguments.signoff_report}")

    # The power table holds only for the layout that the sign-off read.
    with open(arguments.config, "rb") as handle:
        database_key = tomllib.load(handle)["files"]["def"]
    signed_digest = signoff_inputs.get(database_key)
    digest = hashlib.sha256()
    with open(arguments.database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if signed_digest is None:
        lines.append(f"  The sign-off report lists no digest of {database_key}; the database is not compared")
    elif signed_digest != digest.hexdigest():
        failures.append(f"{arguments.database} is not the layout that the sign-off read (SHA-256 differs)")
    else:
        lines.append(f"  The database is the layout that the sign-off read (SHA-256 {signed_digest[:12]})")
    lines.append("")

    # Clock network by stage
    sums = collections.OrderedDict((stage, [0, 0.0, 0.0, 0.0, 0.0]) for stage in STAGES)
    absent = []
    for cell in clock_cells:
        row = power.get(cell["instance"])
        if row is None:
            absent.append(f"{cell['instance']} ({cell['stage']})")
            continue
        entry = sums.setdefault(cell["stage"], [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, column in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"], start=1):
            entry[index] += float(row[column]) * 1e3
    for name in absent[:MISSING_SHOWN]:
        failures.append(f"clock cell {name} is missing from the power table")
    if len(absent) > MISSING_SHOWN:
        failures.append(f"{len(absent) - MISSING_SHOWN} more clock cells are missing from the power table")
    lines.append("Clock network power by stage (mW)")
    lines.append("")
    lines.append(f"{'Stage':<28} {'Cells':>6} {'Internal':>10} {'Switching':>10} {'Leakage':>10} {'Total':>10}")
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for stage, entry in sums.items():
        lines.append(f"{stage:<28} {entry[0]:>6d} {entry[1]:>10.4f} {entry[2]:>10.4f} {entry[3]:>10.4f} {entry[4]:>10.4f}")
        totals = [total + value for total, value in zip(totals, entry)]
    lines.append(f"{'Sum':<28} {totals[0]:>6d} {totals[1]:>10.4f} {totals[2]:>10.4f} {totals[3]:>10.4f} {totals[4]:>10.4f}")
    lines.append("")

    # The sign-off's power log names every cell that it counts as clock, and
    # on the layouts of run r23 they are exactly the cells of this walk. The
    # two can part where the sign-off's timing sees no clock through a cell
    # (a constant in the mode that it takes the power in) while the walk
    # follows the wires alone, or where a clock cell also drives data.
    signoff_clock = signoff_figures.get("clock_power_mw")
    if signoff_clock is None:
        failures.append(f"{arguments.signoff_report} has no figures.clock_power_mw")
    else:
        difference = totals[4] - signoff_clock
        share = 100.0 * difference / signoff_clock if signoff_clock else float("inf")
        lines.append(f"{'Clock power, by stage':<28} {totals[4]:>10.4f} mW")
        lines.append(f"{'Clock power, sign-off':<28} {signoff_clock:>10.4f} mW")
        lines.append(f"{'Difference':<28} {difference:>+10.4f} mW ({share:+.2f}%)")
        if abs(share) > CLOCK_TOLERANCE_PCT:
            failures.append(f"clock power by stage {totals[4]:.4f} mW differs from the sign-off's "
                            f"{signoff_clock:.4f} mW by {share:+.2f}%, over {CLOCK_TOLERANCE_PCT}%")
    lines.append("")

    # Hold cells by class
    classes = collections.Counter(cell["class"] for cell in hold_cells)
    through_logic = sum(1 for cell in hold_cells if cell["through_logic"] == "1")
    order = HOLD_CLASSES + sorted(name for name in classes if name not in HOLD_CLASSES)
    lines.append("Hold-repair cells by class")
    lines.append("")
    lines.append(f"{'Class':<64} {'Cells':>6}")
    for name in order:
        lines.append(f"{name:<64} {classes.get(name, 0):>6d}")
    total = sum(classes.values())
    table_holds = sorted(name for name in power if HOLD_NAME.match(name))
    lines.append(f"{'Total':<64} {total:>6d}")
    lines.append(f"{'hold* instances in the power table':<64} {len(table_holds):>6d}")
    lines.append(f"{'Reaching their endpoints through logic':<64} {through_logic:>6d}")
    if total != len(table_holds):
        failures.append(f"{total} hold cells classed against {len(table_holds)} hold* instances in the power table")
    missing = sorted(set(table_holds) - {cell["instance"] for cell in hold_cells})
    if missing:
        failures.append(f"hold* instances of the power table not in the database: {', '.join(missing[:5])}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"power_report: {arguments.revision} {'FAILED' if failures else 'passed'}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    paths = commands.add_parser("inputs")
    paths.add_argument("--config", required=True)
    paths.add_argument("--build", required=True)

    table = commands.add_parser("report")
    table.add_argument("--revision", required=True)
    table.add_argument("--config", required=True)
    table.add_argument("--database", required=True)
    table.add_argument("--power-table", required=True)
    table.add_argument("--signoff-report", required=True)
    table.add_argument("--clock-cells", required=True)
    table.add_argument("--hold-cells", required=True)
    table.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "inputs":
        return inputs(arguments)
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
