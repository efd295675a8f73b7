#!/usr/bin/env python3
# ============================================================================
# metal_record.py  Record of a metal change against its start
# ============================================================================

import argparse
import collections
import re
import sys

# ============================================================================
# Routed shapes of a DEF
# ============================================================================


def via_layer(name):
    """Cut layer of a via, from its name (VIA23, via8_9_..., V5_...)."""
    found = re.match(r"(?i)via(\d)(?:_)?(\d)", name) or re.match(r"V(\d)", name)
    if not found:
        return name
    return f"V{found.group(1)}"


def element_shapes(text, layer_of_via):
    """Shapes of one routing element: 'M3 ( x y ) ( * y2 ) VIA23' and the like."""
    tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", text)
    if not tokens:
        return []
    layer = tokens[0]
    shapes = []
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token[1:-1].split()
            previous = points[-1] if points else (None, None)
            if len(values) >= 2:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
        elif token == "RECT":
            offsets = [int(value) for value in tokens[index + 1][1:-1].split()]
            x, y = points[-1]
            shapes.append((layer, "rect", x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            index += 1
        elif token in ("MASK", "STYLE", "SHAPE", "TAPER", "TAPERRULE", "VIRTUAL"):
            if token in ("MASK", "STYLE", "SHAPE", "TAPERRULE"):
                index += 1
        elif re.match(r"^-?\d+$", token):
            pass
        elif points:
            shapes.append((layer_of_via.get(token, via_layer(token)), "via", token, *points[-1]))
        index += 1
    for start, end in zip(points, points[1:]):
        shapes.append((layer, "wire", *sorted([start, end])))
    return shapes


def read_shapes(path):
    """Multiset of routed shapes per layer, regular and special nets, and
    the shapes of each regular net."""
    shapes = collections.defaultdict(collections.Counter)
    net_shapes = collections.defaultdict(list)
    layer_of_via = {}
    section = None
    via_name = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(VIAS|SPECIALNETS|NETS)\s+\d+", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                found = re.match(r"-\s+(\S+)", stripped)
                if found:
                    via_name = found.group(1)
                cut = re.search(r"\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+", stripped)
                if cut and via_name:
                    layer_of_via[via_name] = cut.group(1)
                continue
            if section not in ("NETS", "SPECIALNETS"):
                continue
            named = re.match(r"-\s+(\S+)", stripped)
            if named:
                net = named.group(1)
            found = re.search(r"(?:\+\s+(?:ROUTED|FIXED|COVER)|NEW)\s+(.*?)\s*;?\s*$", stripped)
            if not found:
                continue
            for shape in element_shapes(found.group(1), layer_of_via):
                shapes[shape[0]][shape[1:]] += 1
                if section == "NETS":
                    net_shapes[net].append(shape)
    return shapes, {name: sorted(items) for name, items in net_shapes.items()}


# ============================================================================
# Record
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Record a metal change against its start.")
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--def", dest="changed", required=True, help="routed DEF of the change")
    parser.add_argument("--binding", required=True, help="binding report of the change")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must keep their shapes")
    arguments = parser.parse_args()

    # Spares, links and rerouted nets from the binding
    spares = []
    nets = []
    links = []
    with open(arguments.binding) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "spare":
                spares.append((words[1], words[2], " ".join(words[3:-1]), float(words[-1])))
            elif words and words[0] == "net":
                nets.append(words[1])
            elif words and words[0] == "link":
                links.append(words[1:])

    print("Spares used by master")
    print(f"  {'master':<24} {'count':>5}")
    for master, count in sorted(collections.Counter(spare[1] for spare in spares).items()):
        print(f"  {master:<24} {count:>5}")
    print(f"  {'all':<24} {len(spares):>5}")
    farthest = max(spares, key=lambda spare: spare[3])
    print(f"FIGURE metal_spares_used {len(spares)}")
    print(f"FIGURE metal_farthest_spare_um {farthest[3]:.1f}")
    print(f"  farthest: {farthest[0]} ({farthest[2]}), {farthest[3]:.1f} um from the centroid of its pins")
    for spare, link, distance in links:
        print(f"  scan: {spare} joins the chain in front of {link}, {float(distance):.1f} um away")

    print(f"\nNets whose wires the change destroyed: {len(nets)}")
    for index in range(0, len(nets), 6):
        print("  " + " ".join(nets[index:index + 6]))

    # Nets whose routes differ, the router's moves of neighbours among them
    start, start_nets = read_shapes(arguments.start)
    changed, changed_nets = read_shapes(arguments.changed)
    rerouted = sorted(name for name in changed_nets if start_nets.get(name) != changed_nets[name])
    moved = [name for name in rerouted if name not in nets]
    print(f"\nNets whose routes differ from the start: {len(rerouted)}, of which {len(moved)} moved by the router")
    for index in range(0, len(moved), 6):
        print("  " + " ".join(moved[index:index + 6]))
    print(f"FIGURE metal_nets_rerouted {len(rerouted)}")
    print("\nShapes by layer, start against change")
    print(f"  {'layer':<6} {'start':>9} {'change':>9} {'added':>7} {'removed':>8}")
    differing = []
    failures = []
    for layer in sorted(set(start) | set(changed)):
        added = sum((changed[layer] - start[layer]).values())
        removed = sum((start[layer] - changed[layer]).values())
        print(f"  {layer:<6} {sum(start[layer].values()):>9} {sum(changed[layer].values()):>9} {added:>7} {removed:>8}")
        if added or removed:
            differing.append(layer)
            if layer in arguments.frozen:
                failures.append(f"layer {layer} differs from the start ({added} added, {removed} removed)")
    print(f"  layers that differ: {' '.join(differing) or 'none'}")
    print(f"FIGURE metal_layers_changed {len(differing)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("metal_record: FAILED")
        return 1
    print("metal_record: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
