# Wires of the nets in RC_NETS encoded again as trees, in the database RC_ODB, rewritten in place
# The detailed router writes every segment and via of a net as a path of its own and leaves the
# extraction to join them where their ends meet. At some joins the extraction leaves part of the net
# unreached: a via between two segments of its lower layer, a segment that ends inside another, or a
# Metal3 segment stacked on a Metal2 one. The same shapes are written here as one tree from the driver,
# split where another shape of the layer meets them, with every join a junction of the encoding.
import os
import re
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), os.environ["RC_ODB"])
if db is None or db.getChip() is None:
    sys.exit("rc_rewrite: cannot read " + os.environ["RC_ODB"])
block = db.getChip().getBlock()
with open(os.environ["RC_NETS"]) as stream:
    names = stream.read().split()

Decoder = odb.dbWireDecoder

# The decoder gives a patch's place but not its box, so the boxes come from a DEF of the database.
definition = os.environ["RC_ODB"] + ".def"
odb.write_def(block, definition)
patches = {}
net_name = None
with open(definition) as stream:
    for line in stream:
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net_name = start.group(1)
        if net_name in names and "RECT" in line:
            patch = re.match(r"\s*(?:NEW|\+ ROUTED|\+ FIXED)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", line)
            if patch is None:
                sys.exit("rc_rewrite: cannot read this patch: " + line.strip())
            layer, x, y, *box = patch.groups()
            patches.setdefault(net_name, []).append((layer, (int(x), int(y)), tuple(int(value) for value in box)))
os.remove(definition)


def decode(wire):
    segments, vias, rects = [], [], []
    decoder = Decoder()
    decoder.begin(wire)
    layer, point = None, None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return segments, vias, rects
        if opcode in (Decoder.PATH, Decoder.SHORT, Decoder.VWIRE):
            layer, point = decoder.getLayer(), None
            if decoder.getWireType() != "ROUTED" and decoder.getWireType() != "FIXED":
                sys.exit(f"rc_rewrite: wire type {decoder.getWireType()} is not handled")
        elif opcode == Decoder.JUNCTION:
            sys.exit("rc_rewrite: a wire with junctions is not handled")
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            values = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
            new = (values[0], values[1])
            if point is not None and new != point:
                segments.append((layer, point, new))
            point = new
        elif opcode == Decoder.TECH_VIA:
            via = decoder.getTechVia()
            vias.append((via, point))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == Decoder.VIA:
            sys.exit("rc_rewrite: a block via is not handled")
        elif opcode == Decoder.RECT:
            rects.append((layer, point))
        elif opcode in (Decoder.RULE, Decoder.ITERM, Decoder.BTERM):
            sys.exit(f"rc_rewrite: opcode {opcode} is not handled")


def rewrite(net):
    segments, vias, places = decode(net.getWire())
    rects = [(block.getDataBase().getTech().findLayer(layer), point, box)
             for layer, point, box in patches.get(net.getName(), [])]
    if sorted((layer.getName(), point) for layer, point in places) != \
            sorted((layer.getName(), point) for layer, point, box in rects):
        sys.exit(f"rc_rewrite: the patches of {net.getName()} in the DEF are not those of its wire")

    # Nodes by layer and point; segments split at every node of their layer inside them
    nodes = set()
    for layer, start, end in segments:
        nodes.update({(layer.getName(), start), (layer.getName(), end)})
    for via, point in vias:
        nodes.update({(via.getBottomLayer().getName(), point), (via.getTopLayer().getName(), point)})
    for layer, point, rect in rects:
        nodes.add((layer.getName(), point))
    layers = {layer.getName(): layer for layer, start, end in segments}
    edges = {node: [] for node in nodes}
    for layer, start, end in segments:
        name = layer.getName()
        inside = sorted(point for node_layer, point in nodes if node_layer == name and
                        min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and
                        min(start[1], end[1]) <= point[1] <= max(start[1], end[1]) and
                        (start[0] == end[0] == point[0] or start[1] == end[1] == point[1]))
        for first, second in zip(inside, inside[1:]):
            edges[(name, first)].append(("wire", (name, second), layer))
            edges[(name, second)].append(("wire", (name, first), layer))
    for via, point in vias:
        bottom, top = (via.getBottomLayer().getName(), point), (via.getTopLayer().getName(), point)
        edges[bottom].append(("via", top, via))
        edges[top].append(("via", bottom, via))

    # One tree from the driver's via, or from the lowest node, walked depth first
    driver = net.getFirstOutput()
    root = min(nodes)
    if driver is not None:
        box = driver.getBBox()
        for node in sorted(nodes):
            if box.xMin() <= node[1][0] <= box.xMax() and box.yMin() <= node[1][1] <= box.yMax():
                root = node
                break
    tech = db.getTech()
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    junction = {}
    seen = set()
    pieces = 0
    for start in [root] + sorted(nodes):
        if start in seen:
            continue
        encoder.newPath(tech.findLayer(start[0]), "ROUTED")
        junction[start] = encoder.addPoint(start[1][0], start[1][1])
        seen.add(start)
        pieces += 1
        stack = [(start, iter(edges[start]), True)]
        while stack:
            node, pending, on_path = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                continue
            kind, other, item = step
            if other in seen:
                continue
            if not on_path:
                encoder.newPath(junction[node], "ROUTED")
            if kind == "wire":
                junction[other] = encoder.addPoint(other[1][0], other[1][1])
            else:
                junction[other] = encoder.addTechVia(item)
            seen.add(other)
            stack[-1] = (node, pending, False)
            stack.append((other, iter(edges[other]), True))
    for layer, point, rect in rects:
        encoder.newPath(junction[(layer.getName(), point)], "ROUTED")
        encoder.addRect(rect[0], rect[1], rect[2], rect[3])
    encoder.end()
    return pieces, len(segments), len(vias), len(rects)


for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"rc_rewrite: net {name} has no wire")
    pieces, segments, vias, rects = rewrite(net)
    print(f"rc_rewrite: {name}: {segments} segments, {vias} vias and {rects} patches in {pieces} tree")
odb.write_db(db, os.environ["RC_ODB"])
