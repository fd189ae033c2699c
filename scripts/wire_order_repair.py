import sys

import odb
from openroad import Design, Tech

# Raw operation codes of odb's wire encoding (low five bits).
OP_MASK = 0x1F
OP_RECT = 14
OP_OPERAND = 11

D = odb.dbWireDecoder
KNOWN = {D.PATH, D.POINT, D.POINT_EXT, D.TECH_VIA, D.VIA, D.RECT, D.ITERM, D.BTERM}


def raw_rects(wire):
    rects = []
    count = wire.length()
    i = 0
    while i < count:
        if wire.getOpcode(i) & OP_MASK == OP_RECT:
            values = [wire.getData(i + k) for k in range(4)]
            if any(wire.getOpcode(i + k) & OP_MASK != OP_OPERAND for k in (1, 2, 3)):
                raise SystemExit(f"wire_order_repair: RECT at {i} of net {wire.getNet().getName()} without three operands")
            rects.append(values)
            i += 4
        else:
            i += 1
    return rects


def statements(net):
    """The wire as the router wrote it: one list per PATH, or None if it has
    operations other than PATH starts, points, vias and patches."""
    wire = net.getWire()
    rects = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    result = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op not in KNOWN:
            return None
        if op == D.PATH:
            result.append([decoder.getLayer().getName(), str(decoder.getWireType()), []])
        elif not result:
            return None
        elif op == D.POINT:
            point = decoder.getPoint()
            result[-1][2].append(("point", point[0], point[1]))
        elif op == D.POINT_EXT:
            point = decoder.getPoint_ext()
            result[-1][2].append(("point", point[0], point[1], point[2]))
        elif op == D.TECH_VIA:
            result[-1][2].append(("techvia", decoder.getTechVia().getName()))
        elif op == D.VIA:
            result[-1][2].append(("via", decoder.getVia().getName()))
        elif op == D.RECT:
            if not rects:
                raise SystemExit(f"wire_order_repair: net {net.getName()} has more RECT operations than raw patches")
            result[-1][2].append(("rect", *rects.pop(0)))
        # ITERM and BTERM in an unordered wire are set again by the ordering.
    if rects:
        raise SystemExit(f"wire_order_repair: net {net.getName()} has raw patches that the decoder did not give")
    return result


def encode(net, stmts, block):
    tech = block.getTech()
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, wire_type, items in stmts:
        encoder.newPath(tech.findLayer(layer), wire_type)
        for item in items:
            if item[0] == "point":
                encoder.addPoint(*item[1:])
            elif item[0] == "techvia":
                encoder.addTechVia(tech.findVia(item[1]))
            elif item[0] == "via":
                encoder.addVia(block.findVia(item[1]))
            else:
                encoder.addRect(*item[1:])
    encoder.end()


def pin_trees(net):
    """Number of trees among the pins that the ordered wire reaches."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[root(a)] = root(b)

    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    tree_of_junction = {}
    trees = 0
    current = None
    pins = set()
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            trees += 1
            current = ("tree", trees)
        elif op in (D.JUNCTION, D.SHORT):
            trees += 1
            current = ("tree", trees)
            joined = tree_of_junction.get(decoder.getJunctionValue())
            if joined is None:
                raise SystemExit(f"wire_order_repair: net {net.getName()} has a junction to an unknown point")
            join(current, joined)
        elif op == D.ITERM:
            pin = ("iterm", decoder.getITerm().getId())
            pins.add(pin)
            join(pin, current)
        elif op == D.BTERM:
            pin = ("bterm", decoder.getBTerm().getId())
            pins.add(pin)
            join(pin, current)
        tree_of_junction[decoder.getJunctionId()] = current
    return len({root(pin) for pin in pins})


def candidate_orders(stmts):
    segments = [i for i, s in enumerate(stmts) if sum(1 for item in s[2] if item[0] == "point") > 1]
    rest = list(range(len(stmts)))
    for first in segments:
        yield [first] + [i for i in rest if i != first]
    yield rest[::-1]


# Extraction orders each wire into a tree (odb's orderWires) and writes
# the SPEF from that tree. For some of the router's encodings the ordering
# starts part of a net as a tree of its own where the shapes touch, so the
# SPEF has the net in pieces. A wire split so is written to TCL with its
# statements in the first order that joins its pins, for the extraction
# session to re-encode. Shapes, vias and patches stay as routed.
def main():
    db_path, tcl_path = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    logger = design.getLogger()

    routed = {}
    for net in block.getNets():
        if net.getWire() is not None and not net.isWireOrdered() and not net.isSpecial():
            routed[net.getName()] = statements(net)
    odb.orderWires(logger, block)
    split = sorted(name for name in routed if pin_trees(block.findNet(name)) > 1)

    chosen = {}
    for name in split:
        net = block.findNet(name)
        stmts = routed[name]
        if stmts is None:
            raise SystemExit(f"wire_order_repair: net {name} is split by the ordering, and its wire has operations this script does not re-encode")
        for order in candidate_orders(stmts):
            encode(net, [stmts[i] for i in order], block)
            if statements(net) != [stmts[i] for i in order]:
                raise SystemExit(f"wire_order_repair: net {name} does not decode as it was encoded")
            odb.orderWires(logger, block)
            if pin_trees(net) == 1:
                chosen[name] = order
                break
        else:
            raise SystemExit(f"wire_order_repair: net {name} is split by the ordering in every order tried")

    with open(tcl_path, "w") as out:
        out.write("# Generated by scripts/wire_order_repair.py: wires re-encoded in another\n")
        out.write("# statement order, with the same shapes, for the extractor's ordering.\n")
        out.write(f"# Nets split by the ordering of the router's encoding: {len(split)}\n")
        out.write("set wire_order_block [ord::get_db_block]\n")
        out.write("set wire_order_tech [ord::get_db_tech]\n")
        for name in split:
            stmts = routed[name]
            out.write(f"# {name}: statement order {' '.join(str(i) for i in chosen[name])}\n")
            out.write(f"wire_order_encode [$wire_order_block findNet {{{name}}}] {{\n")
            for i in chosen[name]:
                layer, wire_type, items = stmts[i]
                words = [f"path {layer} {wire_type}"]
                for item in items:
                    words.append(" ".join(str(v) for v in item))
                out.write("    {{" + "} {".join(words) + "}}\n")
            out.write("}\n")
    print(f"wire_order_repair: {len(routed)} routed wires, {len(split)} split by the ordering: {' '.join(split)}")


main()
