"""Flat gate netlists, cell functions and random-pattern signatures."""
import hashlib
import re

WORDS = 4
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = {"inputs": [], "outputs": {}, "seq": bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                chunk = chunk[:re.search(r'\bpin\s*\(|\bbus\s*\(|\Z', chunk).start()]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                macros[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        # a bit of an escaped bus, as the layout tool writes it
        name = re.sub(r"\s+(\[\d+\])$", r"\1", name[1:].strip())
    return name


class Netlist:
    """A flat netlist as the layout tool writes it: cells with named pins."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs, self.outputs = [], []
        self.cells = {}
        self.assigns = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in ("input", "output", "inout"):
                self._ports(first, statement)
            elif first in ("wire", "reg", "supply0", "supply1"):
                continue
            elif first == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((clean(left), clean(right.rstrip(";"))))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
                master, name, pins = match.groups()
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)", pins):
                    net = clean(pin.group(2))
                    if net:
                        connections[pin.group(1)] = net
                self.cells[clean(name)] = (master, connections)

    @classmethod
    def empty(cls):
        netlist = cls.__new__(cls)
        netlist.inputs, netlist.outputs, netlist.cells, netlist.assigns = [], [], {}, []
        return netlist

    def _ports(self, kind, statement):
        match = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        high, low, names = match.groups()
        target = self.inputs if kind == "input" else self.outputs
        for name in names.split(","):
            name = clean(name)
            if high is None:
                target.append(name)
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    target.append(f"{name}[{bit}]")


def pattern(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            take()
            result = f"({inner})"
        elif token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def differ():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = differ()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {differ()})"
        return result

    text = either()
    names = sorted(set(t for t in tokens if re.match(r"[A-Za-z_]", t)))
    return names, compile(text, expression, "eval")


class Signatures:
    """Values of every net on random patterns; sources are keyed so that two
    netlists with the same registers, ports and macros draw the same patterns."""

    def __init__(self, netlist, library, macros, extra=()):
        self.netlist = netlist
        self.width = WIDTH + len(extra)
        self.mask = (1 << self.width) - 1
        self.library = library
        self.macros = macros
        self.driver = {}
        self.value = {}
        self.sources = {}
        functions = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                directions = macros.get(master)
                if directions is None:
                    raise SystemExit(f"no function or LEF for {master} ({name})")
                for pin, net in pins.items():
                    if directions.get(pin) == "output":
                        self.sources[net] = f"{name}/{pin}"
                continue
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if cell["seq"] or function is None or function in ("IQ", "IQN") or "int_" in function:
                    self.sources[net] = f"{name}/{pin}"
                else:
                    if function not in functions:
                        functions[function] = compile_function(function)
                    self.driver[net] = (name, functions[function], pins, function)
        for port in netlist.inputs:
            self.sources[port] = f"port:{port}"
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for net, key in self.sources.items():
            value = pattern(key)
            for index, assignment in enumerate(extra):
                if assignment.get(key):
                    value |= 1 << (WIDTH + index)
            self.value[net] = value

    def get(self, net):
        while net in self.alias:
            net = self.alias[net]
        if net in self.value:
            return self.value[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top not in self.driver:
                # undriven: reads 0, as the sign-off checks take it
                self.value[top] = 0
                stack.pop()
                continue
            name, (names, code), pins, _ = self.driver[top]
            missing = [pins[p] for p in names if pins.get(p) is not None and self._resolve(pins[p]) not in self.value
                       and not self._constant(pins[p])]
            if missing:
                stack.extend(self._resolve(m) for m in missing)
                continue
            scope = {"MASK": self.mask}
            for p in names:
                scope[p] = self.get(pins[p]) if p in pins else 0
            self.value[top] = eval(code, scope) & self.mask
            stack.pop()
        return self.value[net]

    def _resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    @staticmethod
    def _constant(net):
        return net in ("1'b0", "1'h0", "1'b1", "1'h1")

    def all_nets(self):
        # sorted, so that lists built from it keep one order from run to run
        nets = sorted(set(self.driver) | set(self.sources))
        for net in nets:
            self.get(net)
        return nets


def smt_function(expression, operands):
    """The cell function as an SMT-LIB Boolean term over the given operand terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            result = either()
            take()
        elif token == "!":
            result = f"(not {primary()})"
        elif token == "0":
            result = "false"
        elif token == "1":
            result = "true"
        else:
            result = operands[token]
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"(and {result} {primary()})"
        return result

    def differ():
        result = both()
        while peek() == "^":
            take()
            result = f"(xor {result} {both()})"
        return result

    def either():
        result = differ()
        while peek() in ("+", "|"):
            take()
            result = f"(or {result} {differ()})"
        return result

    return either()


class Smt:
    """Cones of one or two netlists as SMT-LIB terms over shared sources."""

    def __init__(self):
        self.lines = ["(set-option :produce-models true)"]
        self.keys = {}
        self.defined = set()

    def source(self, key):
        if key not in self.keys:
            self.keys[key] = f"s{len(self.keys)}"
            self.lines.append(f"(declare-const {self.keys[key]} Bool)")
        return self.keys[key]

    def term(self, signatures, prefix, net):
        """Defines the cone of net and returns its term."""
        net = signatures._resolve(net)
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        stack = [net]
        while stack:
            top = stack[-1]
            name = f"|{prefix}:{top}|"
            if name in self.defined:
                stack.pop()
                continue
            if top in signatures.sources:
                self.lines.append(f"(define-fun {name} () Bool {self.source(signatures.sources[top])})")
                self.defined.add(name)
                stack.pop()
                continue
            if top not in signatures.driver:
                self.lines.append(f"(define-fun {name} () Bool false)")
                self.defined.add(name)
                stack.pop()
                continue
            _, (names, _), pins, function = signatures.driver[top]
            inputs = {p: signatures._resolve(pins[p]) for p in names if p in pins}
            missing = [n for n in inputs.values() if f"|{prefix}:{n}|" not in self.defined and not signatures._constant(n)]
            if missing:
                stack.extend(missing)
                continue
            operands = {}
            for p in names:
                n = inputs.get(p)
                if n is None or n in ("1'b0", "1'h0"):
                    operands[p] = "false"
                elif n in ("1'b1", "1'h1"):
                    operands[p] = "true"
                else:
                    operands[p] = f"|{prefix}:{n}|"
            self.lines.append(f"(define-fun {name} () Bool {smt_function(function, operands)})")
            self.defined.add(name)
            stack.pop()
        return f"|{prefix}:{net}|"

    def solve(self, queries, solver="z3"):
        """Each query is a term that must be false for a proof; returns
        None (proved) or a model, a dict of source key to 0 or 1."""
        import subprocess
        script = list(self.lines)
        for query in queries:
            script += ["(push 1)", f"(assert {query})", "(check-sat)", "(get-model)", "(pop 1)"]
        run = subprocess.run([solver, "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True, text=True)
        errors = [line for line in run.stdout.splitlines() if line.startswith("(error") and "model is not available" not in line]
        if errors or run.returncode not in (0, 1):
            raise SystemExit(f"solver: {errors[:1] or run.stderr[-400:]}")
        names = {v: k for k, v in self.keys.items()}
        results = []
        blocks = re.split(r"^(sat|unsat|unknown)\s*$", run.stdout, flags=re.M)
        answers = [(blocks[i], blocks[i + 1]) for i in range(1, len(blocks) - 1, 2)]
        if len(answers) != len(queries):
            raise SystemExit(f"solver: {len(answers)} answers to {len(queries)} queries: {run.stderr[-400:]}")
        for verdict, text in answers:
            if verdict == "unsat":
                results.append(None)
            elif verdict == "sat":
                model = {}
                for m in re.finditer(r"\(define-fun (s\d+) \(\) Bool\s+(true|false)\)", text):
                    model[names[m.group(1)]] = 1 if m.group(2) == "true" else 0
                results.append(model)
            else:
                raise SystemExit("solver: a query was left undecided")
        return results
