#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from path_profile import paths, profile  # noqa: E402

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

# PATH CLASSES
# The first rule that matches a check, start point and end point names the
# class. Names are those of sign-off's endpoint table.
LOOP = r"u_track_loop\.(estimate|drift)_q\["
BANK_ENABLE = r"u_capture_ctrl\.(enable_pin_q|write_pin_q)\["
CLASSES = [
    ("reset release", r"recovery|removal", r".", r"."),
    ("loop register to loop register", r".", LOOP, LOOP),
    ("configuration into the loop", r".", r"u_config_shadow\.", LOOP),
    ("other paths into the loop", r".", r".", LOOP),
    ("configuration into the bank enables", r".", r"u_config_shadow\.", BANK_ENABLE),
    ("configuration, other paths", r".", r"u_config_shadow\.", r"."),
    ("other paths into the bank enables", r".", r".", BANK_ENABLE),
    ("evt_ready to the output registers", r".", r"^evt_ready$", r"."),
    ("rd_ready to the output registers", r".", r"^rd_ready$", r"."),
    ("event reporter", r".", r"u_event_reporter\.|^evt_", r"u_event_reporter\.|^evt_"),
    ("SRAM read", r".", r"u_sram|\.sram", r"."),
    ("CORDIC stage", r".", r"u_cordic_vec\.", r"u_cordic_vec\."),
    ("other", r".", r".", r"."),
]


def classify(check, start, end):
    for name, check_rule, start_rule, end_rule in CLASSES:
        if re.search(check_rule, check) and re.search(start_rule, start) and re.search(end_rule, end):
            return name
    raise ValueError("no class for %s %s -> %s" % (check, start, end))


def endpoint_slacks(tsv, kind):
    # slack  max|min  check  ?  slack_ns  endpoint_pin  startpoint_pin
    rows = []
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) < 7:
            raise ValueError("%s: short slack row: %s" % (tsv, line.strip()))
        start = fields[6].rsplit("/", 1)[0] if "/" in fields[6] else fields[6]
        rows.append((fields[2], float(fields[4]), fields[5], start, fields[6]))
    if not rows:
        raise ValueError("%s: no %s slack rows" % (tsv, kind))
    return rows


def table(rows, margin):
    classes = {}
    for check, slack, end, start, start_pin in rows:
        name = classify(check, start, end)
        entry = classes.setdefault(name, {"worst": None, "failing": 0, "under": 0, "count": 0})
        entry["count"] += 1
        entry["failing"] += slack < 0
        entry["under"] += slack < margin
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, check, start_pin, end)
    return classes


DEPTH_TCL = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
read_spef {spef}
set ::env(SAMPLE_PERIOD_NS) {period}
source {sdc}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
{reports}
"""


def depths(folder, worst, period, sdc, log):
    # One session at the slow corner on sign-off's own layout copy and
    # extraction, reporting the worst path of each class.
    script = Path(log).with_suffix(".tcl")
    lib_dir = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
    reports = []
    for name, (slack, check, start_pin, end) in worst.items():
        start = start_pin if "/" not in start_pin else start_pin.rsplit("/", 1)[0]
        from_arg = "[get_ports {%s}]" % start if "/" not in start_pin else "[get_pins {%s}]" % start_pin
        reports.append('puts "CLASS %s"' % name)
        reports.append("report_checks -path_delay max -from %s -to [get_pins {%s}] -fields {input_pins} -digits 3"
                       % (from_arg, end))
    script.write_text(DEPTH_TCL.format(libs="%s/sg13g2_stdcell_slow_1p08V_125C.lib %s" % (lib_dir, sram),
                                       odb=Path(folder, "layout", "final.odb"),
                                       spef=Path(folder, "parasitics", SLOW + ".spef"),
                                       period=period, sdc=sdc, reports="\n".join(reports)))
    with open(log, "w") as out:
        subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                       stdout=out, stderr=subprocess.STDOUT, check=True)
    text = open(log).read()
    found = {}
    for chunk in text.split("CLASS ")[1:]:
        name = chunk.splitlines()[0].strip()
        path = list(paths(chunk))
        if not path:
            raise ValueError("%s: no path reported for class %s" % (log, name))
        start, _, _, rows = path[0]
        found[name] = profile(start, rows)[0]
    return found


def main():
    parser = argparse.ArgumentParser(description="Path classes of a sign-off timing run at the slow and fast corners")
    parser.add_argument("folder", help="sign-off output folder, such as build/signoff/fmtrig_125")
    parser.add_argument("--margin", type=float, default=0.05, help="setup margin in ns for the 'under' count")
    parser.add_argument("--depth", action="store_true", help="report each class's worst path depth")
    parser.add_argument("--period", default="8.0")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", help="reStructuredText table to write")
    args = parser.parse_args()

    timing = Path(args.folder, "timing", "func")
    setup = table(endpoint_slacks(timing / SLOW / "sta.tsv", "max"), args.margin)
    hold = table(endpoint_slacks(timing / FAST / "sta.tsv", "min"), args.margin)

    order = [name for name, *_ in CLASSES]
    worst = {name: setup[name]["worst"] for name in order if name in setup and setup[name]["under"]}
    found = depths(args.folder, worst, args.period, args.sdc, Path(args.folder, "path_classes.log")) \
        if args.depth else {}

    lines = ["Setup and recovery at %s, func mode, sign-off's endpoint table (%s)" % (SLOW, args.folder), "",
             "=" * 38 + " " + "=" * 8 + " " + "=" * 5 + " " + "=" * 7 + " " + "=" * 7 + " " + "=" * 9 + " " + "=" * 60,
             "%-38s %8s %5s %7s %7s %9s %s" % ("class", "worst", "depth", "failing", "< " + str(args.margin), "endpoints",
                                               "worst path"),
             "=" * 38 + " " + "=" * 8 + " " + "=" * 5 + " " + "=" * 7 + " " + "=" * 7 + " " + "=" * 9 + " " + "=" * 60]
    for name in order:
        if name not in setup:
            continue
        entry = setup[name]
        slack, check, start, end = entry["worst"]
        depth = str(found[name]) if name in found else "-"
        lines.append("%-38s %+8.3f %5s %7d %7d %9d %s" % (name, slack, depth, entry["failing"], entry["under"],
                                                         entry["count"], "%s -> %s" % (start, end)))
    lines.append(lines[2])
    rule = "=" * 38 + " " + "=" * 8 + " " + "=" * 7 + " " + "=" * 9
    lines += ["", "Hold and removal at %s, func mode" % FAST, "", rule,
              "%-38s %8s %7s %9s" % ("class", "worst", "< " + str(args.margin), "endpoints"),
              rule]
    for name in order:
        if name in hold:
            entry = hold[name]
            lines.append("%-38s %+8.3f %7d %9d" % (name, entry["worst"][0], entry["under"], entry["count"]))
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
