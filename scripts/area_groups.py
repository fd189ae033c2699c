#!/usr/bin/env python3
"""Standard-cell area of a layout's netlist by group, for the release records.

Reads a netlist written by the flow (final.v) and the Liberty file whose cell
areas it counts, and prints an RST table of cells and area by group. The
groups follow the flow's instance names: synthesized logic (_N_), registers,
clock gates, repair buffers of placement and routing, the reset trees, the
clock tree, hold cells, spare cells with their ties and diodes, other ties and
antenna diodes. Macros are counted apart. A cell that fits no group stops the
script, so nothing is left out unseen. Fill and decap cells are not in the
netlist and are not counted.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
GROUPS = (
    ("spare cells", lambda n, m: n.startswith("spare_") and not re.search(r"_(tie|diode)$", n)),
    ("spare ties and diodes", lambda n, m: n.startswith("spare_")),
    ("registers", lambda n, m: re.match(r"sg13g2_s?dfrbpq?_\d$", m)),
    ("clock gates", lambda n, m: re.match(r"sg13g2_s?lgcp_1$", m)),
    ("clock tree", lambda n, m: re.match(r"(clkbuf_|clkload\d|delaybuf_|sram_clock_tap_|hold_fix_clock_|clock_balance_\d)|.*_pin_buffer\d*$", n)),
    ("hold cells", lambda n, m: re.match(r"hold\d+$", n) or re.match(r"sg13g2_dlygate", m)),
    ("reset trees", lambda n, m: n.startswith("reset_tree_")),
    ("repair buffers", lambda n, m: re.match(r"(place|wire|max_length|fanout|rebuffer|split|post_route_slew_)\d+$", n)
        or re.match(r"bank\d+_\w+_driver$", n) or re.match(r"(\w+_)?(input|output)\d+$", n)
        or n == "test_mode_input"),
    ("antenna diodes", lambda n, m: m == "sg13g2_antennanp"),
    ("ties", lambda n, m: m in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("synthesized logic", lambda n, m: re.match(r"_\d+_$", n)),
)
LAYOUT_GROUPS = ("synthesized logic", "registers", "clock gates", "repair buffers", "reset trees",
                 "clock tree", "hold cells", "ties", "antenna diodes", "spare cells", "spare ties and diodes")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--title", default="Standard-cell area by group")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    text = open(args.netlist).read()
    cells = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    unplaced = []
    for master, name in INSTANCE.findall(text):
        name = name.lstrip("\\")
        if master not in areas:
            sys.exit(f"area_groups: no area for {master} ({name})")
        if master.startswith("RM_"):
            macros[master] += 1
            continue
        for group, test in GROUPS:
            if test(name, master):
                cells[group] += 1
                area[group] += areas[master]
                break
        else:
            unplaced.append(f"{name} ({master})")
    if unplaced:
        sys.exit(f"area_groups: {len(unplaced)} cells fit no group, the first {unplaced[:5]}")
    if not cells:
        sys.exit(f"area_groups: no cells in {args.netlist}")

    rows = [(g, f"{cells[g]:,}", f"{area[g]:,.0f}") for g in LAYOUT_GROUPS]
    rows.append(("total standard cells", f"{sum(cells.values()):,}", f"{sum(area.values()):,.0f}"))
    base = sum(area[g] for g in LAYOUT_GROUPS if not g.startswith("spare"))
    rows.append(("total without spares", f"{sum(cells[g] for g in LAYOUT_GROUPS if not g.startswith('spare')):,}",
                 f"{base:,.0f}"))
    widths = [max(len(r[i]) for r in rows + [("group", "cells", "area um2")]) for i in range(3)]
    rule = "  ".join("=" * w for w in widths)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"From {args.netlist}; areas from the Liberty files, macros apart "
          f"({', '.join(f'{n} {m}' for m, n in macros.items()) or 'none'}). Fill and decap cells are not "
          f"in the netlist.")
    print()
    print(rule)
    print("  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(("group", "cells", "area um2"), widths))))
    print(rule)
    for r in rows:
        print("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(r, widths))))
    print(rule)


if __name__ == "__main__":
    main()
