#!/usr/bin/env python3
# ============================================================================
# metal_derive.py  Metal change derived register by register
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_netlist import Formula, Model, Netlist, Solver, read_liberty, substitute, variables  # noqa: E402

PATTERNS = 4096
CARE_MODELS = 24
MAX_DIVISORS = 4
REFINE_ROUNDS = 6
# A net whose random signature is almost constant says too little to pair
# it with a net of the other netlist, so the cone copy goes on through it.
RARE_SHARE = 0.01
PRODUCT_SUPPORT = 48


def stimulus_for(width, seed, fixed=None):
    fixed = fixed or {}

    def stimulus(name):
        if name in fixed:
            return fixed[name]
        generator = random.Random(hashlib.sha256(f"{seed}:{name}".encode()).digest())
        return generator.getrandbits(width)
    return stimulus


def popcount(value):
    return bin(value).count("1")


# ============================================================================
# Compare points
# ============================================================================


def compare_points(old, new, skip_outputs):
    """Register D pins, macro inputs and outputs that both netlists have."""
    points = []
    for name in sorted(set(old.registers) & set(new.registers)):
        points.append(("register", name, old.registers[name]["D"], new.registers[name]["D"]))
    for name, (master, pins) in sorted(new.netlist.instances.items()):
        cell = new.cells.get(master)
        if cell is None or cell.sequential or cell.combinational or name not in old.netlist.instances:
            continue
        old_pins = old.netlist.instances[name][1]
        for pin, net in sorted(pins.items()):
            if new.drivers.get(net, ("",))[0] == "box" or pin.lower().startswith("clk") or pin.startswith("scan"):
                continue
            if pin in old_pins:
                points.append(("macro input", f"{name}/{pin}", old_pins[pin], net))
    for port in new.netlist.outputs:
        if not any(fnmatch.fnmatch(port, pattern) for pattern in skip_outputs):
            points.append(("output", port, port, port))
    return points


# ============================================================================
# Divisors of a difference
# ============================================================================


class Deriver:
    def __init__(self, old, new, solver, formula, seed):
        self.old = old
        self.new = new
        self.solver = solver
        self.formula = formula
        self.seed = seed
        self.supports_old = {}
        self.supports_new = {}

    # Signatures of old nets, and of new nets with new registers held, on a
    # pattern set given as one value per boundary variable
    def signatures(self, model, nets, values, width):
        return model.simulate(nets, stimulus_for(width, self.seed, values), (1 << width) - 1, {})

    # Patterns from solver models of an assertion, with their neighbours at
    # distance one over the support
    def care_patterns(self, assertion, support):
        models = []
        blocking = []
        for _ in range(CARE_MODELS):
            query = assertion if not blocking else f"(and {assertion} {' '.join(blocking)})"
            found = self.solver.model(query, sorted(support))
            if found is None:
                break
            models.append(found)
            terms = [(f"(not {self.formula.variables[name]})" if value else self.formula.variables[name])
                     for name, value in found.items()]
            blocking.append("(or " + " ".join(terms) + ")" if terms else "false")
        patterns = []
        for found in models:
            patterns.append(found)
            for name in found:
                neighbour = dict(found)
                neighbour[name] ^= 1
                patterns.append(neighbour)
        return patterns

    # Random words are drawn in the order of the sorted names, since a
    # set's order follows the string hash, which changes from run to run.
    def pattern_values(self, patterns, support, width):
        generator = random.Random(self.seed)
        values = {}
        for name in sorted(support):
            value = generator.getrandbits(width)
            for index, pattern in enumerate(patterns):
                if name in pattern:
                    if pattern[name]:
                        value |= 1 << index
                    else:
                        value &= ~(1 << index)
            values[name] = value
        return values

    def held_assertion(self, assertion, held):
        terms = [assertion]
        for name, value in held.items():
            symbol = self.formula.variable(name)
            terms.append(symbol if value else f"(not {symbol})")
        return "(and " + " ".join(terms) + ")"

    # Old nets that depend on nothing outside the support
    def candidates_within(self, support):
        found = []
        for net in self.old.drivers:
            if self.old.drivers[net][0] == "port":
                continue
            net_support = self.old.support(net, self.supports_old)
            if net_support and net_support <= support:
                found.append(net)
        return sorted(found)


# ============================================================================
# Cone copy
# ============================================================================


class ConeCopy:
    """Gates of the new netlist between a net and the nets that the old
    netlist already has, each pairing proved by the solver."""

    def __init__(self, deriver, new_registers, width):
        self.deriver = deriver
        self.new_registers = new_registers
        self.width = width
        self.mask = (1 << width) - 1
        old, new = deriver.old, deriver.new
        stimulus = stimulus_for(width, deriver.seed)
        self.old_values = old.simulate(sorted(old.drivers), stimulus, self.mask, {})
        self.index = {}
        for net, value in self.old_values.items():
            if net in old.netlist.inputs:
                continue
            self.index.setdefault(value, []).append(net)
        self.new_values = {}
        self.stimulus = stimulus
        self.gates = []
        self.done = {}

    def old_match(self, net):
        value = self.deriver.new.simulate([net], self.stimulus, self.mask, self.new_values)[net]
        share = popcount(value) / self.width
        if share < RARE_SHARE or share > 1 - RARE_SHARE:
            return None
        formula = self.deriver.formula
        new_symbol = formula.net(self.deriver.new, "n", net)
        for inverted in (False, True):
            key = value ^ (self.mask if inverted else 0)
            for candidate in self.index.get(key, [])[:4]:
                old_symbol = formula.net(self.deriver.old, "o", candidate)
                relation = f"(xor {new_symbol} {old_symbol})" if not inverted else f"(= {new_symbol} {old_symbol})"
                if self.deriver.solver.model(relation, []) is None:
                    return candidate, inverted
        return None

    # A product of old nets, or the complement of one, that equals a new
    # net of no new register, where the support is small enough to search
    def old_product(self, net):
        support = self.deriver.new.support(net, self.deriver.supports_new)
        if len(support) > PRODUCT_SUPPORT or any(name[2:] in self.new_registers for name in support):
            return None
        candidates = self.deriver.candidates_within(support)
        for complement in (False, True):
            divisors = product_of_old_nets(self.deriver, net, None, {}, support, candidates, complement)
            if divisors:
                literals = [("leaf", "net", candidate, inverted) for candidate, inverted in divisors]
                product = ("and", *literals) if len(literals) > 1 else literals[0]
                return ("not", product) if complement else product
        return None

    # Expression of a new net over leaves: ("leaf", kind, name, inverted)
    def copy(self, net):
        if net in self.done:
            return self.done[net]
        new = self.deriver.new
        expression, inputs = new.node(net)
        if inputs is None:
            names = sorted(variables(expression))
            if expression[0] == "const":
                result = expression
            elif names and names[0].startswith("r:") and names[0][2:] in self.new_registers:
                result = leaf_expression(expression, ("spare", names[0][2:]))
            else:
                result = leaf_expression(expression, ("boundary", names[0]))
            self.done[net] = result
            return result
        match = self.old_match(net)
        product = None if match else self.old_product(net)
        if match:
            candidate, inverted = match
            result = ("leaf", "net", candidate, inverted)
        elif product:
            result = product
        else:
            values = {f"n{index}": self.copy(item) for index, item in enumerate(inputs)}
            result = substitute(expression, values)
            self.gates.append(net)
        self.done[net] = result
        return result


def leaf_expression(expression, leaf):
    """A boundary expression (a variable or its complement) as a leaf."""
    inverted = False
    while expression[0] == "not":
        inverted = not inverted
        expression = expression[1]
    return ("leaf", leaf[0], leaf[1], inverted)


# ============================================================================
# Patch module
# ============================================================================


class Patch:
    def __init__(self, old):
        self.old = old
        self.leaves = {}
        self.outputs = []
        self.assigns = []

    # Port of the patch for one old net, register output or spare flop
    def leaf(self, kind, name):
        key = (kind, name)
        if key not in self.leaves:
            self.leaves[key] = f"leaf_{len(self.leaves)}"
        return self.leaves[key]

    def text(self, expression):
        kind = expression[0]
        if kind == "leaf":
            _, leaf_kind, name, inverted = expression
            if leaf_kind == "boundary" and name.startswith("r:"):
                # A register's state is the complement of its QN net
                port = self.leaf("net", self.old.registers[name[2:]]["QN"])
                return port if inverted else "~" + port
            if leaf_kind == "boundary" and name.startswith("p:"):
                port = self.leaf("net", name[2:])
            elif leaf_kind == "boundary":
                raise ValueError(f"patch reads {name}, which no old net carries")
            elif leaf_kind == "spare":
                port = self.leaf("spare", name)
                return port if inverted else "~" + port
            else:
                port = self.leaf("net", name)
            return "~" + port if inverted else port
        if kind == "const":
            return "1'b1" if expression[1] else "1'b0"
        if kind == "not":
            return "~" + self.text(expression[1])
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(self.text(part) for part in expression[1:]) + ")"

    def write(self, path, module):
        inputs = sorted(self.leaves.values(), key=lambda name: int(name.split("_")[1]))
        ports = inputs + [name for name, _ in self.outputs]
        with open(path, "w") as handle:
            handle.write(f"// Generated by scripts/metal_derive.py from the resynthesised netlist\n")
            handle.write(f"module {module} ({', '.join(ports)});\n")
            for name in inputs:
                handle.write(f"  input {name};\n")
            for name, _ in self.outputs:
                handle.write(f"  output {name};\n")
            for name, text in self.outputs:
                handle.write(f"  assign {name} = {text};\n")
            handle.write("endmodule\n")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Derive a metal change from the resynthesised netlist.")
    parser.add_argument("--old", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="full synthesis of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input=value held in the functional mode")
    parser.add_argument("--skip-outputs", nargs="*", default=[], help="output ports that are not compared")
    parser.add_argument("--module", default="metal_patch")
    parser.add_argument("--patch", required=True, help="Verilog of the new logic")
    parser.add_argument("--plan", required=True, help="JSON of the registers and leaves")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", nargs="*", default=[],
                        help="binding records of earlier changes, whose spare flops carry registers")
    parser.add_argument("--expect-none", action="store_true",
                        help="fail unless the netlists agree, with no changed and no new register")
    arguments = parser.parse_args()

    # Netlists and the shared boundary
    old_netlist = Netlist(arguments.old, arguments.top)
    new_netlist = Netlist(arguments.new, arguments.top)

    # A spare flop that an earlier change made a register keeps its spare's
    # name in the layout, so it takes the register's name here.
    for record in arguments.bound:
        with open(record) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 5 and words[0] == "spare" and words[3] == "register":
                    spare, register = words[1], words[4]
                    if spare not in old_netlist.instances:
                        print(f"metal_derive: FAIL {record} binds {spare}, which {arguments.old} does not hold")
                        return 1
                    old_netlist.instances[register] = old_netlist.instances.pop(spare)
                    print(f"metal_derive: {spare} is register {register} ({record})")
    cells = read_liberty(arguments.liberty, old_netlist.masters() | new_netlist.masters())
    unknown = sorted((old_netlist.masters() | new_netlist.masters()) - set(cells))
    unknown = [master for master in unknown if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    if unknown:
        print(f"metal_derive: FAIL no Liberty view of {', '.join(unknown)}")
        return 1
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    old = Model(old_netlist, cells, held)
    new = Model(new_netlist, cells, held)

    # Every common point proved equal or shown to differ
    formula = Formula()
    solver = Solver(formula)
    points = compare_points(old, new, arguments.skip_outputs)
    changed = []
    for kind, name, old_net, new_net in points:
        relation = f"(xor {formula.net(old, 'o', old_net)} {formula.net(new, 'n', new_net)})"
        if solver.model(relation, []) is not None:
            changed.append((kind, name, old_net, new_net))
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    removed = [name for name in removed if not name.startswith("spare_")]
    print(f"metal_derive: {len(points)} points compared, {len(points) - len(changed)} proved equal, "
          f"{len(changed)} differ, {len(added)} new registers")
    for kind, name, _, _ in changed:
        print(f"  differs: {kind} {name}")
    for name in added:
        print(f"  new: register {name}")
    failures = [f"{kind} {name} differs and is not a register" for kind, name, _, _ in changed if kind != "register"]
    failures += [f"register {name} has no counterpart in the new netlist" for name in removed]
    if arguments.expect_none and (changed or added):
        failures.append(f"{len(changed)} points differ and {len(added)} registers are new, where none should")
    if failures:
        for failure in failures:
            print(f"metal_derive: FAIL {failure}")
        return 1

    if arguments.expect_none:
        solver.close()
        print("metal_derive: passed, the netlists agree at every point")
        return 0

    deriver = Deriver(old, new, solver, formula, arguments.seed)
    patch = Patch(old)
    plan = {"registers": [], "leaves": {}}
    copier = ConeCopy(deriver, set(added), PATTERNS)

    # Changed registers: the old D with a difference of old nets
    for _, name, old_net, new_net in changed:
        old_symbol = formula.net(old, "o", old_net)
        new_symbol = formula.net(new, "n", new_net)
        difference = f"(xor {old_symbol} {new_symbol})"
        rises = solver.model(f"(and {difference} {old_symbol})", []) is None
        falls = solver.model(f"(and {difference} (not {old_symbol}))", []) is None
        support = set(old.support(old_net, deriver.supports_old)) | set(new.support(new_net, deriver.supports_new))
        spare_variables = sorted(variable for variable in support if variable[2:] in added)
        shared = support - set(spare_variables)
        candidates = deriver.candidates_within(shared)
        terms = []
        form = None
        if rises or falls:
            form = "or" if rises else "and-not"
            for held_values in cofactors(spare_variables):
                if solver.model(deriver.held_assertion(difference, held_values), []) is None:
                    continue
                # Difference of this cofactor as a product of old nets
                divisors = product_of_old_nets(deriver, new_net, old_net, held_values, shared, candidates)
                if divisors is None:
                    form = None
                    break
                literals = [("leaf", "spare", variable[2:], not value) for variable, value in held_values.items()]
                literals += [("leaf", "net", net, inverted) for net, inverted in divisors]
                terms.append(literals)
        if form:
            old_leaf = patch.leaf("net", old_net)
            difference_text = " | ".join("(" + " & ".join(patch.text(literal) for literal in literals) + ")"
                                         for literals in terms) or "1'b0"
            if form == "or":
                text = f"{old_leaf} | {difference_text}"
            else:
                text = f"{old_leaf} & ~({difference_text})"
            method = f"old D {form} a product of {sum(len(literals) for literals in terms)} literals"
        else:
            text = patch.text(copier.copy(new_net))
            method = "cone copy"
        output = f"d_{len(patch.outputs)}"
        patch.outputs.append((output, text))
        plan["registers"].append({"name": name, "kind": "changed", "output": output, "old_d": old_net,
                                  "method": method})
        print(f"metal_derive: {name}: {method}: {output} = {text}")

    # New registers: their D cone down to nets that the old netlist has
    for name in added:
        new_net = new.registers[name]["D"]
        gates_before = len(copier.gates)
        text = patch.text(copier.copy(new_net))
        output = f"d_{len(patch.outputs)}"
        patch.outputs.append((output, text))
        plan["registers"].append({"name": name, "kind": "new", "output": output, "clock": clock_source(new, name),
                                  "method": f"cone copy of {len(copier.gates) - gates_before} gates"})
        print(f"metal_derive: {name}: cone copy of {len(copier.gates) - gates_before} gates: {output} = {text}")

    # Leaves, each with the old nets that carry the same value
    for (kind, name), port in patch.leaves.items():
        entry = {"kind": kind}
        if kind == "spare":
            entry["register"] = name
        else:
            value = copier.old_values.get(name)
            equals = [name] + [net for net in copier.index.get(value, []) if net != name]
            proved = [name]
            for net in equals[1:8]:
                relation = f"(xor {formula.net(old, 'o', name)} {formula.net(old, 'o', net)})"
                if solver.model(relation, []) is None:
                    proved.append(net)
            entry["nets"] = proved
        plan["leaves"][port] = entry
    solver.close()

    patch.write(arguments.patch, arguments.module)
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=2, sort_keys=True)
    print(f"metal_derive: {len(patch.outputs)} outputs, {len(patch.leaves)} leaves, written to {arguments.patch}")
    return 0


def clock_source(model, register):
    """Input port that clocks a register, through buffers and inverters."""
    net = model.netlist.instances[register][1]["CLK"]
    for _ in range(64):
        if net in model.netlist.inputs:
            return net
        driver = model.drivers.get(net)
        if driver is None or driver[0] != "cell":
            break
        master, pins = model.netlist.instances[driver[1]]
        if not master.startswith(("BUF", "INV", "HB", "CKINV")):
            break
        net = pins["A"]
    raise ValueError(f"{register} is clocked by {net}, which no input port drives through buffers")


def cofactors(names):
    """Every assignment of the new registers' states."""
    assignments = [{}]
    for name in names:
        assignments = [dict(item, **{name: value}) for item in assignments for value in (0, 1)]
    return assignments


def product_of_old_nets(deriver, new_net, old_net, held, support, candidates, complement=False):
    """A new net, or its difference from an old net, in one cofactor of the
    new registers, as a product of at most MAX_DIVISORS literals of old nets."""
    formula = deriver.formula
    new_symbol = formula.net(deriver.new, "n", new_net)
    target = new_symbol
    if old_net is not None:
        target = f"(xor {formula.net(deriver.old, 'o', old_net)} {new_symbol})"
    if complement:
        target = f"(not {target})"
    patterns = deriver.care_patterns(deriver.held_assertion(target, held), support)
    if not patterns:
        return None
    for _ in range(REFINE_ROUNDS):
        width = len(patterns) + 256
        mask = (1 << width) - 1
        values = deriver.pattern_values(patterns, support, width)
        values.update({name: (mask if value else 0) for name, value in held.items()})
        wanted = deriver.signatures(deriver.new, [new_net], values, width)[new_net]
        old_values = deriver.signatures(deriver.old, candidates + ([old_net] if old_net else []), values, width)
        if old_net is not None:
            wanted ^= old_values[old_net]
        if complement:
            wanted ^= mask
        chosen = []
        covered = mask
        while covered != wanted and len(chosen) < MAX_DIVISORS:
            best = None
            for net in candidates:
                for inverted in (False, True):
                    value = old_values[net] ^ (mask if inverted else 0)
                    if wanted & ~value:
                        continue
                    kill = popcount(covered & ~value)
                    if kill and (best is None or kill > best[0]):
                        best = (kill, net, inverted, value)
            if best is None:
                return None
            chosen.append((best[1], best[2]))
            covered &= best[3]
        if covered != wanted:
            return None
        product = " ".join((f"(not {formula.net(deriver.old, 'o', net)})" if inverted
                            else formula.net(deriver.old, "o", net)) for net, inverted in chosen)
        relation = deriver.held_assertion(f"(xor {target} (and {product} true))", held)
        counter = deriver.solver.model(relation, sorted(support))
        if counter is None:
            return chosen
        patterns.append(counter)
    return None


if __name__ == "__main__":
    sys.exit(main())
