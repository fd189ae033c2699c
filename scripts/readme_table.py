#!/usr/bin/env python3
"""Markdown table of the README's targets and results from one make signoff."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_excerpts import FAST, SETUP_CHECKS, HOLD_CHECKS, SLOW, ExcerptError, loop_slack, read_endpoints  # noqa: E402

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Column, sign-off run, layout folder, revision
COLUMNS = (
    ("released base, 8.51 ns", "fmtrig", "fmtrig", "base"),
    ("released base, 8.0 ns", "fmtrig_125", "fmtrig", "base"),
    ("released ECO, 8.51 ns", "fmtrig_eco", "eco_layout", "eco"),
    ("released ECO, 8.0 ns", "fmtrig_125_eco", "eco_layout", "eco"),
    ("compact base, 8.51 ns", "fmtrig_compact", "fmtrig_compact", "base"),
    ("compact base, 8.0 ns", "fmtrig_compact_125", "fmtrig_compact", "base"),
    ("compact ECO, 8.51 ns", "fmtrig_compact_eco", "eco_layout_compact", "eco"),
    ("compact ECO, 8.0 ns", "fmtrig_compact_125_eco", "eco_layout_compact", "eco"),
)

LIMITS = {
    "verdict": "SIGNOFF PASS",
    "setup": ">= +0.10 ns at 8.51 ns; >= +0.05 ns at 8.0 ns",
    "hold": ">= +0.05 ns",
    "recovery": "at 8.0 ns: recovery >= +0.15 ns base, +0.05 ns ECO; removal >= +0.05 ns",
    "shift": ">= 0 at 40 ns",
    "loop": ">= +0.2 ns at 8.51 ns; >= +0.10 ns at 8.0 ns",
    "bench": "117.5 MS/s, 125 MS/s at 8.0 ns; constant, <= 18 cycles",
    "ir": "<= 3% per rail",
    "power": "54.0 mW base, 53.4 mW ECO; at 8.0 ns 57.4 and 56.8 mW",
    "drc": "0, no waiver",
    "coverage": "90%; 26 of 30 and 14 of 20",
    "clock": "<= 3.0 ns; <= 0.6 ns",
    "die": "2:1 at 53%; compact die at most 2,890,000 um2",
    "spares": "hop hold groups at half again of its need; metal only, no cell added, removed or moved",
}

ROWS = (
    ("verdict", "sign-off verdict"),
    ("setup", "setup, `func`, slow corner, 5% OCV"),
    ("hold", "hold, `func`, fast corner"),
    ("recovery", "recovery slow, removal fast"),
    ("shift", "setup and hold, `shift`"),
    ("loop", "worst path into the loop registers, slow"),
    ("bench", "throughput; trigger latency"),
    ("ir", "static IR drop"),
    ("power", "power, workload"),
    ("drc", "DRC violations"),
    ("coverage", "coverage lines, branches; mutants all, control"),
    ("clock", "clock insertion and skew at the slow corner (sign-off's figures)"),
    ("die", "die; starting utilization (`floorplan_start.json`)"),
    ("spares", "spare cells; ECO"),
)


class TableError(Exception):
    pass


def percent(value):
    return f"{value:.1f}%"


def ns(value):
    return f"{value:+.3f} ns"


def figure(report, key):
    if key not in report["figures"]:
        raise TableError(f"{report['name']}: no figure {key}")
    return report["figures"][key]


def first_line(path, pattern):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    for line in path.read_text().splitlines():
        found = re.match(pattern, line)
        if found:
            return found
    raise TableError(f"{path}: no line matches {pattern}")


def cells(build, run, layout, revision):
    folder = build / "signoff" / run
    path = folder / "report.json"
    if not path.is_file():
        raise TableError(f"{path}: missing")
    report = json.loads(path.read_text())
    report.setdefault("name", run)
    values = {}

    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
    values["verdict"] = f"SIGNOFF {report['verdict']}" + (f" ({', '.join(failed)})" if failed else "")

    values["setup"] = ns(figure(report, "setup_slack_func_slow_1p08V_125C_ns"))
    values["hold"] = ns(figure(report, "hold_slack_func_fast_1p32V_m40C_ns"))
    shift_setup = min(figure(report, f"setup_slack_shift_{corner}_ns") for corner in CORNERS)
    shift_hold = min(figure(report, f"hold_slack_shift_{corner}_ns") for corner in CORNERS)
    values["shift"] = f"{ns(shift_setup)}, {ns(shift_hold)}"

    # Recovery, removal and the loop, as in the timing excerpts
    timing = folder / "timing"
    slow = read_endpoints(timing / "func" / SLOW / "sta.tsv")[0]
    fast = read_endpoints(timing / "func" / FAST / "sta.tsv")[0]
    recovery = [row["slack"] for row in slow if row["check"] == "recovery"]
    removal = [row["slack"] for row in fast if row["check"] == "removal"]
    if not recovery or not removal:
        raise TableError(f"{timing}: no recovery or removal check")
    values["recovery"] = f"{ns(min(recovery))}, {ns(min(removal))}"
    overall, _ = loop_slack(slow, "max", SETUP_CHECKS, timing / "func" / SLOW / "sta.tsv")
    values["loop"] = ns(float(overall[0]))

    values["bench"] = (f"{figure(report, 'bench_min_throughput_msps'):.2f} MS/s; "
                       f"{figure(report, 'bench_max_trigger_latency_cycles'):.0f} cycles")
    values["ir"] = f"{figure(report, 'ir_drop_pct'):.2f}% ({figure(report, 'ir_drop_mv'):.1f} mV)"
    values["power"] = f"{figure(report, 'power_mw'):.1f} mW"
    values["drc"] = f"{figure(report, 'drc_violations'):.0f}"
    values["coverage"] = (f"{percent(figure(report, 'lines_percent'))}, {percent(figure(report, 'branches_percent'))}; "
                          f"{percent(figure(report, 'mutants_percent'))}, {percent(figure(report, 'control_mutants_percent'))}")
    values["clock"] = f"{figure(report, 'clock_latency_ns'):.3f} ns; {figure(report, 'clock_skew_ns'):.3f} ns"

    base = "fmtrig_compact" if "compact" in layout else "fmtrig"
    plan = json.loads((build / base / "reports" / "floorplan_start.json").read_text())
    width, height = plan["die_um"]
    share = 100 * (plan["cell_area_um2"] + plan["macro_area_um2"]) / plan["core_area_um2"]
    values["die"] = f"{width:,.2f} x {height:,.2f} um; {share:.2f}%"

    if revision == "base":
        spares = build / layout / "reports" / "spares.rpt"
        logic = first_line(spares, r"spare logic cells\s+(\d+)").group(1)
        flops = first_line(spares, r"spare flops\s+(\d+)").group(1)
        values["spares"] = f"{int(logic):,} logic, {int(flops):,} flops"
    else:
        size = build / layout / "reports" / "eco_size.rpt"
        used = first_line(size, r"spares used\s+(\d+)").group(1)
        touched = first_line(size, r"cells added, removed or moved\s+(\d+)").group(1)
        layers = first_line(build / layout / "reports" / "changed_layers.rpt", r"layers changed: (.+)").group(1).split()
        metals = [layer for layer in layers if layer.startswith("Metal")]
        vias = [layer for layer in layers if layer.startswith("Via")]
        if len(metals) + len(vias) != len(layers):
            raise TableError(f"{layout}: changed layers {layers} are not all metal or via layers")
        values["spares"] = (f"{int(used):,} spares used; {touched} cells added, removed or moved; "
                            f"{metals[0]} to {metals[-1]}, {vias[0]} to {vias[-1]}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder of the run, with signoff/ and the layout folders")
    args = parser.parse_args()
    try:
        columns = [cells(args.build, run, layout, revision) for _, run, layout, revision in COLUMNS]
    except (TableError, ExcerptError, OSError, KeyError, ValueError) as error:
        print(f"readme_table: {error}", file=sys.stderr)
        return 1

    print("| target | limit | " + " | ".join(label for label, *_ in COLUMNS) + " |")
    print("|---" * (len(COLUMNS) + 2) + "|")
    for key, label in ROWS:
        shown = []
        for index, column in enumerate(columns):
            same = index % 2 == 1 and key in ("die", "spares") and column[key] == columns[index - 1][key]
            same = same or (key == "die" and index > 0 and column[key] == columns[index - 1][key])
            shown.append("same" if same else column[key])
        print(f"| {label} | {LIMITS[key]} | " + " | ".join(shown) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
