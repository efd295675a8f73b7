#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a stitched gate netlist
# ============================================================================

import argparse
import re
import sys

# ============================================================================
# Levels
# ============================================================================

# Chains of each level, the clock port of their flops, and the chains that
# must balance within 10%
LEVELS = {
    "mie": {
        "chains": 16,
        "clocks": {index: "core_clk" for index in range(15)} | {15: "mgmt_clk"},
        "balanced": list(range(15)),
        "scan_in": "scan_in[{index}]",
        "scan_out": "scan_out[{index}]",
    },
    "mie_gfmul": {
        "chains": 1,
        "clocks": {0: "clk"},
        "balanced": [],
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    },
}
PARTITION = "mie_gfmul"
BALANCE = 0.10

# First stages of the synchronisers, by module and register
FIRST_STAGES = {
    "mie_sync": ["capture"],
    "mie_reset_sync": ["release_first", "sync_capture"],
}

# Output pins of the cells and macros that the traces pass
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "scan_out", "out_p", "out_valid", "rd_out"}

# ============================================================================
# Netlist
# ============================================================================


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def connections(text):
    """Pin connections of an instance body: .PIN(expression) pairs."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while index < len(text):
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        expression = text[open_paren + 1:index].strip()
        if expression and not expression.startswith("{"):
            pins[pin] = net_name(expression)
        position = index + 1


class Module:
    def __init__(self, name, body):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.inputs = set()
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "output", "inout")):
                continue
            if statement.startswith("input"):
                declared = re.match(r"input\s+(\[(\d+):(\d+)\]\s*)?(\S+)", statement)
                if declared.group(1):
                    high, low = int(declared.group(2)), int(declared.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{declared.group(4)}[{bit}]")
                else:
                    self.inputs.add(declared.group(4))
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                self.drivers[net_name(target)] = ("assign", net_name(source))
                continue
            header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not header:
                raise ValueError(f"{name}: unparsed statement: {statement[:80]}")
            master, instance, body_text = header.groups()
            instance = net_name(instance)
            pins = connections(body_text)
            self.instances[instance] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


def read_module(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b[^;]*;(.*?)\bendmodule", text, re.S)
    if not found:
        raise ValueError(f"{path}: no module {top}")
    return Module(top, found.group(1))


# ============================================================================
# Tracing
# ============================================================================


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_spare(module, name):
    """A spare flop that no change has used yet: its output drives nothing."""
    if not name.startswith("spare_"):
        return False
    output = module.instances[name][1].get("QN")
    return output is None or not module.loads.get(output)


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def trace_chain(module, scan_in, scan_out, segment):
    """Elements of one chain in shift order and its inversions, or a fault."""
    elements = []
    inversions = 0
    net = scan_out
    while True:
        if net == scan_in:
            elements.reverse()
            return elements, inversions, None
        driver = module.drivers.get(net)
        if driver is None:
            return elements, inversions, f"net {net} has no driver and is not {scan_in}"
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        master, pins = module.instances[instance]
        if is_scan_flop(master) and pin == "QN":
            elements.append(instance)
            inversions += 1
            net = pins.get("SI")
        elif master == PARTITION and pin == "scan_out":
            elements.append(instance)
            inversions += segment[1]
            net = pins.get("scan_in")
        elif is_buffer(master):
            net = pins.get("A")
        elif is_inverter(master):
            inversions += 1
            net = pins.get("A")
        else:
            return elements, inversions, f"net {net} is driven by {master} {instance}.{pin}"
        if net is None:
            return elements, inversions, f"{instance} has an open scan input"
        if len(elements) > len(module.instances):
            return elements, inversions, "the chain loops"


def source_port(module, net, through):
    """Input port reached from a net back through buffers, inverters and clock gates."""
    for _ in range(256):
        if net in module.inputs:
            return net
        driver = module.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        master, pins = module.instances[instance]
        if is_buffer(master) or is_inverter(master):
            net = pins.get("A")
        elif through and master.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return None
    return None


def first_stage_names(rtl_files):
    """Patterns of the synchronisers' first-stage flops, from the RTL's instances."""
    patterns = []
    for path in rtl_files:
        with open(path) as handle:
            text = handle.read()
        for module, registers in FIRST_STAGES.items():
            for instance in re.findall(r"^\s*" + module + r"\b(?:\s*#\s*\(.*?\))?\s+(\w+)\s*\(", text, re.M | re.S):
                for register in registers:
                    patterns.append(re.compile(r"(^|\.)" + instance + r"\." + register + r"(\[\d+\])?(\$|$)"))
    return patterns


# ============================================================================
# Checks of one level
# ============================================================================


def check_level(module, level, segment, first_stages, chain_file):
    failures = []
    chains = []
    placed = {}
    repeated = []
    for index in range(level["chains"]):
        scan_in = level["scan_in"].format(index=index)
        scan_out = level["scan_out"].format(index=index)
        elements, inversions, fault = trace_chain(module, scan_in, scan_out, segment)
        if fault:
            failures.append(f"chain {index} broken after {len(elements)} elements from {scan_out}: {fault}")
        length = 0
        for element in elements:
            master = module.instances[element][0]
            length += segment[0] if master == PARTITION else 1
            if element in placed:
                repeated.append(f"{element} (chains {placed[element]} and {index})")
            placed[element] = index

            # Clock of the element: its flop's clock, or the partition's
            clock_pin = "clk" if master == PARTITION else "CLK"
            clock = source_port(module, module.instances[element][1].get(clock_pin), True)
            if clock != level["clocks"][index]:
                failures.append(f"chain {index}: {element} clocked from {clock}, not {level['clocks'][index]}")
            enable = source_port(module, module.instances[element][1].get("scan_en" if master == PARTITION else "SE"), False)
            if enable != "scan_en":
                failures.append(f"chain {index}: {element} has its shift enable from {enable or 'no port'}, not scan_en")

        last = elements[-1] if elements and not fault else ""
        if any(pattern.search(last) for pattern in first_stages):
            failures.append(f"chain {index} ends on the synchroniser first stage {last}")
        chains.append((index, length, inversions, len(elements), last))

    # Every scan flop in one chain
    if repeated:
        failures.append(f"{len(repeated)} elements in two chains, such as {repeated[0]}")
    flops = [name for name, (master, _) in module.instances.items() if is_scan_flop(master)]
    spares = [name for name in flops if is_spare(module, name)]
    missing = [name for name in flops if name not in placed and name not in spares]
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    if spares:
        print(f"{len(spares)} spare flops with an open output, in no chain")

    # Balance of the core chains
    lengths = [chains[index][1] for index in level["balanced"]]
    spread = 0.0
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        if max(lengths) > (1 + BALANCE) * min(lengths):
            failures.append(f"core chains from {min(lengths)} to {max(lengths)} flops, beyond {100 * BALANCE:.0f}%")

    # Report and the bench's chain file
    print(f"{'chain':>5}  {'flops':>6}  {'inversions':>10}  {'elements':>8}  last element")
    for index, length, inversions, count, last in chains:
        print(f"{index:>5}  {length:>6}  {inversions:>10}  {count:>8}  {last}")
    with open(chain_file, "w") as handle:
        for index, length, inversions, _, _ in chains:
            handle.write(f"{index} {length} {inversions % 2}\n")
    return chains, spread, failures


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="the partition's stitched netlist, for its segment")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain file for the shift bench")
    arguments = parser.parse_args()

    first_stages = first_stage_names(arguments.rtl)
    if not first_stages:
        print("FAIL no synchroniser instances found in the RTL")
        return 1

    # Partition segment: flops and inversions from its own netlist
    segment = (0, 0)
    failures = []
    if arguments.partition:
        partition = read_module(arguments.partition, PARTITION)
        elements, inversions, fault = trace_chain(partition, "scan_in", "scan_out", (0, 0))
        if fault:
            failures.append(f"partition chain broken: {fault}")
        segment = (len(elements), inversions)
        print(f"partition segment: {segment[0]} flops, {segment[1]} inversions")

    module = read_module(arguments.netlist, arguments.top)
    chains, spread, level_failures = check_level(module, LEVELS[arguments.top], segment, first_stages, arguments.chains)
    failures += level_failures

    flops = sum(chain[1] for chain in chains)
    print(f"FIGURE scan_chains_{arguments.top} {len(chains)}")
    print(f"FIGURE scan_flops_{arguments.top} {flops}")
    if LEVELS[arguments.top]["balanced"]:
        print(f"FIGURE scan_chain_spread_pct_{arguments.top} {spread:.1f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan_chains: {arguments.top} FAILED ({len(failures)})")
        return 1
    print(f"scan_chains: {arguments.top} passed, {len(chains)} chains, {flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
