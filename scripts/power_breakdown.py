#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# CELL CLASSES
# Flops are the *df* cells and latches the dlh*/dll* cells. The dlygate cells are delay cells.
REGISTER_CELL = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]\w+$")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\w+$")
HOLD_CELL = re.compile(r"^sg13g2_dlygate\w+$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_\w+$")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TREE_CELL = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SRAM_CLOCK_PIN = "A_CLK"

# NAME PATTERNS
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|sram_clock_tap_|clock_balance_\d)|_pin_buffer\d*$")
GENERATE_SCOPE = re.compile(r"^(g_\w+)\[\d+\]$")
FLOW_NAMES = (
    ("synthesised logic (``_N_``)", re.compile(r"^_\d+_$")),
    ("synthesised tie cells (``_N__N``)", re.compile(r"^_\d+__\d+$")),
    ("placement repair buffers (``placeN``)", re.compile(r"^place\d+$")),
    ("wire buffers (``wireN``)", re.compile(r"^wire\d+$")),
    ("max-length buffers (``max_lengthN``)", re.compile(r"^max_length\d+$")),
    ("fanout buffers (``fanoutN``)", re.compile(r"^fanout\d+$")),
    ("rebuffers (``rebufferN``)", re.compile(r"^rebuffer\d+$")),
    ("post-route slew buffers (``post_route_slew_N``)", re.compile(r"^post_route_slew_\d+$")),
    ("hold buffers (``holdN``)", re.compile(r"^hold\d+$")),
    ("SRAM pin drivers (``bankN_*_driver``)", re.compile(r"^bank\d+_\w+_driver$")),
    ("port buffers (``inputN``, ``outputN``)", re.compile(r"^(\w+_)?(input|output)\d+$")),
    ("antenna diodes (``ANTENNA_N``)", re.compile(r"^ANTENNA_\d+$")),
)

GROUPS = (
    ("registers", "Registers"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("hold", "Hold delay cells"),
    ("sram", "SRAM macros"),
    ("other", "Other logic"),
    ("fill", "Fill cells (physical only)"),
)

LEVELS = (
    ("leaf", "leaf (drives registers)"),
    ("upper", "upper levels"),
    ("tap", "SRAM clock taps"),
    ("load", "load cells (no fanout)"),
)


class InputError(Exception):
    pass


def mw(watts):
    return "%.3f" % (watts * 1e3)


def percent(part, whole):
    return "%.1f" % (100.0 * part / whole)


def table(header, rows):
    text = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title):
    return "%s\n%s" % (title, "-" * len(title))


# POWER TABLE
def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != POWER_COLUMNS:
            raise InputError("%s: header is %r, expected %s" % (path, header, "\t".join(POWER_COLUMNS)))
        for line_number, fields in enumerate(reader, start=2):
            if len(fields) != len(POWER_COLUMNS):
                raise InputError("%s line %d: %d fields, expected %d" %
                                 (path, line_number, len(fields), len(POWER_COLUMNS)))
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise InputError("%s line %d: empty instance or cell name" % (path, line_number))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError("%s line %d: power value is not a number: %s" %
                                 (path, line_number, "\t".join(fields[2:])))
            if not all(math.isfinite(value) for value in values):
                raise InputError("%s line %d: power value is not finite: %s" %
                                 (path, line_number, "\t".join(fields[2:])))
            internal, switching, leakage, total = values
            # The power analysis sums in single precision, so allow a relative 1e-5
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise InputError("%s line %d: total_w %g is not internal + switching + leakage" %
                                 (path, line_number, total))
            if instance in rows:
                raise InputError("%s line %d: instance %s appears twice" % (path, line_number, instance))
            rows[instance] = (cell, total)
    if not rows:
        raise InputError("%s: no instances" % path)
    return rows


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                raise InputError("%s line %d: unexpected character %r" % (path, line, match.group()))
            if kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(), line))
            line += match.group().count("\n")
        self.tokens.append(("end", "", line))
        self.index = 0

    def fail(self, message):
        kind, text, line = self.tokens[self.index]
        raise InputError("%s line %d: %s, found %r" % (self.path, line, message, text or "end of file"))

    def peek(self):
        return self.tokens[self.index][1]

    def take(self, kind=None, text=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (text is not None and token[1] != text):
            self.fail("expected %s" % (text or kind))
        self.index += 1
        return token[1]

    def number(self):
        return int(self.take("number"))

    def net_name(self):
        name = self.take("name")
        return name[1:] if name.startswith("\\") else name

    def bits(self, buses):
        if self.peek() == "{":
            self.take(text="{")
            result = []
            while True:
                result.extend(self.bits(buses))
                if self.peek() == "}":
                    break
                self.take(text=",")
            self.take(text="}")
            return result
        if self.tokens[self.index][0] == "number":
            self.take()
            return [None]
        name = self.net_name()
        if self.peek() == "[":
            self.take(text="[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(text=":")
                low = self.number()
            self.take(text="]")
        elif name in buses:
            high, low = buses[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def module(self):
        self.take(text="module")
        name = self.net_name()
        if self.peek() == "(":
            self.take(text="(")
            while self.peek() != ")":
                self.take()
            self.take(text=")")
        self.take(text=";")
        buses = {}
        inputs = set()
        instances = {}
        aliases = []
        while self.peek() != "endmodule":
            word = self.peek()
            if self.tokens[self.index][0] == "end":
                self.fail("expected endmodule")
            if word in DECLARATIONS:
                self.take()
                span = None
                if self.peek() == "[":
                    self.take(text="[")
                    high = self.number()
                    self.take(text=":")
                    span = (high, self.number())
                    self.take(text="]")
                while True:
                    net = self.net_name()
                    if span:
                        buses[net] = span
                    if word == "input":
                        if span:
                            step = -1 if span[0] >= span[1] else 1
                            inputs.update("%s[%d]" % (net, bit) for bit in range(span[0], span[1] + step, step))
                        else:
                            inputs.add(net)
                    if self.peek() != ",":
                        break
                    self.take(text=",")
                self.take(text=";")
            elif word == "assign":
                self.take()
                left = self.bits(buses)
                self.take(text="=")
                right = self.bits(buses)
                self.take(text=";")
                if len(left) != len(right):
                    self.fail("assign with unequal widths")
                aliases.extend(zip(left, right))
            else:
                cell = self.net_name()
                if self.peek() == "#":
                    self.fail("parameters are not supported")
                instance = self.net_name()
                pins = {}
                self.take(text="(")
                while self.peek() != ")":
                    if self.peek() != ".":
                        self.fail("expected a named connection .PIN(net)")
                    self.take(text=".")
                    pin = self.net_name()
                    self.take(text="(")
                    pins[pin] = self.bits(buses) if self.peek() != ")" else []
                    self.take(text=")")
                    if self.peek() != ")":
                        self.take(text=",")
                self.take(text=")")
                self.take(text=";")
                if instance in instances:
                    self.fail("instance %s appears twice" % instance)
                instances[instance] = (cell, pins)
        self.take(text="endmodule")
        return name, inputs, instances, aliases


def read_netlist(path, top):
    parser = Parser(path)
    modules = {}
    while parser.peek() != "":
        name, inputs, instances, aliases = parser.module()
        modules[name] = (inputs, instances, aliases)
    if top not in modules:
        raise InputError("%s: no module %s (found %s)" % (path, top, ", ".join(sorted(modules)) or "none"))
    inputs, instances, aliases = modules[top]
    nested = sorted({cell for cell, pins in instances.values() if cell in modules})
    if nested:
        raise InputError("%s: module %s instantiates %s, a flat netlist is expected" % (path, top, nested[0]))
    if not instances:
        raise InputError("%s: module %s has no instances" % (path, top))

    # Assigns join nets, so map every bit to one representative
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            parent[find(left)] = find(right)
    if parent:
        inputs = {find(net) for net in inputs}
        for name, (cell, pins) in instances.items():
            for pin, bits in pins.items():
                pins[pin] = [find(net) if net is not None else None for net in bits]
    return inputs, instances


# CLOCK TREE
def single_net(pins, pin):
    bits = [net for net in pins.get(pin, []) if net is not None]
    return bits[0] if len(bits) == 1 else None


def clock_sink_pins(cell):
    if REGISTER_CELL.match(cell):
        return ("GATE", "GATE_N") if LATCH_CELL.match(cell) else ("CLK",)
    if CLOCK_GATE_CELL.match(cell):
        return ("CLK",)
    if SRAM_CELL.match(cell):
        return (SRAM_CLOCK_PIN,)
    return ()


def trace_clock_tree(inputs, instances):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            for net in bits:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    drivers.setdefault(net, []).append(name)
                else:
                    loads.setdefault(net, []).append((name, pin))

    # Sinks and the nets that feed them through buffers only
    sink_nets = {}
    for name, (cell, pins) in instances.items():
        for pin in clock_sink_pins(cell):
            net = single_net(pins, pin)
            if net is not None:
                sink_nets.setdefault(net, []).append(name)
    clock_nets = set()
    tree = set()
    roots = {}
    pending = list(sink_nets)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net in inputs:
            continue
        driver = drivers.get(net, [])
        if len(driver) != 1:
            roots[net] = "undriven net %s" % net if not driver else "net %s with %d drivers" % (net, len(driver))
            continue
        cell, pins = instances[driver[0]]
        if TREE_CELL.match(cell):
            tree.add(driver[0])
            upstream = single_net(pins, "A")
        elif CLOCK_GATE_CELL.match(cell):
            upstream = single_net(pins, "CLK")
        else:
            roots[net] = "%s (%s)" % (driver[0], cell)
            continue
        if upstream is None:
            roots[net] = "%s (%s) with no input net" % (driver[0], cell)
            continue
        pending.append(upstream)

    # Dummy loads hang on clock nets and drive nothing
    loose = set()
    for net in clock_nets:
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin != "A" or not TREE_CELL.match(cell) or name in tree:
                continue
            outputs = [bit for out in OUTPUT_PINS for bit in pins.get(out, []) if bit is not None]
            if not any(loads.get(bit) for bit in outputs):
                tree.add(name)
            else:
                loose.add(name)

    # Root and depth of every clock net, through buffers and clock gates
    origin = {}

    def follow(net):
        path = []
        while net not in origin:
            if net in inputs:
                origin[net] = (net, 0)
                break
            if net in roots:
                origin[net] = (roots[net], 0)
                break
            if any(hop == net for hop, step in path):
                raise InputError("final.v: the clock path through net %s is a loop" % net)
            driver = drivers[net][0]
            cell, pins = instances[driver]
            path.append((net, 1 if TREE_CELL.match(cell) else 0))
            net = single_net(pins, "A" if TREE_CELL.match(cell) else "CLK")
        root, depth = origin[net]
        for hop, step in reversed(path):
            depth += step
            origin[hop] = (root, depth)
        return origin[path[0][0]] if path else origin[net]

    cells = {}
    for name in sorted(tree):
        cell, pins = instances[name]
        source = single_net(pins, "A")
        root, depth = follow(source)
        outputs = [bit for out in OUTPUT_PINS for bit in pins.get(out, []) if bit is not None]
        registers = []
        srams = 0
        fanout = 0
        for net in outputs:
            for load, pin in loads.get(net, []):
                fanout += 1
                load_cell = instances[load][0]
                if REGISTER_CELL.match(load_cell) and pin in clock_sink_pins(load_cell):
                    registers.append(load)
                elif SRAM_CELL.match(load_cell) and pin == SRAM_CLOCK_PIN:
                    srams += 1
        if registers:
            level = "leaf"
        elif srams:
            level = "tap"
        elif fanout == 0:
            level = "load"
        else:
            level = "upper"
        cells[name] = {"cell": cell, "root": root, "depth": depth + 1, "level": level, "registers": registers,
                       "fanout": fanout}

    sinks = {}
    for net, names in sink_nets.items():
        root = follow(net)[0]
        sinks[root] = sinks.get(root, 0) + len(names)
    return cells, sinks, loose


# UNITS
def unit_of(instance, cell):
    parts = instance.split(".")
    if len(parts) == 1:
        return "top" if REGISTER_CELL.match(cell) else None
    match = GENERATE_SCOPE.match(parts[0])
    if match and len(parts) > 2:
        return "%s[*].%s" % (match.group(1), parts[1])
    return parts[0]


def flow_name(instance):
    for label, pattern in FLOW_NAMES:
        if pattern.match(instance):
            return label
    return "other cells outside every unit"


def clock_label(root):
    return root if re.fullmatch(r"\w+", root) else "from %s" % root


# REPORT
def breakdown(folder):
    paths = {key: os.path.join(folder, relative) for key, relative in
             (("power", "power/instances.tsv"), ("report", "report.json"), ("netlist", "layout/final.v"))}
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        raise InputError("missing %s" % ", ".join(missing))

    with open(paths["report"]) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise InputError("%s: %s" % (paths["report"], error))
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise InputError("%s: figures.power_mw is missing" % paths["report"])
    power = read_power(paths["power"])
    inputs, instances = read_netlist(paths["netlist"], report.get("top", "fmtrig"))

    # Both files must hold the same cells
    for name, (cell, pins) in instances.items():
        if name not in power:
            raise InputError("%s: instance %s (%s) of final.v has no row" % (paths["power"], name, cell))
        if power[name][0] != cell:
            raise InputError("%s: instance %s is %s, final.v has %s" % (paths["power"], name, power[name][0], cell))
    extra = [name for name, (cell, total) in power.items() if name not in instances and not FILL_CELL.match(cell)]
    if extra:
        raise InputError("%s: %d rows that are neither in final.v nor fill cells, first %s (%s)" %
                         (paths["power"], len(extra), extra[0], power[extra[0]][0]))

    tree, sinks, loose = trace_clock_tree(inputs, instances)

    # Groups
    group_of = {}
    for name, (cell, total) in power.items():
        if REGISTER_CELL.match(cell):
            group_of[name] = "registers"
        elif CLOCK_GATE_CELL.match(cell):
            group_of[name] = "clock_gate"
        elif SRAM_CELL.match(cell):
            group_of[name] = "sram"
        elif name in tree:
            group_of[name] = "clock_tree"
        elif HOLD_CELL.match(cell):
            group_of[name] = "hold"
        elif FILL_CELL.match(cell):
            group_of[name] = "fill"
        else:
            group_of[name] = "other"
    grand = sum(total for cell, total in power.values())
    group_count = {key: 0 for key, label in GROUPS}
    group_power = {key: 0.0 for key, label in GROUPS}
    for name, group in group_of.items():
        group_count[group] += 1
        group_power[group] += power[name][1]

    out = []
    out.append("Generated by scripts/power_breakdown.py from power/instances.tsv, layout/final.v and report.json "
               "in %s." % folder)
    out.append("")
    out.append(section("By group"))
    out.append("")
    register_cells = sorted({cell for name, (cell, total) in power.items() if group_of[name] == "registers"})
    out.append("Registers are the cells named ``sg13g2_*df*`` (flip-flops) and ``sg13g2_dlh*`` or ``sg13g2_dll*`` "
               "(latches). "
               "This netlist uses %s." % ", ".join(register_cells))
    out.append("Clock tree cells are taken from final.v as described below, and delay cells off the clock "
               "nets count as hold delay cells.")
    out.append("")
    rows = [[label, group_count[key], mw(group_power[key]), percent(group_power[key], grand)]
            for key, label in GROUPS]
    rows.append(["Total", len(power), mw(grand), "100.0"])
    out.append(table(["group", "cells", "mW", "% of total"], rows))
    out.append("")

    # Clock tree, by clock and level
    out.append(section("Clock tree"))
    out.append("")
    out.append("A net is a clock net when it reaches a register clock pin (CLK, or GATE for a latch), a clock "
               "gate CLK or an SRAM A_CLK through buffers, inverters and clock gates only. The buffers and "
               "inverters driving those nets are the clock tree, together with the buffers and inverters "
               "that hang on a clock net and drive nothing (load cells). A leaf drives at least one register "
               "clock pin. Each cell's clock is the input port at the root of its tree, traced through "
               "clock gates.")
    out.append("")
    rows = [[clock_label(root), count] for root, count in sorted(sinks.items())]
    out.append(table(["clock root", "clock sinks"], rows))
    out.append("")
    level_label = dict(LEVELS)
    summary = {}
    for name, item in tree.items():
        key = (clock_label(item["root"]), item["level"])
        count, fanout, total = summary.get(key, (0, 0, 0.0))
        summary[key] = (count + 1, fanout + item["fanout"], total + power[name][1])
    order = [key for key, label in LEVELS]
    rows = [[clock, level_label[level], count, "%.1f" % (fanout / count), mw(total), percent(total, grand)]
            for (clock, level), (count, fanout, total) in
            sorted(summary.items(), key=lambda item: (item[0][0], order.index(item[0][1])))]
    tree_power = sum(power[name][1] for name in tree)
    rows.append(["all", "", len(tree), "", mw(tree_power), percent(tree_power, grand)])
    out.append(table(["clock", "level", "cells", "mean fanout", "mW", "% of total"], rows))
    out.append("")

    # Clock tree, by cell type
    types = {}
    for name, item in tree.items():
        entry = types.setdefault(item["cell"], {"power": 0.0})
        entry[item["level"]] = entry.get(item["level"], 0) + 1
        entry["power"] += power[name][1]
    rows = [[cell] + [entry.get(level, 0) for level in order] + [mw(entry["power"]), percent(entry["power"], grand)]
            for cell, entry in sorted(types.items(), key=lambda item: -item[1]["power"])]
    out.append(table(["cell", "leaf", "upper", "SRAM tap", "load", "mW", "% of total"], rows))
    out.append("")

    # Clock tree, by depth
    out.append("Depth counts the tree's buffers and inverters from the root port, the cell itself included, "
               "and does not count the clock gates.")
    out.append("")
    depths = {}
    for name, item in tree.items():
        entry = depths.setdefault((clock_label(item["root"]), item["depth"]), {"power": 0.0, "cells": {}})
        entry["power"] += power[name][1]
        entry["cells"][item["cell"]] = entry["cells"].get(item["cell"], 0) + 1
    rows = []
    for (clock, depth), entry in sorted(depths.items()):
        kinds = ", ".join("%d %s" % (count, cell.replace("sg13g2_", ""))
                          for cell, count in sorted(entry["cells"].items(), key=lambda item: (-item[1], item[0])))
        rows.append([clock, depth, sum(entry["cells"].values()), kinds, mw(entry["power"])])
    out.append(table(["clock", "depth", "cells", "cell types", "mW"], rows))
    out.append("")

    # Netlist against name patterns
    by_name = {name for name in power if CLOCK_TREE_NAME.search(name)}
    netlist_only = sorted(set(tree) - by_name)
    name_only = sorted(by_name - set(tree))
    out.append("The CTS name patterns are ``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``sram_clock_tap_*``, "
               "``clock_balance_*`` (the clock balance stage) and "
               "``*_pin_buffer*``.")
    out.append("")
    named_leaf = {name for name in tree if name.startswith("clkbuf_leaf_")}
    leaves = {name for name, item in tree.items() if item["level"] == "leaf"}

    def some(names):
        names = sorted(names)
        text = ", ".join("``%s`` (%s)" % (name, power[name][0]) for name in names[:3])
        return text + (" and %d more" % (len(names) - 3) if len(names) > 3 else "")

    rows = [["in final.v's clock tree and named like CTS cells", len(set(tree) & by_name), ""],
            ["in final.v's clock tree only", len(netlist_only), some(netlist_only)],
            ["named like CTS cells only", len(name_only), some(name_only)],
            ["buffers fed by a clock net that drive logic", len(loose), some(loose)],
            ["named ``clkbuf_leaf_*`` but driving no register", len(named_leaf - leaves), some(named_leaf - leaves)],
            ["leaves not named ``clkbuf_leaf_*``", len(leaves - named_leaf), some(leaves - named_leaf)]]
    out.append(table(["clock tree cells", "cells", "names"], rows))
    out.append("")

    # Units
    units = {}
    leaf_owner = {}
    mixed = 0
    for name, item in tree.items():
        if item["level"] != "leaf":
            continue
        counts = {}
        for register in item["registers"]:
            unit = unit_of(register, power[register][0])
            counts[unit] = counts.get(unit, 0) + 1
        leaf_owner[name] = sorted(counts.items(), key=lambda pair: (-pair[1], pair[0]))[0][0]
        if len(counts) > 1:
            mixed += 1
    columns = ("registers", "register", "clock_gate", "leaf", "sram", "other", "total")
    outside = {}
    for name, (cell, total) in power.items():
        group = group_of[name]
        unit = leaf_owner.get(name) or unit_of(name, cell)
        if unit is None:
            if group == "clock_tree":
                label = "clock tree, %s" % level_label[tree[name]["level"]]
            elif group == "fill":
                label = "fill cells"
            elif group == "clock_gate":
                label = "clock gates outside every unit"
            else:
                label = flow_name(name)
            count, sum_total = outside.get(label, (0, 0.0))
            outside[label] = (count + 1, sum_total + total)
            continue
        entry = units.setdefault(unit, dict.fromkeys(columns, 0.0))
        column = {"registers": "register", "clock_gate": "clock_gate", "sram": "sram"}.get(group, "other")
        if name in leaf_owner:
            column = "leaf"
        if group == "registers":
            entry["registers"] += 1
        entry[column] += total
        entry["total"] += total
    out.append(section("By unit"))
    out.append("")
    out.append("A unit is the first level of the instance name, or the module instance inside a generate "
               "scope (``g_unit[*].u_trig_unit``), and top holds the registers at the top level. Each leaf "
               "clock buffer goes to the unit that owns most of the registers it drives "
               "(%d of %d leaves drive registers of more than one unit). Tie cells named after a register "
               "or SRAM pin count as the unit's other cells." % (mixed, len(leaf_owner)))
    out.append("")
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, int(entry["registers"])] + [mw(entry[column]) for column in columns[1:]] +
                    [percent(entry["total"], grand)])
    unit_sum = sum(entry["total"] for entry in units.values())
    rows.append(["all units", sum(int(entry["registers"]) for entry in units.values()), "", "", "", "", "",
                 mw(unit_sum), percent(unit_sum, grand)])
    out.append(table(["unit", "registers", "register mW", "clock gate mW", "leaf buffer mW", "SRAM mW",
                      "other mW", "total mW", "% of total"], rows))
    out.append("")
    out.append("Cells outside every unit:")
    out.append("")
    rows = [[label, count, mw(total), percent(total, grand)]
            for label, (count, total) in sorted(outside.items(), key=lambda item: -item[1][1])]
    outside_sum = sum(total for count, total in outside.values())
    rows.append(["all cells outside units", sum(count for count, total in outside.values()), mw(outside_sum),
                 percent(outside_sum, grand)])
    out.append(table(["cells", "count", "mW", "% of total"], rows))
    out.append("")

    # Sign-off's own split
    out.append(section("Sign-off's split"))
    out.append("")
    out.append("The figures of report.json set against the sums of the groups above that match them.")
    out.append("")
    short = {"registers": "registers", "clock_tree": "clock tree", "clock_gate": "clock gates",
             "hold": "hold delay cells", "sram": "SRAM macros", "other": "other logic", "fill": "fill cells"}
    matches = (("sequential_power_mw", ("registers",)),
               ("clock_power_mw", ("clock_tree", "clock_gate")),
               ("combinational_power_mw", ("hold", "other", "fill")),
               ("macro_power_mw", ("sram",)),
               ("pad_power_mw", ()),
               ("power_mw", tuple(key for key, label in GROUPS)))
    rows = []
    for key, groups in matches:
        value = figures.get(key)
        ours = sum(group_power[group] for group in groups)
        names = "all groups" if len(groups) == len(GROUPS) else \
            " + ".join(short[group] for group in groups) or "none"
        if isinstance(value, (int, float)):
            difference = round(ours * 1e3 - value, 3) + 0.0
            rows.append([key, "%.3f" % value, names, mw(ours), "%.3f" % difference])
        else:
            rows.append([key, "not in report.json", names, mw(ours), ""])
    out.append(table(["figure", "sign-off mW", "groups here", "mW", "difference mW"], rows))
    out.append("")

    # Checks
    checks = []
    group_sum = sum(group_power.values())
    checks.append(("sum of groups against sum of total_w", "%.3g uW" % (abs(group_sum - grand) * 1e6),
                   "1 uW", abs(group_sum - grand) <= 1e-6))
    units_total = unit_sum + outside_sum
    checks.append(("sum of unit table against sum of total_w", "%.3g uW" % (abs(units_total - grand) * 1e6),
                   "1 uW", abs(units_total - grand) <= 1e-6))
    reported = figures["power_mw"] * 1e-3
    deviation = abs(grand - reported) / reported if reported > 0 else float("inf")
    checks.append(("sum of total_w %.3f mW against power_mw %.3f mW" % (grand * 1e3, reported * 1e3),
                   "%.4f %%" % (deviation * 100), "0.1 %", deviation <= 1e-3))
    out.append(section("Checks"))
    out.append("")
    out.append(table(["check", "difference", "limit", "result"],
                     [[name, value, limit, "pass" if good else "FAIL"] for name, value, limit, good in checks]))
    failed = [name for name, value, limit, good in checks if not good]
    return "\n".join(out) + "\n", failed, checks


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit.")
    parser.add_argument("folder", help="sign-off output folder, holding power/, layout/ and report.json")
    parser.add_argument("--out", help="write the tables here instead of stdout")
    args = parser.parse_args()
    try:
        text, failed, checks = breakdown(args.folder)
    except (InputError, OSError, UnicodeDecodeError) as error:
        sys.exit("power_breakdown: %s" % error)
    if failed:
        for name, value, limit, good in checks:
            if not good:
                print("power_breakdown: FAIL %s: %s, limit %s" % (name, value, limit), file=sys.stderr)
        sys.exit(1)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
