#!/usr/bin/env python3
# ============================================================================
# ir_by_layer.py  Static drop of one load apportioned by layer
# ============================================================================

import argparse
import itertools
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np
import pandas as pd

# ============================================================================
# Classes
# ============================================================================

CLASSES = [
    ("rails", "M1/M2 rails and their stacks to M5"),
    ("m4", "macro M4 stripes"),
    ("v4", "M4-M5 vias at macros"),
    ("m5", "M5 straps"),
    ("stack", "M5-M8 stacks (V5, M6, V6, M7, V7)"),
    ("m8", "M8 straps"),
    ("v8", "M8-M9 vias"),
    ("m9", "M9 straps"),
]

# Distances in um
SNAP = 0.002
VIA_REACH = 0.3

# Current tolerance of a KCL balance, relative to the largest current at the
# node; the solver prints four significant digits.
KCL_TOLERANCE = 2e-3


def metal_index(layer):
    return int(layer[1:])


# ============================================================================
# Sign-off files
# ============================================================================

def tcl_list_tokens(text):
    return [token.replace("\\", "") for token in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_run_script(path):
    text = open(path).read()
    settings = {}
    for name in ("net", "volts"):
        settings[name] = re.search(r'set ::so::%s "([^"]*)"' % name, text).group(1)
    ohms = tcl_list_tokens(re.search(r"set ::so::ohms \[list (.*?)\]\n", text).group(1))
    settings["ohms"] = {layer: float(value) for layer, value in zip(ohms[0::2], ohms[1::2])}
    watts = tcl_list_tokens(re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S).group(1))
    settings["watts"] = {name: float(value) for name, value in zip(watts[0::2], watts[1::2])}
    sources = []
    for layer, box in re.findall(r'\[list "(M\d+)" \[list ("[^\]]*")\]\]',
                                 re.search(r"set ::so::sources (.*)\n", text).group(1)):
        sources.append((layer, [int(value) / 1000.0 for value in tcl_list_tokens(box)]))
    settings["sources"] = sources
    return settings


# ============================================================================
# Layout
# ============================================================================

def orient_rect(rect, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    elif orient in ("S", "R180"):
        x0, x1 = width - x1, width - x0
        y0, y1 = height - y1, height - y0
    elif orient not in ("N", "R0"):
        raise ValueError("orientation %s of a macro is not handled" % orient)
    return x0, y0, x1, y1


def read_lef(paths, nets):
    macros = {}
    vias = {}
    for path in paths:
        macro = None
        via = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and macro is None:
                via = {"cut": None, "cuts": [], "layers": defaultdict(list)}
                vias[words[1]] = via
            elif via is not None:
                if words[0] == "END":
                    via["cuts"] = np.array(via["cuts"])
                    via["layers"] = dict(via["layers"])
                    via = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    if layer.startswith("V"):
                        via["cut"] = layer
                        via["cuts"].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                    else:
                        via["layers"][layer].append(box)
            elif words[0] == "MACRO":
                macro = {"size": None, "pins": defaultdict(list)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in nets else None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                macro["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
    return macros, vias


def via_definition(words):
    text = " ".join(words)
    layers = {}
    cuts = []
    if "VIARULE" in words:
        cut_x, cut_y = (int(value) for value in re.search(r"CUTSIZE (\d+) (\d+)", text).groups())
        space_x, space_y = (int(value) for value in re.search(r"CUTSPACING (\d+) (\d+)", text).groups())
        bottom, cut_layer, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", text).groups()
        enclosure = [int(value) for value in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
        rows, columns = (int(value) for value in re.search(r"ROWCOL (\d+) (\d+)", text).groups())
        if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
            raise ValueError("via rule form not handled: %s" % text)
        span_x = columns * cut_x + (columns - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for column in range(columns):
                x = -span_x / 2 + cut_x / 2 + column * (cut_x + space_x)
                y = -span_y / 2 + cut_y / 2 + row * (cut_y + space_y)
                cuts.append((x / 1000.0, y / 1000.0))
        layers[bottom] = [(-span_x / 2 - enclosure[0], -span_y / 2 - enclosure[1],
                           span_x / 2 + enclosure[0], span_y / 2 + enclosure[1])]
        layers[top] = [(-span_x / 2 - enclosure[2], -span_y / 2 - enclosure[3],
                        span_x / 2 + enclosure[2], span_y / 2 + enclosure[3])]
    else:
        cut_layer = None
        for match in re.finditer(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            layer = match.group(1)
            box = tuple(int(value) for value in match.groups()[1:])
            if layer.startswith("V"):
                cut_layer = layer
                cuts.append(((box[0] + box[2]) / 2000.0, (box[1] + box[3]) / 2000.0))
            else:
                layers.setdefault(layer, []).append(box)
    layers = {layer: [tuple(value / 1000.0 for value in box) for box in boxes]
              for layer, boxes in layers.items()}
    return {"cut": cut_layer, "cuts": np.array(cuts), "layers": layers}


def read_def(path, nets):
    vias = {}
    components = {}
    wires = []
    placements = []
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("VIAS "):
                section = "VIAS"
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif stripped.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
            continue
        if stripped.startswith("END " + section):
            section = None
            statement = []
            continue
        statement.extend(stripped.split())
        if not statement or statement[-1] != ";":
            continue
        words, statement = statement, []
        if section == "VIAS":
            vias[words[1]] = via_definition(words)
        elif section == "COMPONENTS":
            if "(" in words:
                at = words.index("(")
                components[words[1].replace("\\", "")] = (
                    words[2], float(words[at + 1]) / 1000.0, float(words[at + 2]) / 1000.0, words[at + 4])
        elif section == "SPECIALNETS" and words[1] in nets:
            read_special_net(words, wires, placements)
    return vias, components, wires, placements


def read_special_net(words, wires, placements):
    net = words[1]
    index = 0
    layer = None
    width = 0
    shape = ""
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            width = int(words[index + 2])
            shape = ""
            last = None
            index += 3
            continue
        if word == "SHAPE":
            shape = words[index + 1]
            index += 2
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and width > 0:
                half = width / 2
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if y0 == y1:
                    box = (x0, y0 - half, x1, y1 + half)
                else:
                    box = (x0 - half, y0, x1 + half, y1)
                wires.append((net, layer, shape, tuple(value / 1000.0 for value in box)))
            last = (x, y)
            index = close + 1
            continue
        if last is not None and re.match(r"^[A-Za-z]\w*$", word) \
                and word not in ("SHAPE", "USE", "POWER", "GROUND", "PIN", "STYLE", "MASK"):
            placements.append((net, word, last[0] / 1000.0, last[1] / 1000.0))
        index += 1


# ============================================================================
# Shapes and vias
# ============================================================================

class Shapes:
    def __init__(self):
        self.boxes = defaultdict(list)
        self.kinds = defaultdict(list)

    def add(self, layer, box, kind):
        self.boxes[layer].append(box)
        self.kinds[layer].append(kind)

    def freeze(self):
        self.arrays = {layer: np.array(boxes) for layer, boxes in self.boxes.items()}

    def containing(self, layer, points):
        boxes = self.arrays.get(layer)
        if boxes is None:
            return []
        inside = np.ones(len(boxes), dtype=bool)
        for x, y in points:
            inside &= (boxes[:, 0] - SNAP <= x) & (x <= boxes[:, 2] + SNAP)
            inside &= (boxes[:, 1] - SNAP <= y) & (y <= boxes[:, 3] + SNAP)
        return [(tuple(boxes[index]), self.kinds[layer][index]) for index in np.nonzero(inside)[0]]


class Vias:
    def __init__(self, definitions, placements):
        self.by_cut = defaultdict(list)
        for net, name, x, y in placements:
            definition = definitions[name]
            cuts = definition["cuts"] + np.array([x, y])
            self.by_cut[definition["cut"]].append({
                "name": name, "x": x, "y": y, "cuts": cuts,
                "box": (cuts[:, 0].min(), cuts[:, 1].min(), cuts[:, 0].max(), cuts[:, 1].max())})
        self.boxes = {cut: np.array([via["box"] for via in vias]) for cut, vias in self.by_cut.items()}

    def distances(self, cut, x, y):
        boxes = self.boxes[cut]
        dx = np.maximum(np.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
        dy = np.maximum(np.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        return np.hypot(dx, dy)

    def nearest(self, cut, x, y):
        distances = self.distances(cut, x, y)
        index = int(np.argmin(distances))
        return index, distances[index]


# ============================================================================
# Network
# ============================================================================

class Network:
    def __init__(self, path):
        table = pd.read_csv(path, dtype=str)
        table.columns = ["l0", "x0", "y0", "l1", "x1", "y1", "current"]
        first = table.l0 + "," + table.x0 + "," + table.y0
        second = table.l1 + "," + table.x1 + "," + table.y1
        keys = pd.Index(pd.concat([first, second]).unique())
        self.keys = keys
        self.index = {key: number for number, key in enumerate(keys)}
        parts = keys.str.split(",", expand=True)
        self.layer = np.array(parts.get_level_values(0))
        self.x = parts.get_level_values(1).astype(float).to_numpy()
        self.y = parts.get_level_values(2).astype(float).to_numpy()
        self.a = keys.get_indexer(first)
        self.b = keys.get_indexer(second)
        self.current = table.current.astype(float).to_numpy()
        self.edges = defaultdict(list)
        for number, (a, b) in enumerate(zip(self.a, self.b)):
            self.edges[a].append(number)
            self.edges[b].append(number)
        self.on_layer = {layer: np.nonzero(self.layer == layer)[0] for layer in np.unique(self.layer)}

    def other(self, edge, node):
        return self.b[edge] if self.a[edge] == node else self.a[edge]

    def nodes_on(self, layer, box):
        x0, y0, x1, y1 = box
        nodes = self.on_layer.get(layer, np.array([], dtype=int))
        x = self.x[nodes]
        y = self.y[nodes]
        return nodes[(x >= x0 - SNAP) & (x <= x1 + SNAP) & (y >= y0 - SNAP) & (y <= y1 + SNAP)]


# ============================================================================
# Resistance of one edge
# ============================================================================

class Resistance:
    def __init__(self, network, shapes, vias, ohms):
        self.network = network
        self.shapes = shapes
        self.vias = vias
        self.ohms = ohms
        self.cache = {}
        self.groups = {}
        self.notes = []

    def of(self, edge):
        if edge not in self.cache:
            self.cache[edge] = self.compute(edge)
        return self.cache[edge]

    def compute(self, edge):
        network = self.network
        a, b = network.a[edge], network.b[edge]
        if network.layer[a] == network.layer[b]:
            return self.wire(edge, a, b)
        return self.via(edge, a, b)

    def wire(self, edge, a, b):
        network = self.network
        layer = network.layer[a]
        points = [(network.x[a], network.y[a]), (network.x[b], network.y[b])]
        dx = abs(points[1][0] - points[0][0])
        dy = abs(points[1][1] - points[0][1])
        candidates = self.shapes.containing(layer, points)
        if not candidates:
            raise LookupError("no %s shape holds %s to %s" % (layer, network.keys[a], network.keys[b]))
        # Overlapping shapes are not summed: the solver's connection takes one
        # shape, and the widest fits its loops (0.054 um M6 pads, not 0.046,
        # and the 1.6 um M8 strap, not a 0.054 um V7 landing inside it).
        width, _, kind = max((min(box[2] - box[0], box[3] - box[1]), kind != "via", kind)
                             for box, kind in candidates)
        length = max(dx, dy)
        ohms = self.ohms[layer] * length / width
        return {"kind": "wire", "layer": layer, "length": length, "width": width, "shape": kind,
                "ohms": ohms}

    def via(self, edge, a, b):
        network = self.network
        if metal_index(network.layer[a]) > metal_index(network.layer[b]):
            a, b = b, a
        cut = "V%d" % metal_index(network.layer[a])
        instance = self.instance(cut, a, b)
        if instance is None:
            raise LookupError("no %s via at %s to %s" % (cut, network.keys[a], network.keys[b]))
        counts = self.group(cut, instance)
        cuts = counts.get(edge, 0)
        total = len(self.vias.by_cut[cut][instance]["cuts"])
        if cuts == 0:
            raise LookupError("no cut of %s %s falls to %s" % (cut, self.vias.by_cut[cut][instance]["name"],
                                                              network.keys[a]))
        return {"kind": "via", "layer": cut, "cuts": cuts, "of": total,
                "via": self.vias.by_cut[cut][instance]["name"], "ohms": self.ohms[cut] / cuts}

    def instance(self, cut, a, b):
        network = self.network
        best = None
        for node in (a, b):
            index, distance = self.vias.nearest(cut, network.x[node], network.y[node])
            if distance <= VIA_REACH and (best is None or distance < best[1]):
                best = (index, distance)
        return None if best is None else best[0]

    # The solver splits a via of many cuts into connections between nodes of
    # its two layers. Each cut goes to the last node at or before it on each
    # layer, which reproduces the loops of the V1 rails and the V5 stacks.
    def group(self, cut, instance):
        key = (cut, instance)
        if key in self.groups:
            return self.groups[key]
        network = self.network
        via = self.vias.by_cut[cut][instance]
        x0, y0, x1, y1 = via["box"]
        bottom_layer = "M%d" % int(cut[1:])
        top_layer = "M%d" % (int(cut[1:]) + 1)
        near_bottom = network.nodes_on(bottom_layer, (x0 - VIA_REACH, y0 - VIA_REACH, x1 + VIA_REACH, y1 + VIA_REACH))
        edges = set()
        for node in near_bottom:
            for edge in network.edges[node]:
                other = network.other(edge, node)
                if network.layer[other] == top_layer:
                    edges.add(edge)
        near_top = network.nodes_on(top_layer, (x0 - VIA_REACH, y0 - VIA_REACH, x1 + VIA_REACH, y1 + VIA_REACH))
        for node in near_top:
            for edge in network.edges[node]:
                other = network.other(edge, node)
                if network.layer[other] == bottom_layer:
                    edges.add(edge)
        members = {}
        for edge in edges:
            low, high = network.a[edge], network.b[edge]
            if network.layer[low] != bottom_layer:
                low, high = high, low
            closest, _ = self.vias.nearest(cut, network.x[low], network.y[low])
            closest_high, _ = self.vias.nearest(cut, network.x[high], network.y[high])
            if instance in (closest, closest_high):
                members[(low, high)] = edge
        counts = defaultdict(int)
        if len(members) == 1:
            counts[next(iter(members.values()))] = len(via["cuts"])
            self.groups[key] = counts
            return counts
        lows = np.array(sorted({low for low, _ in members}))
        highs = np.array(sorted({high for _, high in members}))
        moved = 0
        for cx, cy in via["cuts"]:
            low = self.floor_node(lows, cx, cy)
            high = self.floor_node(highs, cx, cy)
            edge = members.get((low, high))
            if edge is None:
                moved += 1
                edge = min(members.values(), key=lambda number: math.hypot(
                    (network.x[network.a[number]] + network.x[network.b[number]]) / 2 - cx,
                    (network.y[network.a[number]] + network.y[network.b[number]]) / 2 - cy))
            counts[edge] += 1
        if any(counts.get(edge, 0) == 0 for edge in members.values()):
            share = len(via["cuts"]) / len(members)
            counts = defaultdict(int, {edge: share for edge in members.values()})
            self.notes.append("%s %s at (%.3f, %.3f): the last-node rule leaves connections of the solver "
                              "without cuts, so its %d cuts are shared equally over its %d connections"
                              % (cut, via["name"], via["x"], via["y"], len(via["cuts"]), len(members)))
        elif moved:
            self.notes.append("%s %s at (%.3f, %.3f): %d of %d cuts fall to no connection of the "
                              "solver and were given to the nearest" % (cut, via["name"], via["x"], via["y"],
                                                                      moved, len(via["cuts"])))
        self.groups[key] = counts
        return counts

    def floor_node(self, nodes, cx, cy):
        network = self.network
        x = network.x[nodes]
        y = network.y[nodes]
        below = (x <= cx + SNAP) & (y <= cy + SNAP)
        if below.any():
            score = np.where(below, (cx - x) + (cy - y), np.inf)
        else:
            score = np.hypot(x - cx, y - cy)
        return nodes[int(np.argmin(score))]


# ============================================================================
# Potentials known from the voltage file
# ============================================================================

def rail_potentials(network, voltages):
    # An instance's terminal lies on the last M1 node at or before it on its
    # rail, and fillers there read the node's voltage.
    known = {}
    m1 = np.nonzero(network.layer == "M1")[0]
    rails = defaultdict(list)
    for node in m1:
        rails[round(network.y[node], 4)].append(node)
    for y, nodes in rails.items():
        nodes.sort(key=lambda node: network.x[node])
        rails[y] = (np.array(nodes), network.x[np.array(nodes)])
    readings = defaultdict(list)
    terminals = voltages[voltages.layer == "M1"]
    for y, group in terminals.groupby(terminals.y.round(4)):
        if y not in rails:
            continue
        nodes, xs = rails[y]
        positions = np.searchsorted(xs, group.x.to_numpy() + SNAP, side="right") - 1
        for position, voltage, power in zip(positions, group.voltage.to_numpy(), group.power.to_numpy()):
            if position >= 0:
                readings[nodes[position]].append((power > 0, voltage))
    for node, values in readings.items():
        idle = [voltage for loaded, voltage in values if not loaded]
        chosen = idle if idle else [voltage for _, voltage in values]
        known[node] = float(np.median(chosen))
    return known


# ============================================================================
# Path from a load to the supply
# ============================================================================

class Walker:
    def __init__(self, network, resistance, known, sources, sign, load_nodes):
        self.network = network
        self.resistance = resistance
        self.known = known
        self.sources = sources
        self.sign = sign
        self.load_nodes = load_nodes

    def is_source(self, node):
        network = self.network
        for layer, (x0, y0, x1, y1) in self.sources:
            if network.layer[node] == layer and x0 - SNAP <= network.x[node] <= x1 + SNAP \
                    and y0 - SNAP <= network.y[node] <= y1 + SNAP:
                return True
        return False

    def step(self, edge):
        return self.network.current[edge] * self.resistance.of(edge)["ohms"]

    def readings(self, node, exclude):
        # Voltages that a node must match: its own reading on an M1 rail, or
        # for an M2 rail node one of two values from each V1 connection to
        # another M1 node of known voltage.
        if node in self.known:
            return [(self.known[node],)]
        network = self.network
        if network.layer[node] != "M2":
            return []
        options = []
        for edge in network.edges[node]:
            other = network.other(edge, node)
            if other != exclude and other in self.known and network.layer[other] == "M1":
                drop = self.step(edge)
                options.append((self.known[other] + drop, self.known[other] - drop))
        return options

    def orient(self, node, arrived, inflow, potential):
        # Labels each edge of the node +1 towards the source or -1 from the
        # load side, from known voltages first and by KCL for the rest.
        network = self.network
        edges = [edge for edge in network.edges[node] if edge not in arrived]
        labels = {}
        for edge in edges:
            options = self.readings(network.other(edge, node), node)
            if not options:
                continue
            drop = self.step(edge)
            tolerance = 2e-6 + 2e-3 * drop
            fits = []
            for label in (1, -1):
                value = potential + self.sign * label * drop
                if all(min(abs(value - option) for option in choice) <= tolerance for choice in options):
                    fits.append(label)
            if len(fits) == 1:
                labels[edge] = fits[0]
        free = [edge for edge in edges if edge not in labels]
        exact = node not in self.load_nodes and network.layer[node] != "M1"
        scale = max([network.current[edge] for edge in edges] + [inflow, 1e-15])
        fixed = sum(labels[edge] * network.current[edge] for edge in labels)
        ranked = []
        for choice in itertools.product((1, -1), repeat=len(free)):
            balance = fixed + sum(label * network.current[edge] for label, edge in zip(choice, free)) - inflow
            if exact:
                ranked.append((abs(balance), choice))
            elif balance >= -KCL_TOLERANCE * scale:
                ranked.append((balance, choice))
        if not ranked:
            return labels, math.inf, []
        ranked.sort(key=lambda item: item[0])
        residual, choice = ranked[0]
        rivals = [dict(zip(free, other)) for value, other in ranked[1:]
                  if exact and value - residual < KCL_TOLERANCE * scale]
        labels.update(zip(free, choice))
        return labels, (residual / scale if exact else 0.0), rivals

    def walk(self, start, start_potential, start_inflow):
        network = self.network
        node = start
        potential = start_potential
        arrived = set()
        inflow = start_inflow
        visited = {node}
        steps = []
        warnings = []
        while not self.is_source(node):
            labels, residual, rivals = self.orient(node, arrived, inflow, potential)
            if residual > KCL_TOLERANCE:
                warnings.append("KCL at %s closes only to %.1e of its largest current"
                                % (network.keys[node], residual))
            upward = [edge for edge, label in labels.items()
                      if label > 0 and network.other(edge, node) not in visited]
            if not upward:
                warnings.append("no edge leads towards the supply from %s" % network.keys[node])
                break
            edge = max(upward, key=lambda number: network.current[number])
            if any(rival.get(edge, 1) < 0 for rival in rivals):
                warnings.append("KCL at %s also fits with the chosen edge's current reversed"
                                % network.keys[node])
            detail = self.resistance.of(edge)
            drop = network.current[edge] * detail["ohms"]
            following = network.other(edge, node)
            steps.append((edge, node, following, drop, detail))
            potential += self.sign * drop
            arrived = {edge}
            inflow = network.current[edge]
            node = following
            visited.add(node)
        return steps, warnings


# ============================================================================
# Classification
# ============================================================================

def classify(network, step, macro_stripes):
    edge, low, high, drop, detail = step
    if detail["kind"] == "wire":
        layer = detail["layer"]
        if layer in ("M1", "M2", "M3"):
            return "rails"
        if layer == "M4":
            return "m4" if detail["shape"] == "macro" else "rails"
        if layer == "M5":
            return "m5"
        if layer in ("M6", "M7"):
            return "stack"
        return {"M8": "m8", "M9": "m9"}[layer]
    cut = detail["layer"]
    if cut in ("V1", "V2", "V3"):
        return "rails"
    if cut == "V4":
        node = low if network.layer[low] == "M4" else high
        return "v4" if node in macro_stripes else "rails"
    if cut in ("V5", "V6", "V7"):
        return "stack"
    return "v8"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static drop of chosen loads, apportioned by layer "
                                                 "from the sign-off's voltage and current files.")
    parser.add_argument("--ir", required=True, help="folder of the sign-off's NET.tcl, voltage and current files")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF, for its vias, or LEF of a macro master")
    parser.add_argument("--load", action="append", default=[], help="instance to trace")
    parser.add_argument("--worst", action="append", default=[], metavar="REGEX",
                        help="trace the worst instance whose name matches")
    parser.add_argument("--worst-cell", action="append", default=[], nargs=2, type=float, metavar=("YMIN", "YMAX"),
                        help="trace the worst top-level cell with power whose terminal lies in the band")
    parser.add_argument("--stacks", action="store_true",
                        help="report the M5-M8 stacks on the M5 straps that serve each traced macro")
    parser.add_argument("--path", action="store_true", help="print every edge of each path")
    arguments = parser.parse_args()

    settings = read_run_script(os.path.join(arguments.ir, arguments.net + ".tcl"))
    supply = float(settings["volts"]) if arguments.net == "VDD" else 0.0
    sign = 1 if arguments.net == "VDD" else -1

    voltages = pd.read_csv(os.path.join(arguments.ir, arguments.net + ".voltage.csv"))
    voltages.columns = ["instance", "terminal", "layer", "x", "y", "voltage"]
    voltages["name"] = voltages.instance.str.replace("\\", "", regex=False)
    voltages["power"] = voltages.name.map(settings["watts"]).fillna(0.0)
    voltages["drop"] = (supply - voltages.voltage) * sign
    network = Network(os.path.join(arguments.ir, arguments.net + ".current.csv"))

    # Layout shapes of the net
    macros, definitions = read_lef(arguments.lef, {arguments.net})
    layout_vias, components, wires, placements = read_def(arguments.def_file, {arguments.net})
    definitions.update(layout_vias)
    shapes = Shapes()
    for net, layer, shape, box in wires:
        shapes.add(layer, box, shape.lower() or "wire")
    for net, name, x, y in placements:
        for layer, boxes in definitions[name]["layers"].items():
            for x0, y0, x1, y1 in boxes:
                shapes.add(layer, (x + x0, y + y0, x + x1, y + y1), "via")
    macro_pins = {}
    for instance, (master, x, y, orient) in components.items():
        if master not in macros:
            continue
        width, height = macros[master]["size"]
        rects = []
        for layer, rect in macros[master]["pins"].get(arguments.net, []):
            x0, y0, x1, y1 = orient_rect(rect, orient, width, height)
            rects.append((layer, (x + x0, y + y0, x + x1, y + y1)))
            shapes.add(layer, (x + x0, y + y0, x + x1, y + y1), "macro")
        macro_pins[instance] = (master, rects)
    shapes.freeze()
    vias = Vias(definitions, placements)
    resistance = Resistance(network, shapes, vias, settings["ohms"])

    # Nodes that a macro feeds
    macro_nodes = {}
    load_nodes = set()
    for instance, (master, rects) in macro_pins.items():
        nodes = []
        for layer, box in rects:
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            # The solver ties the macro to one node per pin shape, at the
            # shape's centre or at the strap crossing that it merged into.
            on_pin = network.nodes_on(layer, box)
            if len(on_pin):
                nodes.append(on_pin[np.argmin(np.hypot(network.x[on_pin] - centre_x,
                                                       network.y[on_pin] - centre_y))])
        macro_nodes[instance] = nodes
        load_nodes.update(nodes)
    macro_stripes = set()
    for instance, (master, rects) in macro_pins.items():
        for layer, box in rects:
            macro_stripes.update(network.nodes_on(layer, box))

    known = rail_potentials(network, voltages)
    walker = Walker(network, resistance, known, settings["sources"], sign, load_nodes)

    # Loads to trace
    loads = list(arguments.load)
    for pattern in arguments.worst:
        matches = voltages[voltages.name.str.contains(pattern, regex=True)]
        if matches.empty:
            sys.exit("no instance matches %s" % pattern)
        loads.append(matches.sort_values("drop").iloc[-1]["name"])
    for low, high in arguments.worst_cell:
        cells = voltages[(voltages.y >= low) & (voltages.y <= high) & (voltages.power > 0)
                         & ~voltages.name.isin(list(macro_pins))]
        loads.append(cells.sort_values("drop").iloc[-1]["name"])

    print("net %s, supply %.3f V, feed over %d source shapes, files in %s"
          % (arguments.net, supply, len(settings["sources"]), arguments.ir))
    rows = []
    for name in loads:
        record = voltages[voltages.name == name]
        if record.empty:
            sys.exit("no terminal of %s in the voltage file" % name)
        record = record.iloc[0]
        if name in macro_nodes:
            starts = macro_nodes[name]
            if not starts:
                sys.exit("no pin node of %s in the network" % name)
            # The macro's connection to its pin nodes is not in the current
            # file, so its pin node of largest current starts the path with
            # every edge leading away from the macro.
            start = max(starts, key=lambda node: sum(network.current[edge] for edge in network.edges[node]))
            inflow = sum(network.current[edge] for edge in network.edges[start])
            walker.load_nodes = load_nodes - {start}
        else:
            key = "M1,%.4f,%.4f" % (record.x, record.y)
            if key in network.index:
                start = network.index[key]
            else:
                rail = np.nonzero((network.layer == "M1") & (np.abs(network.y - record.y) < SNAP)
                                  & (network.x <= record.x + SNAP))[0]
                start = rail[np.argmax(network.x[rail])]
            inflow = 0.0
            walker.load_nodes = load_nodes
        # The walk starts at the node that the terminal reads.
        steps, warnings = walker.walk(start, record.voltage, inflow)
        sums = defaultdict(float)
        for step in steps:
            sums[classify(network, step, macro_stripes)] += step[3]
        total = sum(sums.values())
        reported = record["drop"]
        mismatch = (total - reported) / reported if reported else math.nan
        rows.append((name, sums, total, reported, mismatch, warnings))
        print()
        print("load %s (%.3f, %.3f), %.3f mW, terminal %.6f V" % (name, record.x, record.y,
                                                                  record.power * 1e3, record.voltage))
        if arguments.path:
            for edge, low, high, drop, detail in steps:
                if detail["kind"] == "wire":
                    what = "%s %.3f um x %.3f um (%s)" % (detail["layer"], detail["length"], detail["width"],
                                                          detail["shape"])
                else:
                    what = "%s %.4g of %d cuts (%s)" % (detail["layer"], detail["cuts"], detail["of"], detail["via"])
                print("  %-26s -> %-26s %9.3e A %8.3f ohm %8.4f mV  %s"
                      % (network.keys[low], network.keys[high], network.current[edge], detail["ohms"],
                         drop * 1e3, what))
        for label, title in CLASSES:
            print("  %-40s %8.3f mV" % (title, sums[label] * 1e3))
        print("  %-40s %8.3f mV" % ("sum along the path", total * 1e3))
        print("  %-40s %8.3f mV" % ("reported at the terminal", reported * 1e3))
        print("  %-40s %+8.1f %%  %s" % ("mismatch", mismatch * 100,
                                          "within 10%" if abs(mismatch) <= 0.10 else "NOT WITHIN 10%"))
        print("  path ends at %s" % network.keys[steps[-1][2]] if steps else "  empty path")
        for warning in warnings:
            print("  warning: %s" % warning)
    for note in sorted(set(resistance.notes)):
        print("note: %s" % note)

    # Summary table
    print()
    header = "%-58s" % "load" + "".join("%8s" % label for label, _ in CLASSES) + "%8s%9s%8s" % ("sum", "reported", "miss")
    print(header)
    for name, sums, total, reported, mismatch, warnings in rows:
        print("%-58s" % name[-58:] + "".join("%8.2f" % (sums[label] * 1e3) for label, _ in CLASSES)
              + "%8.2f%9.2f%+7.1f%%" % (total * 1e3, reported * 1e3, mismatch * 100))

    # Stacks that serve the macros
    if arguments.stacks:
        for name in loads:
            if name in macro_pins:
                report_stacks(name, network, macro_pins, shapes, vias, resistance, settings)

    if any(abs(row[4]) > 0.10 or math.isnan(row[4]) for row in rows):
        sys.exit(1)


def report_stacks(name, network, macro_pins, shapes, vias, resistance, settings):
    master, rects = macro_pins[name]
    on_macro = set()
    for layer, box in rects:
        on_macro.update(network.nodes_on(layer, box))

    # Macro current landing on each M5 strap
    feed = defaultdict(float)
    for node in on_macro:
        for edge in network.edges[node]:
            other = network.other(edge, node)
            if network.layer[other] != "M5":
                continue
            straps = [box for box, kind in shapes.containing("M5", [(network.x[other], network.y[other])])
                      if kind == "stripe"]
            feed[straps[0] if straps else None] += network.current[edge]

    volts = float(settings["volts"])
    power = settings["watts"].get(name, 0.0)
    print()
    print("stacks serving %s (%s): %.2f mW, %.2f mA at %.2f V; its M4-M5 vias carry %.3f mA"
          % (name, master, power * 1e3, power / volts * 1e3, volts, sum(feed.values()) * 1e3))
    for strap, current in sorted(feed.items(), key=lambda item: item[0] or (0,)):
        if strap is None:
            print("  %.3f mA lands on M5 outside every strap shape" % (current * 1e3))
            continue
        stacks = []
        for via in vias.by_cut.get("V6", []):
            if strap[0] - SNAP <= via["x"] <= strap[2] + SNAP and strap[1] - SNAP <= via["y"] <= strap[3] + SNAP:
                box = via["box"]
                nodes = network.nodes_on("M6", (box[0] - 0.1, box[1] - VIA_REACH, box[2] + 0.1, box[3] + VIA_REACH))
                through = sum(network.current[edge] for node in nodes for edge in network.edges[node]
                              if network.layer[network.other(edge, node)] == "M7")
                stacks.append((via["y"], through, stack_drop(network, resistance, box)))
        stacks.sort()
        print("  strap x %.3f, y %.2f to %.2f: %.3f mA from the macro; its %d stacks carry %.3f mA"
              % ((strap[0] + strap[2]) / 2, strap[1], strap[3], current * 1e3, len(stacks),
                 sum(value for _, value, _ in stacks) * 1e3))
        for y, through, drop in stacks:
            print("    stack at y %7.3f  %7.3f mA  %6.2f mV from M8 to M5" % (y, through * 1e3, drop * 1e3))


# Drop across one stack, down its via of largest current at each level
def stack_drop(network, resistance, box):
    region = (box[0] - 0.1, box[1] - VIA_REACH, box[2] + 0.1, box[3] + VIA_REACH)
    tops = [edge for node in network.nodes_on("M7", region) for edge in network.edges[node]
            if network.layer[network.other(edge, node)] == "M8"]
    if not tops:
        return math.nan
    edge = max(tops, key=lambda number: network.current[number])
    node = network.a[edge] if network.layer[network.a[edge]] == "M7" else network.b[edge]
    drop = network.current[edge] * resistance.of(edge)["ohms"]
    while network.layer[node] != "M5":
        below = "M%d" % (metal_index(network.layer[node]) - 1)
        down = [number for number in network.edges[node] if network.layer[network.other(number, node)] == below]
        if not down:
            return math.nan
        edge = max(down, key=lambda number: network.current[number])
        drop += network.current[edge] * resistance.of(edge)["ohms"]
        node = network.other(edge, node)
    return drop


if __name__ == "__main__":
    main()
