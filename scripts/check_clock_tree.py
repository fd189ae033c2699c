#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("slow", "typ", "fast")


def clock_path_slew_limits(sdc_files):
    """Limits from set_max_transition -clock_path, by clock name (None for all)."""
    limits = []
    pattern = re.compile(r"^\s*set_max_transition\s+(.*)$")
    for path in sdc_files:
        with open(path) as sdc:
            for line in sdc:
                match = pattern.match(line.split("#")[0])
                if not match or "-clock_path" not in match.group(1):
                    continue
                words = match.group(1).replace("[", " ").replace("]", " ").split()
                value = next(float(word) for word in words if re.fullmatch(r"[0-9.]+", word))
                clocks = [word for word in words if word not in ("-clock_path", "get_clocks") and
                          not word.startswith("-") and not re.fullmatch(r"[0-9.]+", word)]
                limits.append((value, clocks or None, path))
    return limits


def measure(args, mode, sdc, corner, folder):
    table = os.path.join(folder, "%s_%s.tsv" % (mode, corner))
    spef = (args.spef or "").replace("{corner}", corner)
    environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_SPEF=spef, CHECK_SDC=sdc,
                       CHECK_CORNER=corner, CHECK_OUT=table)
    log = os.path.join(folder, "%s_%s.log" % (mode, corner))
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/clock_arrivals.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(table):
        with open(log) as output:
            tail = output.readlines()[-15:]
        raise RuntimeError("openroad failed for %s at %s:\n%s" % (mode, corner, "".join(tail)))
    with open(table) as data:
        return list(csv.DictReader(data, delimiter="\t"))


def judge(rows, mode, corner, args, slew_limits, lines):
    failures = []
    sinks = [row for row in rows if row["kind"] == "sink"]
    unclocked = [row["pin"] for row in sinks if row["clock"] == "-"]
    if unclocked:
        failures.append("%s %s: %d sink pins get no clock, first %s" % (mode, corner, len(unclocked), unclocked[0]))
    by_clock = {}
    for row in sinks:
        if row["clock"] != "-":
            by_clock.setdefault(row["clock"], []).append(row)
    if not by_clock:
        failures.append("%s %s: no clocked sink found" % (mode, corner))

    for clock, rows_of_clock in sorted(by_clock.items()):
        late = max(rows_of_clock, key=lambda row: float(row["late_ns"]))
        # Skew is taken between arrivals midway between early and late, so the
        # derates applied to the whole tree do not count as skew.
        middle = sorted(rows_of_clock, key=lambda row: float(row["early_ns"]) + float(row["late_ns"]))
        first = middle[0]
        last = middle[-1]
        skew = (float(last["early_ns"]) + float(last["late_ns"]) - float(first["early_ns"]) - float(first["late_ns"])) / 2
        insertion = float(late["late_ns"])
        lines.append("%-6s %-5s %-9s sinks %5d  insertion %.3f ns (%s)  skew %.3f ns (%s to %s)" % (
            mode, corner, clock, len(rows_of_clock), insertion, late["pin"], skew, first["pin"], last["pin"]))
        if insertion > args.max_insertion:
            failures.append("%s %s %s: insertion delay %.3f ns at %s exceeds %.3f ns" % (
                mode, corner, clock, insertion, late["pin"], args.max_insertion))
        if skew > args.max_skew:
            failures.append("%s %s %s: skew %.3f ns between %s and %s exceeds %.3f ns" % (
                mode, corner, clock, skew, first["pin"], last["pin"], args.max_skew))

    tree = [row for row in rows if row["kind"] == "tree"]
    if tree:
        worst = max(tree, key=lambda row: float(row["slew_ns"]))
        lines.append("%-6s %-5s clock pins %5d  worst slew %.3f ns (%s)" % (
            mode, corner, len(tree), float(worst["slew_ns"]), worst["pin"]))
    for limit, clocks, source in slew_limits:
        over = [row for row in tree if float(row["slew_ns"]) > limit]
        if over:
            worst = max(over, key=lambda row: float(row["slew_ns"]))
            failures.append("%s %s: %d clock pins over the %.3f ns clock-path slew limit of %s, worst %.3f ns at %s" % (
                mode, corner, len(over), limit, source, float(worst["slew_ns"]), worst["pin"]))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and clock-path slew of a built tree")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="extracted parasitics, with {corner} in the name for a file a corner; "
                        "without them placement estimates are used")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--max-insertion", type=float, default=3.0, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns")
    parser.add_argument("--report")
    args = parser.parse_args()

    modes = [entry.split("=", 1) for entry in args.mode]
    corners = args.corner or list(CORNERS)
    paths = [args.odb] + [(args.spef or "").replace("{corner}", corner) for corner in corners]
    for path in paths:
        if path and not os.path.exists(path):
            print("check_clock_tree: FAIL, %s does not exist" % path)
            return 1

    lines = []
    failures = []
    with tempfile.TemporaryDirectory(prefix="clock_tree_") as folder:
        for mode, sdc in modes:
            slew_limits = clock_path_slew_limits([sdc])
            if not slew_limits:
                lines.append("%-6s no set_max_transition -clock_path in %s" % (mode, sdc))
            for corner in corners:
                try:
                    rows = measure(args, mode, sdc, corner, folder)
                except RuntimeError as error:
                    failures.append(str(error))
                    continue
                failures.extend(judge(rows, mode, corner, args, slew_limits, lines))

    lines.append("limits: insertion %.3f ns, skew %.3f ns" % (args.max_insertion, args.max_skew))
    lines.extend("FAIL " + failure for failure in failures)
    lines.append("check_clock_tree: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
