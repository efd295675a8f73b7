#!/usr/bin/env python3
# ============================================================================
# metal_netlist.py  Gate netlists, cell functions and bit-parallel simulation
# ============================================================================

import gzip
import re

# ============================================================================
# Cell functions from Liberty
# ============================================================================

FUNCTION = re.compile(r'(?<![\w])function\s*:\s*"([^"]*)"')
PIN = re.compile(r'(?<![\w])pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'(?<![\w])direction\s*:\s*"?(\w+)"?')
CELL = re.compile(r'(?<![\w])cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
BUS = re.compile(r'(?<![\w])bus\s*\(\s*"?(\w+)"?\s*\)\s*\{')


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    index = start
    while True:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if opening != -1 and opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
            if depth == 0:
                return index


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    @property
    def combinational(self):
        return not self.sequential and bool(self.outputs) and all(self.outputs.values())


def read_liberty(paths, wanted):
    """Cells named in wanted, with their pins and output functions."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in CELL.finditer(text):
            name = found.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_end(text, found.end() - 1)
            body = text[found.end():end]
            cell = Cell(name)
            cell.sequential = re.search(r"(?<![\w])(ff|latch|statetable)\s*\(", body) is not None
            for pin in list(PIN.finditer(body)) + list(BUS.finditer(body)):
                pin_end = group_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                # Only the pin's own attributes, ahead of its first subgroup
                own = re.split(r"\w+\s*\([^)]*\)\s*\{", pin_body, maxsplit=1)[0]
                direction = DIRECTION.search(own)
                function = FUNCTION.search(own)
                if direction and direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = parse_function(function.group(1)) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
            cells[name] = cell
    return cells


# ============================================================================
# Boolean expressions
# ============================================================================

# An expression is a tuple: ("var", name), ("const", 0 or 1), ("not", e),
# ("and", e, ..), ("or", e, ..), ("xor", e, ..).


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = alternatives()
            take()
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and token not in ("+", "|", "^", ")"):
                terms.append(primary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    return alternatives()


def substitute(expression, values):
    """The expression with each variable replaced from values (pin to expression)."""
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return expression
    return (kind, *(substitute(part, values) for part in expression[1:]))


def evaluate(expression, values, mask):
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return mask if expression[1] else 0
    if kind == "not":
        return mask ^ evaluate(expression[1], values, mask)
    parts = [evaluate(part, values, mask) for part in expression[1:]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def to_smt(expression, names):
    kind = expression[0]
    if kind == "var":
        return names[expression[1]]
    if kind == "const":
        return "true" if expression[1] else "false"
    if kind == "not":
        return "(not " + to_smt(expression[1], names) + ")"
    return "(" + kind + " " + " ".join(to_smt(part, names) for part in expression[1:]) + ")"


# ============================================================================
# Gate netlists
# ============================================================================

IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s{}]+(?:\s*\[\d+\])?", text[1:-1]):
            parts.append(clean(part))
        return parts
    return [clean(text)]


class Netlist:
    """One flat module: ports by bit, instances with their pin nets."""

    def __init__(self, path, top):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule", text, re.S)
        if not found:
            raise ValueError(f"{path}: no module {top}")
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        body = found.group(1)
        statements = re.split(r";(?=\s)", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declared:
                kind = declared.group(1)
                names = [clean(name) for name in re.findall(r"\\\S+\s|[^,\s]+", declared.group(5) + " ")]
                bits = []
                for name in names:
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        step = -1 if high >= low else 1
                        bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits.append(name)
                if kind == "input":
                    self.inputs += bits
                elif kind == "output":
                    self.outputs += bits
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                targets = split_concatenation(target)
                sources = split_concatenation(source)
                for target_bit, source_bit in zip(targets, sources):
                    self.aliases[target_bit] = source_bit
                continue
            header = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not header:
                raise ValueError(f"{path}: unparsed statement: {statement[:100]}")
            master, name, pins_text = header.groups()
            pins = {}
            for pin, expression in re.findall(r"\.\s*(\\\S+\s|[\w\[\]]+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)\s*(?=,|$)",
                                              pins_text, re.S):
                if not expression.strip():
                    continue
                bits = split_concatenation(expression)
                pin = clean(pin)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[clean(name)] = (master, pins)

    def masters(self):
        return {master for master, _ in self.instances.values()}


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1, "1'bx": 0, "1'bz": 0}


class Model:
    """Nets of a netlist as functions of the shared boundary: input ports
    (p:), register states (r:), outputs of macros and other cells without a
    function (b:), and nets that nothing drives (u:)."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = dict(constants)
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        for port in netlist.inputs:
            self.drivers[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and pin in cell.outputs:
                    self.drivers[net] = ("cell", name, pin)
                elif cell and re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                    self.drivers[net] = ("box", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell and cell.sequential and "D" in cell.inputs:
                self.registers[name] = pins
        self.signatures = {}

    # Expression of a net one level down: its driver's function over its
    # input nets, or a boundary variable
    def node(self, net):
        if net in CONSTANTS:
            return ("const", CONSTANTS[net]), []
        if net in self.netlist.aliases:
            return ("var", "n0"), [self.netlist.aliases[net]]
        driver = self.drivers.get(net)
        if driver is None:
            return ("var", "u:" + net), None
        if driver[0] == "port":
            if net in self.constants:
                return ("const", self.constants[net]), []
            return ("var", "p:" + net), None
        if driver[0] == "box":
            return ("var", f"b:{driver[1]}/{driver[2]}"), None
        _, name, pin = driver
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        function = cell.outputs[pin]
        if cell.sequential or function is None:
            state = ("var", "r:" + name)
            if function == ("var", "IQN"):
                return ("not", state), None
            if function == ("var", "IQ"):
                return state, None
            return ("var", f"b:{name}/{pin}"), None
        inputs = sorted({leaf for leaf in variables(function)})
        nets = [pins.get(input_pin, "1'b0") for input_pin in inputs]
        renamed = substitute(function, {input_pin: ("var", f"n{index}") for index, input_pin in enumerate(inputs)})
        return renamed, nets

    # Bit-parallel values of nets, each an integer of width bits, kept in
    # the given dictionary (the model's own by default)
    def simulate(self, nets, stimulus, mask, values=None):
        if values is None:
            values = self.signatures
        stack = [net for net in nets if net not in values]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            expression, inputs = self.node(net)
            if inputs is None:
                values[net] = evaluate(expression, {expression_var(expression): stimulus(expression_var(expression))}, mask) \
                    if expression[0] != "const" else (mask if expression[1] else 0)
                stack.pop()
                continue
            missing = [item for item in inputs if item not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 4 * len(self.drivers) + 1000:
                    raise ValueError(f"combinational loop through {net}")
                continue
            values[net] = evaluate(expression, {f"n{index}": values[item] for index, item in enumerate(inputs)}, mask)
            stack.pop()
        return values

    # Boundary variables that a net depends on
    def support(self, net, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            expression, inputs = self.node(current)
            if inputs is None:
                cache[current] = frozenset(variables(expression))
                stack.pop()
                continue
            missing = [item for item in inputs if item not in cache]
            if missing:
                stack.extend(missing)
                continue
            result = set()
            for item in inputs:
                result |= cache[item]
            cache[current] = frozenset(result)
            stack.pop()
        return cache[net]


def variables(expression):
    if expression[0] == "var":
        return {expression[1]}
    if expression[0] == "const":
        return set()
    result = set()
    for part in expression[1:]:
        result |= variables(part)
    return result


def expression_var(expression):
    while expression[0] == "not":
        expression = expression[1]
    return expression[1]


# ============================================================================
# Proofs
# ============================================================================


class Formula:
    """SMT-LIB text of nets of several models over shared boundary variables."""

    def __init__(self):
        self.lines = ["(set-logic QF_UF)"]
        self.variables = {}
        self.names = {}

    def variable(self, name):
        if name not in self.variables:
            symbol = f"v{len(self.variables)}"
            self.variables[name] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.variables[name]

    # Symbol of a net of a model, with its cone defined first
    def net(self, model, prefix, net):
        key = (prefix, net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (prefix, current) in self.names:
                stack.pop()
                continue
            expression, inputs = model.node(current)
            if inputs is None:
                names = {name: self.variable(name) for name in sorted(variables(expression))}
                text = to_smt(expression, names)
            else:
                missing = [item for item in inputs if (prefix, item) not in self.names]
                if missing:
                    stack.extend(missing)
                    continue
                names = {f"n{index}": self.names[(prefix, item)] for index, item in enumerate(inputs)}
                text = to_smt(expression, names)
            symbol = f"{prefix}{len(self.names)}"
            self.lines.append(f"(define-fun {symbol} () Bool {text})")
            self.names[(prefix, current)] = symbol
            stack.pop()
        return self.names[key]


class Solver:
    """A z3 session fed SMT-LIB text; each query is pushed and popped."""

    def __init__(self, formula):
        import subprocess
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.formula = formula
        self.sent = 0
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def flush(self):
        lines = self.formula.lines[self.sent:]
        if lines:
            self.send("\n".join(lines))
        self.sent = len(self.formula.lines)

    def answer(self):
        line = self.process.stdout.readline().strip()
        if line not in ("sat", "unsat", "unknown"):
            raise RuntimeError(f"solver: unexpected answer {line!r}")
        return line

    # A model of the assertion over the given boundary variables, or None
    def model(self, assertion, names):
        self.flush()
        self.send(f"(push 1)(assert {assertion})(check-sat)")
        verdict = self.answer()
        if verdict == "unknown":
            self.send("(pop 1)")
            raise RuntimeError("solver: undecided query")
        values = None
        if verdict == "sat":
            values = {}
            symbols = [self.formula.variables[name] for name in names if name in self.formula.variables]
            if symbols:
                self.send("(get-value (" + " ".join(symbols) + "))")
                text = ""
                while text.count("(") == 0 or text.count("(") != text.count(")"):
                    text += self.process.stdout.readline()
                found = dict(re.findall(r"\((v\d+)\s+(true|false)\)", text))
                for name in names:
                    symbol = self.formula.variables.get(name)
                    if symbol in found:
                        values[name] = 1 if found[symbol] == "true" else 0
        self.send("(pop 1)")
        return values

    def close(self):
        self.process.stdin.close()
        self.process.wait()
