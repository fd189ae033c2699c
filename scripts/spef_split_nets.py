#!/usr/bin/env python3
"""List the nets of a SPEF file whose pins are not all joined by resistors."""
import argparse
import sys


def split_nets(path):
    names = {}
    found = []
    section = None
    net = None
    pins = []
    resistors = []
    in_name_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
                continue
            if in_name_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if line.strip():
                    in_name_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = []
                resistors = []
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                parent = {}

                def root(node):
                    parent.setdefault(node, node)
                    while parent[node] != node:
                        node = parent[node]
                    return node

                for first, second in resistors:
                    parent[root(first)] = root(second)
                if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
                    found.append(names.get(net, net))
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    raise SystemExit(f"{path}: cannot read resistor line '{line.strip()}'")
                resistors.append((fields[1], fields[2]))
    if net is None:
        raise SystemExit(f"{path}: no *D_NET found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    args = parser.parse_args()
    found = split_nets(args.spef)
    if found:
        print(f"spef_split_nets: {len(found)} nets with pins not joined by resistors in {args.spef}: "
              + " ".join(found[:10]))
        sys.exit(1)
    print(f"spef_split_nets: every net's pins are joined in {args.spef}")


if __name__ == "__main__":
    main()
