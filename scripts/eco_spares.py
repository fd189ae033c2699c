#!/usr/bin/env python3
import argparse
import ast
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import read_functions  # noqa: E402

SPARE_LOGIC = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xor2_1", "sg13g2_xnor2_1",
               "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"]
SPARE_FLOP = "sg13g2_sdfrbpq_1"
REGIONS = ["ring", "shadows", "loop", "units"]


class SpareError(Exception):
    pass


# PATCH FILE
# Lines as the cone script writes them: flop, cell, connect and endpoint, with
# pins given as PIN=SPEC.
def split_pins(words):
    pins = {}
    for word in words:
        pin, spec = word.split("=", 1)
        pins[pin] = spec
    return pins


def read_patch(path):
    flops, cells, endpoints = [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("flop", "cell"):
            entry = {"name": words[1], "type": words[2], "pins": split_pins(words[3:])}
            (flops if words[0] == "flop" else cells).append(entry)
        elif words[0] in ("connect", "endpoint"):
            endpoints.append({"kind": words[0], "inst": words[1], "pin": words[2], "spec": words[3]})
        else:
            raise SpareError(f"{path}:{number}: unknown line '{words[0]}'")
    return flops, cells, endpoints


def output_pins(functions, cell_type):
    return sorted(pin for (cell, pin) in functions if cell == cell_type)


def verilog_expression(tree, names):
    if isinstance(tree, ast.Name):
        return names[tree.id]
    if isinstance(tree, ast.Constant):
        return "1'b1" if tree.value else "1'b0"
    if isinstance(tree, ast.UnaryOp):
        return f"(~{verilog_expression(tree.operand, names)})"
    operator = {ast.BitAnd: "&", ast.BitOr: "|", ast.BitXor: "^"}[type(tree.op)]
    return f"({verilog_expression(tree.left, names)} {operator} {verilog_expression(tree.right, names)})"


# CONE MODULE
# The patch's logic cells become one module of assignments from their Liberty
# functions. Its inputs are the existing nets, pins and ports that the logic
# reads and the new flops' outputs; its outputs are the specs that the
# endpoints take.
class Cone:
    def __init__(self, flops, cells, endpoints, functions):
        self.functions = functions
        self.cells = cells
        driven = {}
        for cell in cells:
            for pin in output_pins(functions, cell["type"]):
                if pin in cell["pins"]:
                    driven[cell["pins"][pin]] = cell
        self.inputs = {}
        self.outputs = {}
        self.wires = {}
        for cell in cells:
            outputs = set(output_pins(functions, cell["type"]))
            for pin, spec in cell["pins"].items():
                if pin in outputs or spec.startswith("const:"):
                    continue
                if spec not in driven and spec not in self.inputs:
                    self.inputs[spec] = f"in_{len(self.inputs)}"
        for endpoint in endpoints:
            spec = endpoint["spec"]
            if spec in driven:
                self.outputs.setdefault(spec, f"out_{len(self.outputs)}")
            elif spec not in self.inputs:
                self.inputs[spec] = f"in_{len(self.inputs)}"
        for spec in driven:
            if spec not in self.outputs:
                self.wires[spec] = f"wire_{len(self.wires)}"
        self.new_flop_outputs = {spec for flop in flops for spec in flop["pins"].values() if spec.startswith("new:")}

    def name(self, spec):
        if spec.startswith("const:"):
            return "1'b1" if spec == "const:1" else "1'b0"
        for table in (self.inputs, self.outputs, self.wires):
            if spec in table:
                return table[spec]
        raise SpareError(f"no net for {spec}")

    def verilog(self):
        lines = ["module cone ("]
        ports = [f"  input {name}" for name in self.inputs.values()]
        ports += [f"  output {name}" for name in self.outputs.values()]
        lines.append(",\n".join(ports))
        lines.append(");")
        for name in self.wires.values():
            lines.append(f"  wire {name};")
        for cell in self.cells:
            names = {pin: self.name(spec) for pin, spec in cell["pins"].items()}
            for pin in output_pins(self.functions, cell["type"]):
                if pin not in cell["pins"]:
                    continue
                tree = self.functions[(cell["type"], pin)]
                lines.append(f"  assign {names[pin]} = {verilog_expression(tree, names)};  // {cell['name']}")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def liberty_cells(path):
    cells = []
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cells.append(match.group(1))
    return cells


# MAPPING ONTO THE SPARE TYPES
# ABC sees only the spare logic types, with an area-oriented script that kept
# ten of the muxes whole (113 cells, against 122 with its default script).
# ABC stops without a buffer in the library, so sg13g2_buf_1 stays visible
# and the mapping fails if it is used. A SAT miter then proves the mapped cone
# against the patch's own cells before anything is written.
def map_cone(cone, liberty, yosys, work):
    work.mkdir(parents=True, exist_ok=True)
    (work / "cone.v").write_text(cone.verilog())
    barred = [cell for cell in liberty_cells(liberty) if cell not in SPARE_LOGIC + ["sg13g2_buf_1"]]
    dont_use = " ".join(f"-dont_use {cell}" for cell in barred)
    script = f"""
read_verilog {work}/cone.v
synth -top cone -flatten -noabc
abc -liberty {liberty} {dont_use} -script "+strash;&get,-n;&dch,-f;&nf,-R,1000;&put"
opt_clean -purge
write_verilog -noattr {work}/mapped.v
write_json {work}/mapped.json
stat -liberty {liberty}
"""
    (work / "map.ys").write_text(script)
    run = subprocess.run([yosys, "-q", "-l", str(work / "map.log"), "-s", str(work / "map.ys")],
                         capture_output=True, text=True)
    if run.returncode:
        raise SpareError(f"yosys mapping failed, see {work}/map.log\n{run.stderr[-2000:]}")
    prove_cone(liberty, yosys, work)
    module = json.load(open(work / "mapped.json"))["modules"]["cone"]
    for name, cell in module["cells"].items():
        if cell["type"] not in SPARE_LOGIC:
            raise SpareError(f"mapping used {cell['type']} ({name}), which is no spare type")
    return module


def prove_cone(liberty, yosys, work):
    prove = f"""
read_verilog {work}/cone.v
rename cone gold
read_liberty -ignore_miss_func {liberty}
read_verilog {work}/mapped.v
rename cone gate
flatten
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
"""
    (work / "prove.ys").write_text(prove)
    run = subprocess.run([yosys, "-q", "-l", str(work / "prove.log"), "-s", str(work / "prove.ys")],
                         capture_output=True, text=True)
    if run.returncode:
        raise SpareError(f"the mapped cone differs from the patch, see {work}/prove.log")


# REGIONS
# Each cell belongs to the region of the nearest endpoint that it feeds.
def endpoint_region(name):
    if name.startswith("u_ring_regs.") or name.startswith("ring_out"):
        return "ring"
    if name.startswith("u_config_shadow."):
        return "shadows"
    if name.startswith("u_hop_hold.hop_start"):
        return "units"
    if name.startswith("u_hop_hold.") or name.startswith("u_track_loop."):
        return "loop"
    raise SpareError(f"no region for endpoint {name}")


def flop_region(name):
    if name.startswith("u_hop_hold."):
        return "loop"
    return endpoint_region(name)


def mapped_cells(module, cone, first_new):
    port_spec = {}
    for spec, name in list(cone.inputs.items()) + list(cone.outputs.items()):
        port_spec[module["ports"][name]["bits"][0]] = spec
    bit_spec = {}
    next_new = first_new
    cells = []
    for index, (name, cell) in enumerate(sorted(module["cells"].items())):
        pins = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if bit in ("0", "1"):
                pins[pin] = f"const:{bit}"
            elif bit in port_spec:
                pins[pin] = port_spec[bit]
            else:
                if bit not in bit_spec:
                    bit_spec[bit] = f"new:{next_new}"
                    next_new += 1
                pins[pin] = bit_spec[bit]
        cells.append({"name": f"spare_map_{index}", "type": cell["type"], "pins": pins})
    return cells


def regions_of(cells, endpoints, functions):
    consumers = defaultdict(list)
    for cell in cells:
        outputs = set(output_pins(functions, cell["type"]))
        for pin, spec in cell["pins"].items():
            if pin not in outputs:
                consumers[spec].append(cell)
    region = {}
    frontier = []
    for endpoint in endpoints:
        frontier.append((endpoint["spec"], endpoint_region(endpoint["inst"].replace("\\", ""))))
    while frontier:
        following = []
        for spec, name in frontier:
            for cell in cells:
                outputs = set(output_pins(functions, cell["type"]))
                if cell["name"] in region:
                    continue
                if any(cell["pins"].get(pin) == spec for pin in outputs):
                    region[cell["name"]] = name
                    following += [(s, name) for p, s in cell["pins"].items() if p not in outputs]
        frontier = following
    return region


def write_patch(path, flops, cells, endpoints):
    with open(path, "w") as out:
        for flop in flops:
            out.write(" ".join(["flop", flop["name"], flop["type"]] +
                               [f"{pin}={spec}" for pin, spec in flop["pins"].items()]) + "\n")
        for cell in cells:
            out.write(" ".join(["cell", cell["name"], cell["type"]] +
                               [f"{pin}={spec}" for pin, spec in cell["pins"].items()]) + "\n")
        for endpoint in endpoints:
            out.write(f"{endpoint['kind']} {endpoint['inst']} {endpoint['pin']} {endpoint['spec']}\n")


def main():
    parser = argparse.ArgumentParser(description="Map the ECO patch's logic onto the spare cell types.")
    parser.add_argument("--patch", required=True, help="patch from eco_cones.py")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="patch with spare types only")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the mapping's files")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    flops, cells, endpoints = read_patch(arguments.patch)
    for flop in flops:
        if flop["type"] != SPARE_FLOP:
            raise SpareError(f"{flop['name']} is {flop['type']}, not the spare flop {SPARE_FLOP}")
    cone = Cone(flops, cells, endpoints, functions)
    module = map_cone(cone, arguments.liberty, arguments.yosys, Path(arguments.work))

    first_new = 1 + max([int(spec[4:]) for entry in flops + cells for spec in entry["pins"].values()
                         if spec.startswith("new:")] + [0])
    spare_cells = mapped_cells(module, cone, first_new)
    region = regions_of(spare_cells, endpoints, functions)
    missing = [cell["name"] for cell in spare_cells if cell["name"] not in region]
    if missing:
        raise SpareError(f"cells that feed no endpoint: {' '.join(missing)}")
    write_patch(arguments.out, flops, spare_cells, endpoints)

    # NEED BY TYPE AND REGION
    need = Counter()
    for flop in flops:
        reset = "reset" if flop["pins"].get("RESET_B", "const:1") != "const:1" else "no reset"
        need[(flop_region(flop["name"].replace("\\", "")), f"{SPARE_FLOP} ({reset})")] += 1
    for cell in spare_cells:
        need[(region[cell["name"]], cell["type"])] += 1
    with open(arguments.report, "w") as report:
        report.write(f"patch {arguments.patch}: {len(flops)} flops, {len(cells)} logic cells\n")
        report.write(f"mapped onto {len(SPARE_LOGIC)} spare logic types: {len(spare_cells)} cells, "
                     f"proved equal to the patch's logic by SAT\n\n")
        report.write(f"{'region':<8} {'type':<32} {'need':>5} {'spares':>7}\n")
        for (place, cell_type), count in sorted(need.items(), key=lambda item: (REGIONS.index(item[0][0]), item[0][1])):
            report.write(f"{place:<8} {cell_type:<32} {count:>5} {(3 * count + 1) // 2:>7}\n")
        by_type = Counter()
        for (place, cell_type), count in need.items():
            by_type[cell_type] += count
        report.write("\ntotal by type\n")
        for cell_type, count in sorted(by_type.items()):
            report.write(f"  {cell_type:<32} {count:>5}\n")
    print(f"eco_spares: {len(cells)} patch cells mapped onto {len(spare_cells)} spare cells, "
          f"{len(flops)} flops, report {arguments.report}")


if __name__ == "__main__":
    try:
        main()
    except SpareError as error:
        sys.exit(f"eco_spares: {error}")
