#!/usr/bin/env python3
"""Hold the stitched placement's report (flow/report_floorplan.tcl) to the floorplan and scan targets."""

import argparse
import gzip
import json
import re
import sys

# The outline was fixed at the 1.0 freeze for 53% starting utilization, and
# the die area goal holds it, so the check has no lower bound: a smaller
# netlist in the same outline is no fault. Above 53.0% fails (the release 1.3
# netlist started at 54.1%). The compact derivative's outline was fixed at its
# first netlist in the same way.
MAX_UTILIZATION = 0.530
VARIANTS = {
    "released": {"die": (2494.80, 1247.40), "macros": 12, "rows": 4, "soft_blockages": 8},
    "compact": {"die": (2381.40, 1190.70), "macros": 6, "rows": 2, "soft_blockages": 0},
}
COLUMN_GAP = 30.0
BACK_GAP = 10.0
EAST_STRIP = 80.0
HALO = 20.0
MIN_CHANNEL = 150.0
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SUPPLY_PINS = {"VDD", "VSS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
CHAINS = 8
RING_CHAIN = 7
FIRST_STAGE = re.compile(r"_meta_q")
TOLERANCE = 0.01


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def check_outline(report, check, variant):
    start = report["start"]
    utilization = (start["cell_area_um2"] + start["macro_area_um2"]) / start["core_area_um2"]
    check.expect(utilization <= MAX_UTILIZATION,
                 f"starting utilization {utilization:.4f}, at most {MAX_UTILIZATION}")
    print(f"starting utilization {utilization:.4f} ({start['cell_area_um2']:.0f} um2 of cells, "
          f"{start['macro_area_um2']:.0f} um2 of macros, {start['core_area_um2']:.0f} um2 of core)")
    x0, y0, x1, y1 = report["die"]
    width, height = x1 - x0, y1 - y0
    check.expect(abs(width / height - 2.0) < 0.001, f"die {width:.2f} x {height:.2f} um is not 2:1 east-west")
    fixed_width, fixed_height = VARIANTS[variant]["die"]
    check.expect(abs(width - fixed_width) < TOLERANCE and abs(height - fixed_height) < TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, the fixed outline is {fixed_width:.2f} x {fixed_height:.2f} um")


def check_macros(report, check, variant):
    macros = report["macros"]
    core = report["core"]
    count = VARIANTS[variant]["macros"]
    row_count = VARIANTS[variant]["rows"]
    check.expect(len(macros) == count, f"{len(macros)} macros, expected {count}")
    if len(macros) != count:
        return
    rows = sorted({round(m["box"][1], 2) for m in macros})
    columns = sorted({round(m["box"][0], 2) for m in macros})
    check.expect(len(rows) == row_count and len(columns) == 3,
                 f"macros stand in {len(columns)} columns and {len(rows)} rows, expected 3 by {row_count}")
    if len(rows) != row_count or len(columns) != 3:
        return
    width = macros[0]["box"][2] - macros[0]["box"][0]
    height = macros[0]["box"][3] - macros[0]["box"][1]
    for left, right in zip(columns, columns[1:]):
        check.expect(abs(right - left - width - COLUMN_GAP) < TOLERANCE,
                     f"columns at x {left} and {right} are not {COLUMN_GAP} um apart")
    check.expect(abs(core[2] - (columns[-1] + width) - EAST_STRIP) < 1.0,
                 f"east strip is {core[2] - columns[-1] - width:.2f} um, expected {EAST_STRIP}")

    expected = {row: ("MX", "R0")[index % 2] for index, row in enumerate(rows)}
    for macro in macros:
        row = round(macro["box"][1], 2)
        check.expect(macro["orient"] == expected[row],
                     f"{macro['name']} is {macro['orient']} in the row at y {row}, expected {expected[row]}")
    check.expect(abs(rows[0] - core[1]) < TOLERANCE, "south row is not on the core's south edge")
    check.expect(abs(rows[-1] + height - core[3]) < TOLERANCE, "north row is not on the core's north edge")
    if variant == "compact":
        # Pair p: banks 2p (south) and 2p + 1 (north) in column p
        for macro in macros:
            bank = int(re.search(r"g_bank\\?\[(\d+)\\?\]", macro["name"]).group(1))
            column = columns.index(round(macro["box"][0], 2))
            row = rows.index(round(macro["box"][1], 2))
            check.expect((column, row) == (bank // 2, bank % 2),
                         f"{macro['name']} in column {column} and row {row}, expected {bank // 2} and {bank % 2}")
        channel = rows[1] - rows[0] - height
        check.expect(channel >= 2 * MIN_CHANNEL, f"the channel is {channel:.1f} um, expected at least {2 * MIN_CHANNEL}")
        return
    check.expect(abs(rows[2] - rows[1] - height - BACK_GAP) < TOLERANCE,
                 f"middle rows are {rows[2] - rows[1] - height:.2f} um apart, expected {BACK_GAP}")
    south_channel = rows[1] - rows[0] - height
    north_channel = rows[3] - rows[2] - height
    check.expect(min(south_channel, north_channel) >= MIN_CHANNEL and abs(south_channel - north_channel) < 4.0,
                 f"channels are {south_channel:.1f} and {north_channel:.1f} um, expected equal and at least {MIN_CHANNEL}")


def check_keepouts(report, check, variant):
    macros = report["macros"]
    crowded = [m["name"] for m in macros
               if any(overlaps(grown(m["box"], HALO - TOLERANCE), row) for row in report["rows"])]
    check.expect(not crowded, f"rows inside the {HALO} um halo of {', '.join(crowded[:4])}")
    blockages = VARIANTS[variant]["soft_blockages"]
    check.expect(len(report["soft_blockages"]) == blockages,
                 f"{len(report['soft_blockages'])} soft blockages at the channel mouths, expected {blockages}")


def edge_of(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get), centre_x, centre_y


def check_pins(report, check, variant):
    die = report["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    groups = [
        (r"iq_", "west", None),
        (r"trig_out|evt_|rd_", "east", None),
        (r"ring_", "north", "west_half"),
        (r"scan_|test_mode", "south", "west_half"),
        (r"clk$|rst_n$", "south", "corner"),
    ]
    iq_centres = []
    for pin in report["pins"]:
        name = pin["name"]
        if name in SUPPLY_PINS:
            check.expect(pin["layer"] == "TopMetal1", f"supply pin {name} on {pin['layer']}, expected TopMetal1")
            continue
        check.expect(pin["layer"] in PIN_LAYERS, f"pin {name} on {pin['layer']}")
        edge, x, y = edge_of(pin["box"], die)
        for pattern, side, where in groups:
            if not re.match(pattern, name):
                continue
            check.expect(edge == side, f"pin {name} on the {edge} edge, expected {side}")
            if where == "west_half":
                check.expect(x < die[0] + width / 2, f"pin {name} is not in the west half")
            if where == "corner":
                check.expect(x < die[0] + 50.0, f"pin {name} is {x - die[0]:.1f} um from the southwest corner")
            break
        if name.startswith("iq_"):
            iq_centres.append(y)
    if iq_centres:
        middle = (min(iq_centres) + max(iq_centres)) / 2
        check.expect(abs(middle - (die[1] + height / 2)) < 0.05 * height, "I/Q pins are not centred on the west edge")


def check_layers(report, check, variant):
    low, high = report["signal_layers"]
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"signal routing {low} to {high} leaves Metal1 to Metal5")
    check.expect("TopMetal2" not in report["supply_layers"], "supply shapes on TopMetal2")
    extra = set(report["supply_layers"]) - SUPPLY_LAYERS
    check.expect(not extra, f"supply shapes on {', '.join(sorted(extra))}")


def check_chains(report, check, variant):
    chains = report["chains"]
    check.expect(len(chains) == CHAINS, f"{len(chains)} scan chains, expected {CHAINS}")
    stitched = 0
    lengths = []
    for chain in chains:
        index = re.search(r"\[(\d+)\]", chain["scan_in"]).group(1)
        check.expect(chain["scan_out"] == f"scan_out[{index}]",
                     f"chain from {chain['scan_in']} ends at '{chain['scan_out']}'")
        flops = chain["flops"]
        stitched += len(flops)
        if not flops:
            check.expect(False, f"chain {index} is empty")
            continue
        domains = {domain for _, domain in flops}
        expected = "ring_clk" if int(index) == RING_CHAIN else "clk"
        check.expect(domains == {expected}, f"chain {index} holds flops of {sorted(domains)}, expected only {expected}")
        check.expect(not FIRST_STAGE.search(flops[-1][0]), f"chain {index} ends on the first stage {flops[-1][0]}")
        if expected == "clk":
            lengths.append(len(flops))
    check.expect(stitched == report["scan_flops"], f"{stitched} of {report['scan_flops']} scan flops are stitched")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1,
                     f"sample-domain chains run from {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="floorplan.json from flow/report_floorplan.tcl")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="released",
                        help="memory configuration whose outline and macro field apply")
    arguments = parser.parse_args()
    opener = gzip.open if arguments.report.endswith(".gz") else open
    with opener(arguments.report, "rt") as handle:
        report = json.load(handle)

    check = Checker()
    for step in (check_outline, check_macros, check_keepouts, check_pins, check_layers, check_chains):
        step(report, check, arguments.variant)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {check.passed} passed, {len(check.failures)} failed "
          f"({arguments.report}, {arguments.variant} configuration)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
