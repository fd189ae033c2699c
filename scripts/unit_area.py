#!/usr/bin/env python3
"""Area and cell count by RTL unit, and the share of each unit's logic near critical.

Reads two measurements and prints an RST table:
  --synth   the JSON statistics of a synthesis with the hierarchy kept
            (SYNTH_KEEP_HIERARCHY=1 flow/synth.tcl, reports/synth_units.json)
  --flat    the flat synthesis statistics of the same RTL (reports/synth_stat.rpt)
  --slack   a dump of a placed database by scripts/unit_slack.tcl
Flops are counted at the area of their scan twin sg13g2_sdfrbp_1, as the
floorplan counts them. In the flat netlist logic cells have no unit in their
names, so each placed cell is given the unit of the registers, macro pins or
ports that its outputs reach first (forward through logic); a cell reaching
several units goes to the one most of its first endpoints belong to.
"""

import argparse
import collections
import json
import re
import sys

FLOP = "sg13g2_dfrbpq_1"
SCAN_FLOP_AREA = 63.504
FLOP_AREA = 48.9888
MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|dllrq|slgcp|lgcp)")
CLOCK_CELL = re.compile(r"sg13g2_(slgcp|lgcp)_1")


def unit_of_name(name):
    """RTL unit of a hierarchical register or instance name."""
    name = name.replace("\\", "")
    if name.startswith("port:"):
        return "output ports"
    if name.startswith("spare_"):
        return "spares"
    first = name.split(".")[0]
    first = re.sub(r"\[\d+\]$", "", first)
    if first == "g_unit":
        return "trig_unit x8"
    if first == "g_bank":
        return "sram_512x32 x12"
    if first.startswith("u_rst") or first.startswith("u_ring_rst"):
        return "reset_sync"
    if first.startswith("u_"):
        return first[2:]
    return "top registers"


def synth_units(path):
    data = json.load(open(path))
    units = collections.defaultdict(lambda: collections.Counter())
    for module, stats in data["modules"].items():
        if "$" not in module:
            continue
        instance = module.split("$", 1)[1]
        parts = instance.split(".")
        if len(parts) < 2:
            continue
        unit = unit_of_name(".".join(parts[1:]))
        by_type = stats.get("num_cells_by_type", {})
        flops = by_type.get(FLOP, 0)
        macros = by_type.get(MACRO, 0)
        cells = stats["num_cells"] - stats.get("num_submodules", 0)
        buffers = sum(n for t, n in by_type.items() if t.startswith("sg13g2_buf_"))
        macro_area = macros * 79719.9
        area = stats["area"]
        units[unit]["cells"] += cells - macros
        units[unit]["buffers"] += buffers
        units[unit]["flops"] += flops
        units[unit]["area"] += area - macro_area
        units[unit]["scan_area"] += area - macro_area + flops * (SCAN_FLOP_AREA - FLOP_AREA)
    return units


def flat_total(path):
    text = open(path).read()
    area = float(re.search(r"Chip area for module '\\fmtrig': ([\d.]+)", text).group(1))
    counts = {m.group(2): int(m.group(1)) for m in re.finditer(r"^\s+(\d+)\s+\S+\s+(\S+)$", text, re.M)}
    macros = counts.get(MACRO, 0)
    cells = sum(n for t, n in counts.items() if t.startswith("sg13g2_"))
    flops = counts.get(FLOP, 0)
    std_area = area - macros * 79719.9
    return cells, flops, std_area, std_area + flops * (SCAN_FLOP_AREA - FLOP_AREA)


def read_slack(path):
    cells = {}
    period = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "period_ns":
            period = float(fields[1])
            continue
        if fields[0] == "E" and len(fields) == 3:
            continue
        if fields[0] != "I" or len(fields) < 5:
            sys.exit(f"unit_area: unparsed line in {path}: {line.strip()[:80]}")
        name, master, area, slack = fields[1], fields[2], float(fields[3]), fields[4]
        cells[name] = {"master": master, "area": area,
                       "slack": None if slack == "NA" else float(slack), "loads": fields[5:]}
    if period is None:
        sys.exit(f"unit_area: no period line in {path}")
    return period, cells


def cell_group(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("sg13g2_tap") or master.startswith("sg13g2_antenna") or master.startswith("sg13g2_tie"):
        return "other"
    if SEQUENTIAL.match(master):
        return "sequential"
    if re.match(r"_\d+_$", name.replace("\\", "")):
        return "logic"
    return "repair"


def attribute(cells):
    """Unit of each cell: its own name for sequential cells, else the units of its first endpoints."""
    unit = {}
    for name, cell in cells.items():
        if cell_group(name, cell["master"]) in ("sequential", "spare"):
            unit[name] = unit_of_name(name)
    memo = {}

    def endpoints(name, stack):
        if name in memo:
            return memo[name]
        if name.startswith("port:"):
            return collections.Counter({"output ports": 1})
        cell = cells.get(name)
        if cell is None:
            # a macro pin
            return collections.Counter({unit_of_name(name): 1})
        if name in unit:
            return collections.Counter({unit[name]: 1})
        if name in stack:
            return collections.Counter()
        stack.add(name)
        total = collections.Counter()
        for load in cell["loads"]:
            total.update(endpoints(load, stack))
        stack.discard(name)
        memo[name] = total
        return total

    sys.setrecursionlimit(100000)
    for name, cell in cells.items():
        if name not in unit:
            ends = endpoints(name, set())
            unit[name] = ends.most_common(1)[0][0] if ends else "unreached"
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="ns within the worst slack that count as near critical")
    parser.add_argument("--title", default="Area by unit")
    args = parser.parse_args()

    units = synth_units(args.synth)
    flat_cells, flat_flops, flat_area, flat_scan = flat_total(args.flat)
    period, cells = read_slack(args.slack)
    unit = attribute(cells)
    worst = min(c["slack"] for n, c in cells.items() if c["slack"] is not None
                and cell_group(n, c["master"]) in ("logic", "repair"))
    bound = worst + args.margin
    placed = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        group = cell_group(name, cell["master"])
        if group not in ("logic", "repair"):
            continue
        u = unit[name]
        placed[u][group + "_area"] += cell["area"]
        placed[u][group + "_cells"] += 1
        if cell["slack"] is not None and cell["slack"] < bound:
            placed[u]["near_area"] += cell["area"]

    names = sorted(set(units) | set(placed), key=lambda u: -units[u]["scan_area"] if u in units else 0)
    rows = []
    total = collections.Counter()
    for u in names:
        s, p = units.get(u, collections.Counter()), placed.get(u, collections.Counter())
        logic = p["logic_area"] + p["repair_area"]
        near = p["near_area"]
        rows.append([u, f"{s['cells']:,}", f"{s['flops']:,}", f"{s['scan_area']:,.0f}",
                     f"{max(0.0, s['scan_area'] - s['flops'] * SCAN_FLOP_AREA):,.0f}", f"{s['buffers']:,}",
                     f"{p['logic_cells'] + p['repair_cells']:,}", f"{logic:,.0f}", f"{near:,.0f}",
                     f"{100 * near / logic:.0f}%" if logic else "-"])
        for key in ("cells", "flops", "scan_area", "buffers"):
            total[key] += s[key]
        for key in ("logic_cells", "repair_cells", "logic_area", "repair_area", "near_area"):
            total[key] += p[key]
    logic = total["logic_area"] + total["repair_area"]
    rows.append(["total", f"{total['cells']:,}", f"{total['flops']:,}", f"{total['scan_area']:,.0f}",
                 f"{total['scan_area'] - total['flops'] * SCAN_FLOP_AREA:,.0f}", f"{total['buffers']:,}",
                 f"{total['logic_cells'] + total['repair_cells']:,}", f"{logic:,.0f}",
                 f"{total['near_area']:,.0f}", f"{100 * total['near_area'] / logic:.0f}%"])
    rows.append(["flat netlist", f"{flat_cells:,}", f"{flat_flops:,}", f"{flat_scan:,.0f}",
                 f"{flat_scan - flat_flops * SCAN_FLOP_AREA:,.0f}", "", "", "", "", ""])
    header = ["unit", "cells", "flops", "area um2", "logic um2", "buffers",
              "placed cells", "placed um2", "near um2", "near"]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Synthesis with the hierarchy kept ({args.synth}), flops at the scan flop's area, "
          f"beside the flat netlist ({args.flat}). Placed figures from {args.slack}: logic and "
          f"repair cells of the placed database at {period} ns, by the unit of the endpoints that "
          f"they reach first; near critical is a worst setup slack at slow below "
          f"{bound:+.3f} ns (worst {worst:+.3f} ns plus {args.margin} ns).")
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for r in rows:
        print("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(r, widths))))
    print(rule)


if __name__ == "__main__":
    main()
