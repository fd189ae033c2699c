#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
LISTED = 10

SETUP_CHECKS = ("setup", "output setup")
HOLD_CHECKS = ("hold", "output hold")
LOOP_ENDPOINT = re.compile(r"u_track_loop\.(estimate|drift)_q\[\d+\]/D")
LOOP_REGISTER = re.compile(r"u_track_loop\.(estimate|drift)_q\[\d+\]")

# Rows of a full_clock_expanded report with slew, cap and fanout fields
NUMBER = r"(-?\d+\.\d+)"
CELL_ROW = re.compile(rf"^\s*(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[v^]\s+(\S+)\s+\((.+)\)$")
PIN_ROW = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[v^]\s+(\S+)\s+\((.+)\)$")
TOTAL_ROW = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
LABEL_ROW = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+(?:[v^]\s+)?(\S.*)$")
HEADER = re.compile(r"^(Endpoint|Path Group|Path Type): |^\s+\(.+\)$|^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$|^-+$")


class ExcerptError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# ENDPOINT TABLE
def read_endpoints(path):
    if not path.is_file():
        raise ExcerptError(f"{path}: missing")
    endpoints = []
    worst = {}
    last = None
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            try:
                if fields[0] == "slack":
                    side, check, port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or port not in ("0", "1") or not end or not start:
                        raise ValueError
                    endpoints.append({"side": side, "check": check, "slack": finite(slack), "end": end, "start": start})
                elif fields[0] == "worst":
                    side, slack = fields[1:]
                    if side not in ("max", "min"):
                        raise ValueError
                    worst[side] = finite(slack)
            except ValueError:
                raise ExcerptError(f"{path}:{number}: can't read {line.strip()[:120]!r}") from None
    if last != "end":
        raise ExcerptError(f"{path}: ends without its 'end' row, so it is cut short")
    for side, checks in (("max", SETUP_CHECKS), ("min", HOLD_CHECKS)):
        if side not in worst:
            raise ExcerptError(f"{path}: no 'worst {side}' row")
        if not any(row["check"] in checks for row in endpoints if row["side"] == side):
            raise ExcerptError(f"{path}: no {' or '.join(checks)} rows")
        lowest = min(row["slack"] for row in endpoints if row["side"] == side)
        if abs(lowest - worst[side]) > 1e-6:
            raise ExcerptError(f"{path}: worst {side} {worst[side]} differs from the lowest row, {lowest}")
    return endpoints, worst


# PATH REPORT
def read_paths(path):
    if not path.is_file():
        raise ExcerptError(f"{path}: missing")
    paths = []
    current = None
    with path.open() as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("Startpoint: "):
                if current:
                    raise ExcerptError(f"{where}: new path before the slack of the one at line {current['line']}")
                current = {"line": number, "start": line.split()[1], "rows": [], "arrival": None, "slack": None}
                continue
            if current is None:
                if line.strip() and not line.startswith("[WARNING "):
                    raise ExcerptError(f"{where}: can't read {line[:120]!r} outside a path")
                continue
            if not line.strip() or HEADER.match(line):
                continue
            if match := CELL_ROW.match(line):
                row = {"kind": "cell", "delay": float(match[4]), "time": float(match[5]), "pin": match[6], "cell": match[7]}
            elif match := PIN_ROW.match(line):
                row = {"kind": "pin", "delay": float(match[2]), "time": float(match[3]), "pin": match[4], "cell": match[5]}
            elif match := TOTAL_ROW.match(line):
                if match[2] == "data arrival time" and current["arrival"] is None:
                    current["arrival"] = float(match[1])
                elif match[2].startswith("slack"):
                    if current["arrival"] is None:
                        raise ExcerptError(f"{where}: slack before the data arrival time")
                    current["slack"] = float(match[1])
                    paths.append(current)
                    current = None
                continue
            elif match := LABEL_ROW.match(line):
                row = {"kind": "label", "delay": float(match[1]), "time": float(match[2]), "pin": None, "cell": match[3]}
            else:
                raise ExcerptError(f"{where}: can't read {line[:120]!r}")
            if current["arrival"] is None:
                current["rows"].append(row)
    if current:
        raise ExcerptError(f"{path}: the path at line {current['line']} has no slack, so the report is cut short")
    if not paths:
        raise ExcerptError(f"{path}: no paths")
    return paths


# Logic depth counts every cell between the launch and the endpoint, buffers
# included. The wire share is the net delay over the delay from the launch
# (clock pin or input external delay) to the endpoint. A report without input
# pins folds each net's delay into the next cell's row, so it has no share.
def path_shape(path, where):
    rows = path["rows"]
    launch = next((index for index, row in enumerate(rows) if row["cell"] == "input external delay"), None)
    if launch is None:
        launch = next((index for index, row in enumerate(rows)
                       if row["pin"] and instance_of(row["pin"]) == path["start"]), None)
    if launch is None:
        raise ExcerptError(f"{where}: can't find the launch of the path at line {path['line']}")
    data = rows[launch + 1:]
    if not data:
        raise ExcerptError(f"{where}: the path at line {path['line']} has no data rows")
    delay = path["arrival"] - rows[launch]["time"]
    wire = sum(row["delay"] for row in data if row["kind"] == "pin")
    cells = [index for index, row in enumerate(data) if row["kind"] == "cell"
             and row["cell"] not in ("in", "out") and instance_of(row["pin"]) != path["start"]]
    listed = all(data[index - 1]["kind"] == "pin" for index in cells)
    share = f"{wire / delay:.0%}" if listed and delay > 0 else "no input pins"
    return {"end": data[-1]["pin"], "depth": len(cells), "share": share}


def find_path(paths, row, where):
    for path in paths:
        if path["start"] != instance_of(row["start"]) or abs(path["slack"] - row["slack"]) > 6e-5:
            continue
        shape = path_shape(path, where)
        if shape["end"] == row["end"]:
            return shape
    return None


# TRACKING LOOP
def loop_slack(endpoints, side, checks, where):
    rows = [row for row in endpoints
            if row["side"] == side and row["check"] in checks and LOOP_ENDPOINT.fullmatch(row["end"])]
    if not rows:
        raise ExcerptError(f"{where}: no endpoint matches {LOOP_ENDPOINT.pattern}")
    rows.sort(key=lambda row: row["slack"])
    overall = rows[0]
    from_loop = [row for row in rows if LOOP_REGISTER.fullmatch(instance_of(row["start"]))]
    others = [row for row in rows if row not in from_loop]
    # The table keeps only the worst path into each endpoint. The worst path
    # from the loop registers is known only where it is also the worst into
    # its endpoint and no other endpoint could hide a worse one.
    if from_loop and (not others or from_loop[0]["slack"] <= others[0]["slack"]):
        own = (f"{from_loop[0]['slack']:.3f}", from_loop[0]["start"], from_loop[0]["end"])
    elif from_loop:
        own = (f"{others[0]['slack']:.3f} to {from_loop[0]['slack']:.3f}",
               "not resolved: paths from other registers are worse into some endpoints", "")
    else:
        own = (f"at least {overall['slack']:.3f}",
               "not in the reports: every endpoint's worst path starts elsewhere", "")
    return (f"{overall['slack']:.3f}", overall["start"], overall["end"]), own


# RST
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *map(line, rows), rule, ""]


def title(text, mark):
    return [text, mark * len(text), ""]


def excerpt(run, name):
    timing = run / "timing"
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            tables[mode, corner] = read_endpoints(timing / mode / corner / "sta.tsv")

    lines = title(f"Timing of {name}", "=")
    lines += [f"Generated by scripts/timing_excerpts.py from sign-off's own reports in {run}/timing, one session for each mode and corner.",
              "Slacks are in ns.", ""]

    lines += title("Worst slack", "-")
    rows = []
    for (mode, corner), (endpoints, worst) in tables.items():
        lowest = {}
        for check in ("recovery", "removal"):
            found = [row["slack"] for row in endpoints if row["check"] == check]
            lowest[check] = f"{min(found):.3f}" if found else "none"
        rows.append((mode, corner, f"{worst['max']:.3f}", f"{worst['min']:.3f}",
                     lowest["recovery"], lowest["removal"], len(endpoints)))
    lines += table(("mode", "corner", "setup", "hold", "recovery", "removal", "checks"), rows)

    lines += title("Tracking loop", "-")
    lines += ["Endpoints u_track_loop.estimate_q[*]/D and u_track_loop.drift_q[*]/D, setup at",
              f"{SLOW} and hold at {FAST}. The rows marked loop take only paths that start",
              "at those registers.", ""]
    rows = []
    for mode in MODES:
        for check, corner, side, checks in (("setup", SLOW, "max", SETUP_CHECKS), ("hold", FAST, "min", HOLD_CHECKS)):
            where = timing / mode / corner / "sta.tsv"
            overall, own = loop_slack(tables[mode, corner][0], side, checks, where)
            rows.append((mode, check, "any", *overall))
            rows.append((mode, check, "loop", *own))
    lines += table(("mode", "check", "from", "slack", "start", "end"), rows)

    for mode in MODES:
        report = timing / mode / SLOW / "setup.rpt"
        paths = read_paths(report)
        endpoints = tables[mode, SLOW][0]
        worst = sorted((row for row in endpoints if row["side"] == "max" and row["check"] in SETUP_CHECKS),
                       key=lambda row: row["slack"])[:LISTED]
        rows = []
        for row in worst:
            shape = find_path(paths, row, report)
            shown = (shape["depth"], shape["share"]) if shape else ("not in setup.rpt", "")
            rows.append((f"{row['slack']:.3f}", row["start"], row["end"], *shown))
        lines += title(f"Worst setup endpoints, {mode}, {SLOW}", "-")
        lines += table(("slack", "start", "end", "depth", "wire"), rows)

    for mode in MODES:
        endpoints = tables[mode, FAST][0]
        worst = sorted((row for row in endpoints if row["side"] == "min" and row["check"] in HOLD_CHECKS),
                       key=lambda row: row["slack"])[:LISTED]
        lines += title(f"Worst hold endpoints, {mode}, {FAST}", "-")
        lines += table(("slack", "start", "end"), [(f"{row['slack']:.3f}", row["start"], row["end"]) for row in worst])

    lines += ["Depth counts the cells between launch and endpoint, buffers included, and wire is the",
              "share of net delay in the path delay, both from setup.rpt, which holds five paths of",
              "each path group. Where setup.rpt lists no input pins, each net's delay is folded into",
              "the delay of the cell that it drives, so the share can't be taken from it.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Short timing excerpt (rst) of one sign-off run")
    parser.add_argument("run", type=Path, help="sign-off folder, for example build/signoff/fmtrig")
    parser.add_argument("--name", help="revision named in the title; default: the folder's name")
    parser.add_argument("--out", type=Path, help="write here instead of standard output")
    args = parser.parse_args()
    try:
        text = excerpt(args.run, args.name or args.run.resolve().name)
    except (ExcerptError, OSError) as error:
        print(f"timing_excerpts: {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
