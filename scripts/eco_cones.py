#!/usr/bin/env python3
import argparse
import ast
import hashlib
import json
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict

STATE = re.compile(r"^(sg13g2_(s?dfr|dl[hl]|s?lgcp)|RM_)")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CLOCK_PINS = {"CLK", "A_CLK"}
SCAN_FLOP = "sg13g2_sdfrbpq_1"
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# Pins of these families may be exchanged within a group of the same letter
SYMMETRIC = re.compile(r"^(n?and|n?or|xn?or)\d+b?$")
AND_OR = re.compile(r"^[ao]\d+o?i?$")


class EcoError(Exception):
    pass


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def family(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


# CELL FUNCTIONS
# Liberty writes ! * + ^, which map onto Python's operators for simulation
# on integers that hold one pattern in each bit, and onto SMT-LIB for proofs.
def read_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = ast.parse(text, mode="eval").body
    return functions


def simulate(tree, values):
    if isinstance(tree, ast.Name):
        return values[tree.id]
    if isinstance(tree, ast.Constant):
        return MASK if tree.value else 0
    if isinstance(tree, ast.UnaryOp):
        return ~simulate(tree.operand, values) & MASK
    left = simulate(tree.left, values)
    right = simulate(tree.right, values)
    if isinstance(tree.op, ast.BitAnd):
        return left & right
    if isinstance(tree.op, ast.BitOr):
        return left | right
    return left ^ right


def smt(tree, names):
    if isinstance(tree, ast.Name):
        return names[tree.id]
    if isinstance(tree, ast.Constant):
        return "true" if tree.value else "false"
    if isinstance(tree, ast.UnaryOp):
        return f"(not {smt(tree.operand, names)})"
    operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(tree.op)]
    return f"({operator} {smt(tree.left, names)} {smt(tree.right, names)})"


def random_pattern(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < PATTERNS - 64:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "big")).digest(), "big")
        counter += 1
    return value & MASK


# SIGNATURES
# A net's signature is its driving cell's function applied to the signatures
# of its inputs, with registers, ports and constants as leaves. Two nets with
# one signature compute the same function of the same registers.
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def gate(self, cell_type, output, inputs):
        kind = family(cell_type).removeprefix("sg13g2_")
        if SYMMETRIC.match(kind) or AND_OR.match(kind):
            groups = defaultdict(list)
            for pin, value in inputs.items():
                key = "_N" if pin.endswith("_N") else pin[0] if AND_OR.match(kind) else "*"
                groups[key].append(value)
            if AND_OR.match(kind):
                canonical = tuple(sorted((len(values), tuple(sorted(values))) for values in groups.values()))
            else:
                canonical = tuple((key, tuple(sorted(values))) for key, values in sorted(groups.items()))
        else:
            canonical = tuple(sorted(inputs.items()))
        return self.intern((family(cell_type), output, canonical))


# NETLIST
class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        if top not in data["modules"]:
            raise EcoError(f"{path}: no module {top}")
        module = data["modules"][top]
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_bits = {}
        self.names = defaultdict(list)

        widths = {}
        for name, net in module["netnames"].items():
            widths[name] = (net.get("offset", 0), net.get("upto", 0))
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                self.names[bit].append(self.bit_name(name, index, len(bits), widths[name]))

        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                bit_name = self.bit_name(name, index, len(bits), widths.get(name, (0, 0)))
                self.port_bits[bit_name] = (port["direction"], bit)
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.driver[bit] = ("port", bit_name)

        for name, cell in module["cells"].items():
            pins = {}
            outputs = set()
            for port, bits in cell["connections"].items():
                output = cell.get("port_directions", {}).get(port) == "output"
                for index, bit in enumerate(bits):
                    pin = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[pin] = bit
                    if output:
                        outputs.add(pin)
                        if not isinstance(bit, str):
                            self.driver[bit] = ("cell", name, pin)
                    elif not isinstance(bit, str):
                        self.loads[bit].append((name, pin))
            self.cells[name] = (cell["type"], pins, outputs)

        ports = set(self.port_bits)
        self.register_name = {}
        for name, (cell_type, _, _) in self.cells.items():
            if STATE.match(cell_type):
                # Flops named like a port got the _reg suffix at the scan swap
                suffix = "_reg" if FLOP.match(cell_type) and name in ports else ""
                self.register_name[name] = escape(name + suffix)
        self.signature = {}
        self.values = {}
        self.cofactor_values = {}
        self.cleared = set()

    @staticmethod
    def bit_name(name, index, width, shape):
        if width == 1 and shape == (0, 0):
            return name
        offset, upto = shape
        return f"{name}[{offset + (width - 1 - index if upto else index)}]"

    def is_state(self, name):
        return name in self.register_name

    def through_buffers(self, bit):
        while True:
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "cell":
                return bit
            cell_type, pins, _ = self.cells[driver[1]]
            if not BUFFER.match(cell_type):
                return bit
            bit = pins["A"]

    def leaf_key(self, bit):
        if isinstance(bit, str):
            return ("const", 1 if bit == "1" else 0)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", self.path, bit)
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        cell_type = self.cells[name][0]
        if cell_type in TIES:
            return ("const", TIES[cell_type])
        if self.is_state(name):
            return ("register", self.register_name[name], pin)
        return None

    def sign(self, bit, signatures):
        stack = [bit]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                self.signature[current] = signatures.intern(leaf)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            cell_type, pins, outputs = self.cells[name]
            inputs = {p: b for p, b in pins.items() if p not in outputs}
            missing = [b for b in inputs.values() if b not in self.signature]
            if missing:
                if current in active:
                    raise EcoError(f"{self.path}: combinational loop through {name}")
                active.add(current)
                stack.extend(missing)
                continue
            active.discard(current)
            if BUFFER.match(cell_type):
                self.signature[current] = self.signature[inputs["A"]]
            else:
                values = {p: self.signature[b] for p, b in inputs.items()}
                self.signature[current] = signatures.gate(cell_type, pin, values)
            stack.pop()
        return self.signature[bit]

    # Leaves get patterns from their names, and an inverted register output
    # the inverse of the true one, so both netlists see the same inputs.
    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] else 0
        if leaf[0] == "register" and leaf[2] == "Q_N":
            return ~random_pattern(("register", leaf[1], "Q")) & MASK
        return random_pattern(leaf)

    # With cofactor set, the registers in self.cleared read 0, as in the base
    # revision where they do not exist.
    def value(self, bit, functions, cofactor=False):
        values = self.cofactor_values if cofactor else self.values
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                if cofactor and leaf[0] == "register" and leaf[1] in self.cleared:
                    values[current] = MASK if leaf[2] == "Q_N" else 0
                else:
                    values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            cell_type, pins, outputs = self.cells[name]
            inputs = {p: b for p, b in pins.items() if p not in outputs}
            missing = [b for b in inputs.values() if b not in values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((cell_type, pin))
            if function is None:
                raise EcoError(f"no Liberty function for {cell_type} {pin}")
            values[current] = simulate(function, {p: values[b] for p, b in inputs.items()})
            stack.pop()
        return values[bit]

    def cone(self, bit):
        cells = set()
        nets = []
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            if self.leaf_key(current) is not None:
                continue
            _, name, _ = self.driver[current]
            _, pins, outputs = self.cells[name]
            cells.add(name)
            stack.extend(b for p, b in pins.items() if p not in outputs)
        return cells, nets

    def support(self, bit):
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf_key(current)
            if leaf is not None:
                if leaf[0] != "const":
                    found.add(leaf)
                continue
            _, name, _ = self.driver[current]
            _, pins, outputs = self.cells[name]
            stack.extend(b for p, b in pins.items() if p not in outputs)
        return found


# PROOF
# z3 decides whether an ECO net and a base net with equal simulation
# patterns are the same function. Leaves are shared by name.
class Prover:
    def __init__(self, eco, base, functions):
        self.eco = eco
        self.base = base
        self.functions = functions
        self.z3 = shutil.which("z3")
        self.proofs = 0
        self.refuted = 0

    def define(self, netlist, prefix, bit, lines, leaves, done):
        stack = [bit]
        while stack:
            current = stack[-1]
            name = f"{prefix}{current}"
            if name in done:
                stack.pop()
                continue
            leaf = netlist.leaf_key(current)
            if leaf is not None:
                if leaf[0] == "const":
                    lines.append(f"(define-fun {name} () Bool {'true' if leaf[1] else 'false'})")
                else:
                    inverted = leaf[0] == "register" and leaf[2] == "Q_N"
                    key = ("register", leaf[1], "Q") if inverted else leaf
                    variable = leaves.setdefault(key, f"v{len(leaves)}")
                    lines.append(f"(define-fun {name} () Bool {f'(not {variable})' if inverted else variable})")
                done.add(name)
                stack.pop()
                continue
            _, cell, pin = netlist.driver[current]
            cell_type, pins, outputs = netlist.cells[cell]
            inputs = {p: b for p, b in pins.items() if p not in outputs}
            missing = [b for b in inputs.values() if f"{prefix}{b}" not in done]
            if missing:
                stack.extend(missing)
                continue
            body = smt(self.functions[(cell_type, pin)], {p: f"{prefix}{b}" for p, b in inputs.items()})
            lines.append(f"(define-fun {name} () Bool {body})")
            done.add(name)
            stack.pop()

    def equal(self, eco_bit, base_bit, form=None, term_bit=None):
        if self.z3 is None:
            return False
        lines = []
        leaves = {}
        done = set()
        self.define(self.eco, "e", eco_bit, lines, leaves, done)
        self.define(self.base, "b", base_bit, lines, leaves, done)
        right = f"b{base_bit}"
        if form is not None:
            self.define(self.eco, "e", term_bit, lines, leaves, done)
            right = form.format(base=right, term=f"e{term_bit}")
        declarations = [f"(declare-const {variable} Bool)" for variable in leaves.values()]
        lines.append(f"(assert (not (= e{eco_bit} {right})))")
        lines.append("(check-sat)")
        result = subprocess.run([self.z3, "-in", "-T:20"], input="\n".join(declarations + lines) + "\n",
                                capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict == "unsat":
            self.proofs += 1
            return True
        self.refuted += 1
        return False


# PATCH CHECK
# Every patched pin is simulated through the patch itself, with old nets
# taken from the base netlist, and must give the ECO netlist's patterns.
def check_patch(patch, eco, functions):
    drivers = {}
    flops = {}
    for line in patch.lines:
        fields = line.split(" ")
        if fields[0] in ("cell", "flop"):
            for connection in fields[3:]:
                pin, _, spec = connection.partition("=")
                if spec.startswith("new:") and fields[0] == "flop":
                    flops[spec] = (fields[1], pin)
                elif spec.startswith("new:") and (fields[2], pin) in functions:
                    drivers[spec] = (fields[2], fields[3:], pin)
    values = {}

    def evaluate(spec):
        if spec in values:
            return values[spec]
        kind, _, value = spec.partition(":")
        if kind == "const":
            result = MASK if value == "1" else 0
        elif kind == "port":
            result = eco.leaf_value(("port", value))
        elif kind == "pin":
            instance, _, pin = value.rpartition(":")
            result = eco.leaf_value(("register", instance, pin))
        elif kind == "net":
            result = patch.base.value(patch.base_bits[value], functions)
        elif spec in flops:
            result = eco.leaf_value(("register", *flops[spec]))
        else:
            cell_type, connections, output = drivers[spec]
            inputs = {}
            for connection in connections:
                pin, _, input_spec = connection.partition("=")
                if (cell_type, pin) not in functions:
                    inputs[pin] = evaluate(input_spec)
            result = simulate(functions[(cell_type, output)], inputs)
        values[spec] = result
        return result

    checked = 0
    for line, bit in patch.checks:
        if evaluate(line.split(" ")[-1]) != eco.value(bit, functions):
            raise EcoError(f"patch check: '{line}' does not give the ECO netlist's function")
        checked += 1
    return checked


# Forms of a new term on an old net: SMT-LIB, simulation, cell and pins
TERM_FORMS = [
    ("(or {base} {term})", lambda old, term: old | term, "sg13g2_or2_1", "A", "B", "X"),
    ("(and {base} {term})", lambda old, term: old & term, "sg13g2_and2_1", "A", "B", "X"),
    ("(and {base} (not {term}))", lambda old, term: old & ~term & MASK, "sg13g2_nor2b_1", "B_N", "A", "Y"),
    ("(or {base} (not {term}))", lambda old, term: (old | ~term) & MASK, "sg13g2_nand2b_1", "A_N", "B", "Y"),
]


# DATABASE
def read_database(path):
    instances = {}
    nets = {}
    ports = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "inst":
            instances[fields[1]] = fields[2]
        elif fields[0] == "net":
            nets[fields[1]] = tuple(fields[2:])
        elif fields[0] == "port":
            ports[fields[1]] = fields[2]
    return instances, nets, ports


# PATCH
class Patch:
    def __init__(self, eco, base, signatures, database):
        self.eco = eco
        self.base = base
        self.signatures = signatures
        self.instances, self.nets, self.ports = database
        self.lines = []
        self.spec = {}
        self.new_nets = 0
        self.copied = Counter()
        self.reused = 0
        self.base_nets = {}
        self.functional = 0
        self.terms = 0
        self.base_bits = {}
        self.checks = []
        self.prover = None
        self.base_values = {}
        if base is not None:
            for bit, driver in base.driver.items():
                if driver[0] != "cell" or base.leaf_key(bit) is not None:
                    continue
                signature = base.sign(bit, signatures)
                self.base_nets.setdefault(signature, []).append(bit)

    def enable_proofs(self, functions):
        self.prover = Prover(self.eco, self.base, functions)
        self.functions = functions
        for bit, driver in self.base.driver.items():
            if driver[0] != "cell" or self.base.leaf_key(bit) is not None:
                continue
            if BUFFER.match(self.base.cells[driver[1]][0]):
                continue
            self.base_values.setdefault(self.base.value(bit, functions), []).append(bit)

    def new_net(self):
        self.new_nets += 1
        return f"new:{self.new_nets}"

    # A base net serves only if the database still has a net of that name,
    # driven through buffers by the same cell and pin as in the base netlist.
    def database_net(self, base_bit):
        driver_bit = self.base.through_buffers(base_bit)
        _, cell, pin = self.base.driver[driver_bit]
        expected = (escape(cell), pin)
        for name in self.base.names.get(base_bit, []):
            for candidate in (escape(name), name):
                if self.nets.get(candidate) == expected:
                    return candidate
        return None

    # A structural match first, then a net with the same simulated patterns
    # that z3 proves equal
    def existing_net(self, bit):
        signature = self.eco.sign(bit, self.signatures)
        for base_bit in self.base_nets.get(signature, []):
            name = self.database_net(base_bit)
            if name is not None:
                self.base_bits[name] = base_bit
                return name
        if self.prover is None:
            return None
        value = self.eco.value(bit, self.functions)
        if value in (0, MASK):
            return None
        for base_bit in self.base_values.get(value, [])[:4]:
            name = self.database_net(base_bit)
            if name is not None and self.prover.equal(bit, base_bit):
                self.functional += 1
                self.base_bits[name] = base_bit
                return name
        return None

    # TERM ON AN OLD NET
    # A net that reads new registers is often an old function with a new
    # term ORed or ANDed in, the old function being what it computes while
    # the new registers hold 0. One gate on the old net then replaces the copy
    # of a cone that synthesis merged the term into.
    def tainted(self, bit):
        cells, nets = self.eco.cone(bit)
        return any(self.eco.leaf_key(net) is not None and self.eco.leaf_key(net)[0] == "register"
                   and self.eco.leaf_key(net)[1] in self.eco.cleared for net in nets)

    def decompose(self, bit):
        functions = self.functions
        old_value = self.eco.value(bit, functions, cofactor=True)
        if old_value in (0, MASK):
            return None
        bases = [base_bit for base_bit in self.base_values.get(old_value, [])[:4]
                 if self.database_net(base_bit) is not None]
        if not bases:
            return None
        value = self.eco.value(bit, functions)
        _, nets = self.eco.cone(bit)
        terms = sorted((len(self.eco.cone(net)[0]), net) for net in nets[1:] if self.tainted(net))
        for _, term in terms[:200]:
            term_value = self.eco.value(term, functions)
            for base_bit in bases:
                base_value = self.base.value(base_bit, functions)
                for form, test, cell_type, base_pin, term_pin, output in TERM_FORMS:
                    if test(base_value, term_value) != value:
                        continue
                    if self.prover.equal(bit, base_bit, form, term):
                        return cell_type, base_pin, term_pin, output, base_bit, term
        return None

    def resolve(self, bit):
        if bit in self.spec:
            return self.spec[bit]
        leaf = self.eco.leaf_key(bit)
        if leaf is not None:
            kind = leaf[0]
            if kind == "const":
                spec = f"const:{leaf[1]}"
            elif kind == "port":
                if leaf[1] not in self.ports:
                    raise EcoError(f"port {leaf[1]} is not in the database")
                spec = f"port:{leaf[1]}"
            elif kind == "register":
                if leaf[1] not in self.instances:
                    raise EcoError(f"{leaf[1]} is neither in the database nor a new register")
                spec = f"pin:{leaf[1]}:{leaf[2]}"
            else:
                raise EcoError(f"net {self.eco.names.get(bit, [bit])[0]} has no driver in the ECO netlist")
            self.spec[bit] = spec
            return spec

        _, name, pin = self.eco.driver[bit]
        cell_type, pins, outputs = self.eco.cells[name]
        if BUFFER.match(cell_type):
            spec = self.resolve(pins["A"])
            self.spec[bit] = spec
            return spec
        if self.base is not None:
            existing = self.existing_net(bit)
            if existing is not None:
                self.reused += 1
                self.spec[bit] = f"net:{existing}"
                return self.spec[bit]

        if self.prover is not None and self.tainted(bit):
            found = self.decompose(bit)
            if found is not None:
                cell_type, base_pin, term_pin, output, base_bit, term = found
                self.spec[bit] = self.new_net()
                self.terms += 1
                name = f"eco_term_{self.terms}"
                old_net = self.database_net(base_bit)
                self.base_bits[old_net] = base_bit
                connections = [f"{base_pin}=net:{old_net}", f"{term_pin}={self.resolve(term)}", f"{output}={self.spec[bit]}"]
                self.lines.append(f"cell {name} {cell_type} {' '.join(connections)}")
                self.copied[cell_type] += 1
                return self.spec[bit]

        for output in outputs:
            self.spec[pins[output]] = self.new_net()
        connections = []
        for input_pin, input_bit in sorted(pins.items()):
            if input_pin not in outputs:
                connections.append(f"{input_pin}={self.resolve(input_bit)}")
        for output in sorted(outputs):
            connections.append(f"{output}={self.spec[pins[output]]}")
        self.lines.append(f"cell eco_{name.strip('_')} {cell_type} {' '.join(connections)}")
        self.copied[cell_type] += 1
        return self.spec[bit]


def clock_source(netlist, bit):
    bit = netlist.through_buffers(bit)
    driver = netlist.driver.get(bit)
    if driver is None:
        return None
    if driver[0] == "port":
        return f"port:{driver[1]}"
    _, name, pin = driver
    if CLOCK_GATE.match(netlist.cells[name][0]):
        return f"pin:{netlist.register_name[name]}:{pin}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Cones of new and changed registers for the layout ECO.")
    parser.add_argument("--eco", required=True, help="ECO netlist as Yosys JSON")
    parser.add_argument("--base", help="base netlist as Yosys JSON, for the structural comparison")
    parser.add_argument("--database", required=True, help="instances, ports and net drivers of the base database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", help="Liberty file with the cells' functions, for matching by function")
    parser.add_argument("--top", default="fmtrig")
    parser.add_argument("--patch-restructured", action="store_true",
                        help="also patch registers whose cone differs in structure but not in support")
    arguments = parser.parse_args()
    # Copied cones are resolved depth first, one call for each gate level
    sys.setrecursionlimit(20000)
    try:
        report = build(arguments)
    except EcoError as error:
        print(f"eco_cones: ERROR {error}")
        return 1
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def build(arguments):
    signatures = Signatures()
    eco = Netlist(arguments.eco, arguments.top)
    base = Netlist(arguments.base, arguments.top) if arguments.base else None
    database = read_database(arguments.database)
    instances = database[0]
    patch = Patch(eco, base, signatures, database)
    if base is not None and arguments.liberty:
        patch.enable_proofs(read_functions(arguments.liberty))

    # NEW AND EXISTING REGISTERS
    new = sorted(name for name in eco.register_name if eco.register_name[name] not in instances)
    for name in new:
        cell_type = eco.cells[name][0]
        if not FLOP.match(cell_type):
            raise EcoError(f"new {cell_type} {name}: only new flops are supported")
    eco.cleared = {eco.register_name[name] for name in new}
    new_leaves = {signatures.intern(("register", eco.register_name[name], pin))
                  for name in new for pin in eco.cells[name][2]}
    existing = sorted(name for name in eco.register_name if name not in new)
    eco_registers = set(eco.register_name.values())
    missing = sorted(name for name, master in instances.items()
                     if name not in eco_registers and STATE.match(master))

    # Registers of the base netlist by database name
    base_cells = {}
    if base is not None:
        base_cells = {base.register_name[name]: name for name in base.register_name}

    # CHANGED PINS
    # A pin of an existing register changes when its cone reaches a new
    # register, or when its structure and its support both differ from the
    # base netlist's and z3 cannot prove the two functions equal. A differing
    # structure over the same support is most likely a remap by ABC and is
    # left to the equivalence check.
    changed = []
    restructured = []
    same_function = []
    reaches = {}
    for name in existing:
        cell_type, pins, outputs = eco.cells[name]
        database_name = eco.register_name[name]
        base_name = base_cells.get(database_name)
        for pin, bit in sorted(pins.items()):
            if pin in outputs:
                continue
            if pin in CLOCK_PINS:
                if base_name is not None:
                    before = clock_source(base, base.cells[base_name][1][pin])
                    after = clock_source(eco, bit)
                    if before != after:
                        raise EcoError(f"{database_name}/{pin} changes clock ({before} to {after})")
                continue
            support = eco.support(bit)
            leaves = {signatures.intern(leaf) for leaf in support}
            reason = None
            if leaves & new_leaves:
                reason = "reaches a new register"
            elif base_name is not None:
                base_bit = base.cells[base_name][1].get(pin)
                if base_bit is None:
                    reason = "pin not connected in the base"
                elif eco.sign(bit, signatures) != base.sign(base_bit, signatures):
                    if support != base.support(base_bit):
                        # ABC may keep a redundant input in one synthesis and
                        # drop it in the other, so the function decides.
                        if patch.prover is not None and patch.prover.equal(bit, base_bit):
                            same_function.append(f"{database_name}/{pin}")
                        else:
                            reason = "support differs from the base"
                    elif arguments.patch_restructured:
                        reason = "structure differs from the base"
                    else:
                        restructured.append(f"{database_name}/{pin}")
            if reason:
                changed.append((database_name, pin, bit, reason))
                reaches[f"{database_name}/{pin}"] = reason

    # Output ports must still come straight from registers or old logic
    if base is not None:
        for port, (direction, bit) in sorted(eco.port_bits.items()):
            if direction != "output" or port not in base.port_bits:
                continue
            base_bit = base.port_bits[port][1]
            if eco.sign(bit, signatures) != base.sign(base_bit, signatures):
                raise EcoError(f"output port {port} changes through logic, which the ECO does not patch")

    # NEW FLOPS
    # Their outputs are named first, since their cones may read each other.
    for name in new:
        _, pins, outputs = eco.cells[name]
        for output in sorted(outputs):
            if eco.loads.get(pins[output]):
                patch.spec[pins[output]] = patch.new_net()

    for name in new:
        cell_type, pins, outputs = eco.cells[name]
        connections = []
        clock = clock_source(eco, pins["CLK"])
        if clock is None:
            raise EcoError(f"{name}: clock is neither a clock port nor a clock gate")
        if clock.startswith("pin:") and clock.split(":")[1] not in instances:
            raise EcoError(f"{name}: its clock gate is not in the database")
        connections.append(f"CLK={clock}")

        # The reset joins the tree of an unchanged register on the same reset net
        reset_bit = pins["RESET_B"]
        reset = None
        if eco.leaf_key(reset_bit) is None or eco.leaf_key(reset_bit)[0] != "const":
            for load, load_pin in eco.loads.get(reset_bit, []):
                if load_pin == "RESET_B" and load in existing \
                        and f"{eco.register_name[load]}/RESET_B" not in reaches:
                    reset = f"like:{eco.register_name[load]}"
                    break
        connections.append(f"RESET_B={reset or patch.resolve(reset_bit)}")
        for output in sorted(outputs):
            if pins[output] in patch.spec:
                connections.append(f"{output}={patch.spec[pins[output]]}")
        patch.lines.append(f"flop {eco.register_name[name]} {SCAN_FLOP} {' '.join(connections)}")

    for name in new:
        _, pins, _ = eco.cells[name]
        patch.lines.append(f"connect {eco.register_name[name]} D {patch.resolve(pins['D'])}")
        patch.checks.append((patch.lines[-1], pins["D"]))
    for database_name, pin, bit, _ in changed:
        patch.lines.append(f"endpoint {database_name} {pin} {patch.resolve(bit)}")
        patch.checks.append((patch.lines[-1], bit))
    checked = check_patch(patch, eco, patch.functions) if patch.prover is not None else None

    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")

    # REPORT
    domains = Counter(clock_source(eco, eco.cells[name][1]["CLK"]) for name in new)
    report = ["eco_cones: ECO netlist " + arguments.eco,
              f"new registers: {len(new)} ({', '.join(f'{count} on {clock}' for clock, count in sorted(domains.items()))})"]
    report += [f"  {eco.register_name[name]}" for name in new]
    report.append(f"changed register pins: {len(changed)}")
    report += [f"  {name}/{pin}  {reason}" for name, pin, _, reason in changed]
    report.append(f"pins remapped by synthesis over the same support, not patched: {len(restructured)}")
    report.append(f"pins over a different support proved the same function, not patched: {len(same_function)}")
    for name in same_function:
        report.append(f"  {name}")
    report.append(f"database registers missing from the ECO netlist: {len(missing)}")
    report += [f"  {name}" for name in missing[:40]]
    report.append(f"logic cells copied: {sum(patch.copied.values())}")
    report += [f"  {count:4d} {cell_type}" for cell_type, count in sorted(patch.copied.items())]
    report.append(f"nets reused from the base: {patch.reused}, {patch.functional} of them by function")
    report.append(f"new terms put on old nets: {patch.terms}")
    if checked is None:
        report.append("note: patch not simulated, since no base netlist or Liberty file was given")
    else:
        report.append(f"patch simulated with {PATTERNS} patterns at {checked} pins: matches the ECO netlist")
    if patch.prover is not None:
        if patch.prover.z3 is None:
            report.append("note: no z3 found, so nets were matched by structure only")
        report.append(f"z3: {patch.prover.proofs} nets proved equal, {patch.prover.refuted} candidates refuted")
    return report


if __name__ == "__main__":
    sys.exit(main())
