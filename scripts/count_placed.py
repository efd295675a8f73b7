#!/usr/bin/env python3
# ============================================================================
# count_placed.py  Placed cells by class over both levels
# ============================================================================

import argparse
import collections
import re
import sys

PARTITION = "mie_gfmul"
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")

# Classes in the order printed. Taps, fill and SRAMs stay out of the placed
# cells, as in the sign-off's count.
CLASSES = ["logic from synthesis", "logic from repair", "flops", "clock gates", "clock tree",
           "hold buffers", "repair buffers", "tie cells", "spare cells", "taps", "fill and decap", "SRAMs"]
PLACED_CLASSES = CLASSES[:9]
SPARE_NAME = re.compile(r"^spare_\d+_")
# The specification's floor for the spare pool
SPARE_SHARE = 0.015

# Buffers and inverters are classed by the name that their step gave them.
# The clock ports' own input buffers and their clones feed the tree, so a
# buffer whose input is on a clock net counts with the tree.
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_TREE_NAME = re.compile(r"^clkbuf_")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|rebuffer\d+|load_slew\d+|max_cap\d+|max_length\d+|port_buffer_\d+|clone_\d+_port_buffer_\d+)$")
REPAIR_LOGIC_NAME = re.compile(r"^remap\d+$")


def synthesis_name(name):
    """Names that synthesis gives: _N_, registers ($) and hierarchical paths."""
    return re.match(r"^_\d+_$", name) or "$" in name or "." in name


def classify(name, family, clock_inputs):
    if SPARE_NAME.match(name):
        return "spare cells"
    if family.startswith("TAPCELL"):
        return "taps"
    if family.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if family.startswith("TIE"):
        return "tie cells"
    if family.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(SDF|DFF|DHL|DLL)", family):
        return "flops"
    if REPAIR_LOGIC_NAME.match(name):
        return "logic from repair"
    if BUFFER.match(family):
        if CLOCK_TREE_NAME.match(name) or name in clock_inputs:
            return "clock tree"
        if HOLD_NAME.match(name):
            return "hold buffers"
        if REPAIR_BUFFER_NAME.match(name):
            return "repair buffers"
        if synthesis_name(name):
            return "logic from synthesis"
        return None
    if synthesis_name(name):
        return "logic from synthesis"
    return None


def read_def(path, design):
    """Components of one DEF and the cells whose input A is on a clock net."""
    components = []
    clock_inputs = set()
    declared = None
    ended = False
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and words[1] != design:
                raise ValueError(f"{path}: design {words[1]}, expected {design}")
            if words[0] == "COMPONENTS":
                section, declared = "components", int(words[1])
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END":
                ended = words[1:] == ["DESIGN"]
                section = None
                continue
            if section == "components" and words[0] == "-":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \(", line)
                if not found:
                    raise ValueError(f"{path}: component not placed: {line.strip()}")
                components.append((found.group(1), found.group(2)))
            elif section == "nets":
                if words[0] == "-":
                    net = {"pins": [], "clock": False, "open": True}
                if net is None:
                    continue
                head = line.split("+", 1)
                if net["open"]:
                    net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                    if len(head) > 1 or ";" in line:
                        net["open"] = False
                if "USE CLOCK" in line:
                    net["clock"] = True
                if line.rstrip().endswith(";"):
                    if net["clock"]:
                        clock_inputs.update(instance for instance, pin in net["pins"] if pin == "A")
                    net = None
    if not ended:
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    if declared is None or declared != len(components):
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return components, clock_inputs


def count_level(path, design):
    """Cells of one level by class, and its partition instances."""
    components, clock_inputs = read_def(path, design)
    counts = collections.Counter()
    spares = collections.Counter()
    copies = 0
    for name, master in components:
        if master == PARTITION:
            copies += 1
            continue
        if master.startswith("fake"):
            counts["SRAMs"] += 1
            continue
        kit = KIT_CELL.match(master)
        cell_class = classify(name, kit.group(1), clock_inputs) if kit else None
        if cell_class is None:
            raise ValueError(f"{path}: no class for {name} ({master})")
        counts[cell_class] += 1
        if cell_class == "spare cells":
            spares["holding ties" if name.endswith("_hold") else master] += 1
    return counts, copies, spares


def main():
    parser = argparse.ArgumentParser(description="Placed cells by class over the top and its partition copies.")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--partition", required=True, help="the partition's DEF")
    parser.add_argument("--label", default="mie", help="name of the revision in the figures")
    arguments = parser.parse_args()

    try:
        top, copies, spares = count_level(arguments.top, "mie")
        block, _, _ = count_level(arguments.partition, PARTITION)
    except (OSError, ValueError, IndexError) as error:
        print(f"count_placed: FAILED, {error}")
        return 1
    if copies == 0:
        print(f"count_placed: FAILED, the top holds no {PARTITION}")
        return 1

    rows = [(cell_class, [cell_class]) for cell_class in PLACED_CLASSES]
    rows.append(("placed cells", PLACED_CLASSES))
    rows += [(cell_class, [cell_class]) for cell_class in CLASSES[len(PLACED_CLASSES):]]

    print(f"{arguments.label}: top {arguments.top}, partition {arguments.partition} x{copies}")
    print(f"{'class':<22}  {'top':>8}  {PARTITION:>9}  {'x' + str(copies):>8}  {'all levels':>10}")
    figures = []
    for label, selected in rows:
        top_count = sum(top[cell_class] for cell_class in selected)
        block_count = sum(block[cell_class] for cell_class in selected)
        all_levels = top_count + copies * block_count
        print(f"{label:<22}  {top_count:>8}  {block_count:>9}  {copies * block_count:>8}  {all_levels:>10}")
        figures.append(f"FIGURE {arguments.label}_{label.replace(' ', '_')} {all_levels}")
    # The spare pool by master, each cluster's holding tie included
    if spares:
        print(f"{'spare cells by master':<26}  {'top':>8}")
        for master, count in sorted(spares.items()):
            print(f"{master:<26}  {count:>8}")
        pool = top["spare cells"] - spares["holding ties"]
        other = sum(top[cell_class] for cell_class in PLACED_CLASSES) - top["spare cells"]
        print(f"spares {pool}, {100.0 * pool / other:.2f}% of the top's {other} other placed cells")
        figures.append(f"FIGURE {arguments.label}_spare_share_pct {100.0 * pool / other:.2f}")
        if pool < SPARE_SHARE * other:
            print(f"count_placed: FAILED, the spares are under {100.0 * SPARE_SHARE:.1f}% of the top's other placed cells")
            print("\n".join(figures))
            return 1
    print("\n".join(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
