#!/usr/bin/env python3
import argparse
import re
import sys

# A report line with input pins: fanout, delay, time, edge, pin, cell
LINE = re.compile(r"^\s*(?:\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not end or not slack:
            raise ValueError("path from %s has no endpoint or slack" % start)
        arrival = block.split("data arrival time")[0]
        rows = [LINE.match(line) for line in arrival.splitlines()]
        rows = [row.groups() for row in rows if row]
        yield start, end.group(1), float(slack.group(1)), rows


def profile(start, rows):
    # The data path begins at the start point's clock pin, or at the port. A
    # row on the same instance as the row before is a cell arc, any other row
    # is the wire into an input pin. The launching register's own arc is not
    # counted in the depth.
    instances = [row[2].rsplit("/", 1)[0] for row in rows]
    first = next((index for index, name in enumerate(instances) if name == start or rows[index][2] == start), None)
    if first is None:
        raise ValueError("start point %s not found in its path" % start)
    data = rows[first:]
    instances = instances[first:]
    total = float(data[-1][1]) - (float(data[0][1]) - float(data[0][0]))
    wire = 0.0
    arcs = 0
    for index in range(1, len(data)):
        if instances[index] == instances[index - 1]:
            arcs += 1
        else:
            wire += float(data[index][0])
    launch = 1 if data[0][3] != "in" else 0
    return arcs - launch, total, wire


def main():
    parser = argparse.ArgumentParser(description="Depth and wire share of the paths in a timing report "
                                     "written with -fields {input_pins}")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    text = open(args.report).read()
    found = list(paths(text))
    if not found:
        print("path_profile: no paths in %s" % args.report)
        return 1
    print("%8s  %5s  %8s  %6s  %s" % ("slack", "depth", "delay", "wire", "start -> end"))
    for start, end, slack, rows in sorted(found, key=lambda path: path[2])[:args.count]:
        depth, total, wire = profile(start, rows)
        share = wire / total if total > 0 else 0.0
        print("%8.3f  %5d  %8.3f  %5.0f%%  %s -> %s" % (slack, depth, total, 100 * share, start, end))
    return 0


if __name__ == "__main__":
    sys.exit(main())
