#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    PDK / "sg13g2_sram" / "verilog" / (os.environ.get("SRAM_CELL", "RM_IHPSG13_1P_512x32_c2_bm_bist") + ".v"),
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CLOCK_GATE_MODEL = Path("tests/xcheck/sg13g2_slgcp_1.v")
HARNESS = Path("tests/scan/scan_shift_tb.sv")
DATABASES = [Path("build/fmtrig/final.odb"), Path("build/fmtrig/3_3_detail_place.odb")]
TOP = "fmtrig"
CHAINS = 8
CLOCKS = ("clk", "ring_clk")
RUN_IN = 64                     # bits of 0011 ahead of the pseudo-random part
COMPILE_SECONDS = 600
SIMULATION_SECONDS = 900

# Single-input cells that may stand between two links of a chain:
# input pin, output pin and inversion
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_dlygate4sd\d_1$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_OUTPUTS = {"Q": 0, "Q_N": 1}

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*[\s\S]*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\].,;={}:\#])
""", re.VERBOSE)
KEYWORDS = {"wire", "reg", "logic", "signed"}


class ScanError(Exception):
    pass


# NETLIST
def statements(text):
    current = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "comment":
            continue
        if kind == "escaped":
            value = value[1:]
        if value == ";" and kind == "punct":
            yield current
            current = []
        elif value == "endmodule" and not current:
            yield [(kind, value)]
        else:
            current.append((kind, value))


def bit_name(expression):
    parts = [value for _, value in expression]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{parts[0]}[{parts[2]}]"
    return "".join(parts)


def skip_group(statement, position):
    depth = 0
    while True:
        value = statement[position][1]
        depth += value == "("
        depth -= value == ")"
        position += 1
        if value == ")" and depth == 0:
            return position


class Netlist:
    def __init__(self, path):
        self.instances = {}      # name -> (cell, {pin: net})
        self.ports = {}          # name -> (direction, width)
        self.alias = {}
        self.read(Path(path).read_text())
        if not self.instances:
            raise ScanError(f"no module {TOP} with instances in {path}")
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, text):
        inside = False
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                inside = statement[1][1] == TOP
            elif head == "endmodule":
                inside = False
            elif not inside or head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head in ("input", "output", "inout"):
                self.read_port(statement)
            elif head == "assign":
                values = [value for _, value in statement]
                equals = values.index("=")
                left = self.find(bit_name(statement[1:equals]))
                right = self.find(bit_name(statement[equals + 1:]))
                if left != right:
                    self.alias[left] = right
            else:
                self.read_instance(statement)

    def read_port(self, statement):
        values = [value for _, value in statement[1:] if value not in KEYWORDS]
        bits = None
        if values and values[0] == "[":
            ends = sorted((int(values[1]), int(values[3])))
            bits = range(ends[0], ends[1] + 1)
            values = values[5:]
        for name in values:
            if name != ",":
                self.ports[name] = (statement[0][1], bits)

    def read_instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            position = skip_group(statement, position + 1)
        name = statement[position][1]
        pins = {}
        position += 2
        while position < len(statement):
            if statement[position][1] != ".":
                position += 1
                continue
            pin = statement[position + 1][1]
            end = skip_group(statement, position + 2)
            if end - position > 4:
                pins[pin] = bit_name(statement[position + 3:end - 1])
            position = end
        self.instances[name] = (cell, pins)

    def port_bits(self):
        nets = {}
        for port, (direction, bits) in self.ports.items():
            names = [port] if bits is None else [f"{port}[{bit}]" for bit in bits]
            for name in names:
                nets.setdefault(self.find(name), []).append(name)
        return nets


def pin_directions(paths):
    directions = {}
    module = None
    for path in paths:
        for statement in statements(Path(path).read_text()):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                module = directions.setdefault(statement[1][1], {})
                direction = None
                for kind, value in statement[2:]:
                    if value in ("input", "output", "inout"):
                        direction = value
                    elif kind in ("name", "escaped") and direction and value not in KEYWORDS:
                        module[value] = direction
            elif head in ("input", "output", "inout") and module is not None:
                for kind, value in statement[1:]:
                    if kind in ("name", "escaped") and value not in KEYWORDS:
                        module[value] = head
            elif head == "endmodule":
                module = None
    return directions


# CHAIN TRACE
class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.port_of = netlist.port_bits()
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.drivers[netlist.find(net)] = name

    @staticmethod
    def pass_arc(cell):
        for pattern, input_pin, output_pin, invert in PASS_CELLS:
            if pattern.match(cell):
                return input_pin, output_pin, invert
        return None

    # Scan inputs and scan_out ports that a flop's outputs reach through buffers
    def links(self, nets):
        found = []
        pending = [(self.netlist.find(net), polarity) for net, polarity in nets]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, polarity))
            for name, pin in self.netlist.loads.get(net, []):
                cell, pins = self.netlist.instances[name]
                arc = self.pass_arc(cell)
                if pin == "SCD":
                    found.append(("flop", name, polarity))
                elif arc and pin == arc[0] and arc[1] in pins:
                    pending.append((self.netlist.find(pins[arc[1]]), polarity ^ arc[2]))
        return found

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if start not in self.port_of.get(self.netlist.find(start), []):
            raise ScanError(f"no port {start}")
        flops = []
        visited = set()
        nets = [(start, 0)]
        while True:
            found = self.links(nets)
            last = flops[-1] if flops else start
            if not found:
                raise ScanError(f"broken after {last} ({len(flops)} flops traced)")
            if len(found) > 1:
                listed = ", ".join(link[1] for link in found[:4])
                raise ScanError(f"{last} reaches {len(found)} scan inputs or outputs: {listed}")
            kind, name, polarity = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ScanError(f"reaches {name} after {len(flops)} flops")
                return flops, polarity
            if name in visited:
                raise ScanError(f"loops back to {name}")
            visited.add(name)
            flops.append(name)
            pins = self.netlist.instances[name][1]
            nets = [(pins[pin], polarity ^ invert) for pin, invert in SCAN_OUTPUTS.items() if pin in pins]

    def clock_port(self, flop):
        net = self.netlist.instances[flop][1].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            net = self.netlist.find(net)
            ports = self.port_of.get(net)
            if ports:
                return ports[0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, pins = self.netlist.instances[driver]
            arc = self.pass_arc(cell)
            if arc:
                net = pins.get(arc[0])
            elif CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            else:
                return None
        return None


# TOOLS
def run(command, log, seconds):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} ran over {seconds} s")
    log.write_text(result.stdout)
    if result.returncode != 0 or re.search(r"^\[?ERROR", result.stdout, re.M):
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        errors = [line for line in lines if "error" in line.lower()]
        shown = errors[0] if errors else lines[-1] if lines else ""
        raise ScanError(f"{command[0]} failed with exit {result.returncode} ({log}): {shown}")
    return result.stdout


def netlist_from(source, work):
    if source.suffix != ".odb":
        return source
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {source.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    run(["openroad", "-exit", "-no_init", str(script)], work / "write_netlist.log", 300)
    return netlist


def cell_models(work):
    models = work / "cells.v"
    # The clock gates have no function in the Liberty file and are modelled
    # by hand. The generated flops assign Q with nonblocking assignments, so
    # that flops behind buffers and gates in the clock path still shift.
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {models}"],
        work / "cells.log", 120)
    return models


def pattern(chain, count):
    bits = [0, 0, 1, 1] * (RUN_IN // 4)
    state = (0xACE1 + 0x1F35 * chain) & 0xFFFF or 1
    while len(bits) < count:
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("netlist", nargs="?", type=Path,
                        help="placed or routed .odb, or a Verilog netlist (default: newest of "
                             + ", ".join(str(path) for path in DATABASES) + ")")
    parser.add_argument("--length", action="append", default=[], metavar="CHAIN=FLOPS",
                        help="expect this length in simulation instead of the traced one")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan"))
    arguments = parser.parse_args()

    started = time.time()
    source = arguments.netlist or next((path for path in DATABASES if path.exists()), DATABASES[-1])
    declared = {}
    for item in arguments.length:
        chain, _, flops = item.partition("=")
        declared[int(chain)] = int(flops)

    try:
        failures = check(source, declared, arguments.work)
    except ScanError as error:
        print(f"scan_shift_sim: FAIL, {source}: {error}")
        return 1
    seconds = time.time() - started
    if failures:
        print(f"scan_shift_sim: FAIL, {'; '.join(failures)}, {source}, {seconds:.0f} s")
        return 1
    print(f"scan_shift_sim: PASS, {CHAINS} chains, {source}, {seconds:.0f} s")
    return 0


def check(source, declared, work):
    if not source.exists():
        raise ScanError("no such netlist or database")
    work.mkdir(parents=True, exist_ok=True)
    for path in [STDCELL_LIB, CLOCK_GATE_MODEL, HARNESS] + SRAM_MODELS:
        if not path.exists():
            raise ScanError(f"missing {path}")

    # NETLIST AND MODELS
    netlist_path = netlist_from(source, work)
    models = [cell_models(work), CLOCK_GATE_MODEL] + SRAM_MODELS
    directions = pin_directions(models)
    netlist = Netlist(netlist_path)
    missing = sorted({cell for cell, _ in netlist.instances.values()} - set(directions))
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    for port in ("scan_in", "scan_out"):
        bits = netlist.ports.get(port, (None, None))[1]
        if bits != range(CHAINS):
            raise ScanError(f"port {port} is not [{CHAINS - 1}:0]")

    # TRACE
    tracer = Tracer(netlist, directions)
    chains = {}
    problems = {}
    for chain in range(CHAINS):
        try:
            flops, polarity = tracer.trace(chain)
        except ScanError as error:
            problems[chain] = str(error)
            continue
        clocks = {tracer.clock_port(flop) for flop in flops}
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            names = ", ".join(sorted(str(clock) for clock in clocks))
            problems[chain] = f"flops clocked from {names}"
            continue
        chains[chain] = (flops, polarity, clocks.pop())
    chained = {flop for flops, _, _ in chains.values() for flop in flops}
    loose = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if directions.get(cell, {}).get("SCD") and name not in chained)

    # SIMULATION
    # Each clock runs until its longest chain has returned a pattern as long
    # as that chain plus the 0011 run-in.
    cycles = {}
    for clock in CLOCKS:
        lengths = [declared.get(chain, len(flops)) for chain, (flops, _, domain) in chains.items()
                   if domain == clock]
        cycles[clock] = 2 * max(lengths) + 2 * RUN_IN if lengths else 0
    words = max(cycles.values())
    stimulus = {chain: pattern(chain, words) for chain in range(CHAINS)}
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join(
        "".join(str(stimulus[chain][n]) for chain in reversed(range(CHAINS))) + "\n"
        for n in range(words)))
    ring_mask = sum(1 << chain for chain, (_, _, clock) in chains.items() if clock == "ring_clk")

    samples = {}
    if chains:
        simulation = work / "scan.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(simulation),
             str(HARNESS), *map(str, models), str(netlist_path)],
            work / "compile.log", COMPILE_SECONDS)
        output = run(["vvp", "-n", str(simulation), f"+pattern={pattern_file}",
                      f"+clk_cycles={cycles['clk']}", f"+ring_cycles={cycles['ring_clk']}",
                      f"+ring_mask={ring_mask:02x}"], work / "simulation.log", SIMULATION_SECONDS)
        if not re.search(r"^done$", output, re.M):
            raise ScanError(f"simulation ended early ({work / 'simulation.log'})")
        for line in output.splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] in CLOCKS:
                samples[(fields[0], int(fields[1]))] = fields[2]

    # CHECK EACH CHAIN
    failed = []
    for chain in range(CHAINS):
        if chain in problems:
            print(f"chain {chain}  FAIL  {problems[chain]}")
            failed.append(chain)
            continue
        flops, polarity, clock = chains[chain]
        length = declared.get(chain, len(flops))
        note = f" (declared {length})" if chain in declared else ""
        wrong = unknown = 0
        first = None
        for n in range(length, cycles[clock]):
            word = samples.get((clock, n))
            seen = word[CHAINS - 1 - chain] if word else "?"
            expected = str(stimulus[chain][n - length] ^ polarity)
            if seen == expected:
                continue
            if seen in "01":
                wrong += 1
            else:
                unknown += 1
            if first is None:
                first = f"cycle {n} gave {seen} for {expected}"
        status = "PASS" if first is None else f"FAIL  {wrong} wrong, {unknown} unknown, first at {first}"
        inverted = ", inverting" if polarity else ""
        print(f"chain {chain}  {clock:<8} {len(flops):5d} flops{note}{inverted}  "
              f"{cycles[clock] - length} bits  {status}")
        if first is not None:
            failed.append(chain)

    failures = []
    if not failed:
        print(f"{len(chained)} scan flops on {CHAINS} chains")
    if failed:
        failures.append(f"chain{'s' * (len(failed) > 1)} {', '.join(map(str, failed))} of {CHAINS}")
    if loose and not problems:
        print(f"{len(loose)} scan flops on no chain, first {loose[0]}")
        failures.append(f"{len(loose)} scan flops on no chain")
    return failures


if __name__ == "__main__":
    sys.exit(main())
