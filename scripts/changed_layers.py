#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CUT = re.compile(r"^(Via\d|TopVia\d)", re.IGNORECASE)


class DefError(Exception):
    pass


# DEF READER
# Only what a mask comparison needs: each routed net's wiring statements by
# layer, the vias that the DEF defines, and the components' masters and places.
def read_def(path):
    text = open(path).read()
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.findall(r"\b(?:LAYER|LAYERS)\s+(\S+)(?:\s+(\S+)\s+(\S+))?", entry)
            cut = [layer for group in layers for layer in group if layer and CUT.match(layer)]
            vias[name.group(1)] = cut[0] if cut else None

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise DefError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            components[fields[1]] = (fields[2], place.groups() if place else None)

    wiring = defaultdict(set)
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M)
        if not section:
            raise DefError(f"{path}: no {kind} section")
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            for statement in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(.*?)(?=\s+(?:NEW|\+|$))", entry, re.S):
                words = statement.split()
                if not words:
                    continue
                layer = words[0]
                body = " ".join(words[1:])
                wiring[layer].add((kind, name.group(1), body))
                for via in re.findall(r"\)\s+([A-Za-z]\S*)", " " + body):
                    if via in ("RECT", "MASK", "SHAPE"):
                        continue
                    cut = vias.get(via) or (CUT.match(via).group(1) if CUT.match(via) else None)
                    if cut is None:
                        raise DefError(f"{path}: no cut layer for via {via}")
                    wiring[cut].add((kind, name.group(1), via + " " + body))
    return components, wiring


def main():
    parser = argparse.ArgumentParser(description="Layers whose wires or vias differ between two DEFs of one design.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base_components, base_wiring = read_def(arguments.base)
    components, wiring = read_def(arguments.changed)
    with open(arguments.report, "w") as report:
        report.write(f"base {arguments.base}\nchanged {arguments.changed}\n\n")
        moved = [name for name in base_components if components.get(name) != base_components[name]]
        added = [name for name in components if name not in base_components]
        report.write(f"components: {len(base_components)} in the base, {len(added)} added, "
                     f"{len(moved)} removed, moved or with another master\n\n")
        report.write(f"{'layer':<10} {'base':>9} {'changed':>9} {'removed':>8} {'added':>8} {'nets':>6}\n")
        changed_layers = []
        for layer in sorted(set(base_wiring) | set(wiring)):
            before = base_wiring.get(layer, set())
            after = wiring.get(layer, set())
            removed = before - after
            new = after - before
            nets = {entry[1] for entry in removed | new}
            report.write(f"{layer:<10} {len(before):>9} {len(after):>9} {len(removed):>8} {len(new):>8} {len(nets):>6}\n")
            if removed or new:
                changed_layers.append(layer)
        report.write(f"\nlayers changed: {' '.join(changed_layers) if changed_layers else 'none'}\n")
    print(f"changed_layers: {' '.join(changed_layers) if changed_layers else 'none'}; "
          f"{len(added)} components added, {len(moved)} removed or moved")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"changed_layers: {error}")
