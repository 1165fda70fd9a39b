# Layout picture of the final database: cells by unit, SRAM macros, spare clusters and the clock trunk
import collections
import os
import re
import subprocess
import sys

import numpy
import odb

WIDTH = 760
OVERSAMPLE = 4
BACKGROUND = (255, 255, 255)
UNASSIGNED = (200, 200, 200)
MACRO = (96, 96, 96)
TRUNK = (0, 0, 0)
SPARE = (255, 0, 0)

# The order is that of the data flow, and neighbours in the floorplan get unlike colours.
UNIT_COLOURS = {
    "ingress": (255, 225, 25),
    "window": (245, 130, 48),
    "fft": (0, 130, 200),
    "accum": (230, 25, 75),
    "spectral": (60, 180, 75),
    "line_search": (145, 30, 180),
    "cordic": (170, 110, 40),
    "hist": (70, 240, 240),
    "ring_fit": (240, 50, 230),
    "phase_stat": (128, 128, 0),
    "tree": (0, 0, 128),
    "sequencer": (128, 0, 0),
    "core_link": (255, 130, 170),
    "ring_node": (0, 128, 128),
}
# Each reset synchronizer is two flops, too small to see, so they are drawn with the unassigned cells.
NEUTRAL_UNITS = {"core_reset", "ring_reset"}

# Database
db = odb.read_db(odb.dbDatabase.create(), os.environ["FLOW_ODB"])
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    sys.exit("picture_units: cannot read " + os.environ["FLOW_ODB"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = round(die.dy() * scale)

# Cells by unit prefix
units = list(UNIT_COLOURS)
unit_index = {unit: index for index, unit in enumerate(units)}
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
label = [-1] * len(cells)
named = collections.Counter()
for number, inst in enumerate(cells):
    prefix = re.match(r"u_([a-z0-9_]+)\.", inst.getName())
    if prefix is None or prefix.group(1) in NEUTRAL_UNITS:
        continue
    if prefix.group(1) not in unit_index:
        sys.exit("picture_units: no colour for unit u_" + prefix.group(1))
    label[number] = unit_index[prefix.group(1)]
    named[prefix.group(1)] += 1
if not named:
    sys.exit("picture_units: no cell carries a unit prefix")

# Synthesis flattens the logic between registers into cells named _123_, which take the most common
# unit among their neighbours on signal nets, a wave at a time outward from the named cells. Repair
# buffers pass the wave on but stay grey, and wide nets such as resets say nothing of a unit.
number_of = {inst.getId(): number for number, inst in enumerate(cells)}
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    pins = [number_of[iterm.getInst().getId()] for iterm in net.getITerms()
            if iterm.getInst().getId() in number_of]
    if len(pins) > 16:
        continue
    for pin in pins:
        neighbours[pin].extend(other for other in pins if other != pin)
inferred = collections.Counter()
wave = [number for number in range(len(cells)) if label[number] < 0 and
        any(label[other] >= 0 for other in neighbours[number])]
while wave:
    votes = {number: collections.Counter(label[other] for other in neighbours[number] if label[other] >= 0)
             for number in wave}
    for number, count in votes.items():
        label[number] = count.most_common(1)[0][0]
    wave = sorted({other for number in wave for other in neighbours[number] if label[other] < 0})
synthesis = re.compile(r"_\d+_$")
for number, inst in enumerate(cells):
    if synthesis.match(inst.getName()) and label[number] >= 0:
        inferred[units[label[number]]] += 1
    elif not inst.getName().startswith("u_"):
        label[number] = -1

# Cells on a fine grid, then the commonest unit of each pixel
fine = numpy.zeros((height * OVERSAMPLE, WIDTH * OVERSAMPLE), numpy.int8)
fine_scale = scale * OVERSAMPLE
for number, inst in enumerate(cells):
    box = inst.getBBox()
    x0, x1 = round((box.xMin() - die.xMin()) * fine_scale), round((box.xMax() - die.xMin()) * fine_scale)
    y0, y1 = round((die.yMax() - box.yMax()) * fine_scale), round((die.yMax() - box.yMin()) * fine_scale)
    fine[y0:max(y1, y0 + 1), x0:max(x1, x0 + 1)] = label[number] + 2
blocks = fine.reshape(height, OVERSAMPLE, WIDTH, OVERSAMPLE).transpose(0, 2, 1, 3).reshape(height, WIDTH, -1)
counts = numpy.stack([(blocks > 0).sum(axis=2)] +
                     [(blocks == value).sum(axis=2) for value in range(2, len(units) + 2)])

# Single cells are smaller than a pixel, so each pixel shows the cells of the 3 x 3 pixels around it. It
# is grey where no unit has a quarter of the cell area.
padded = numpy.pad(counts, ((0, 0), (1, 1), (1, 1)))
near = sum(padded[:, row:row + height, column:column + WIDTH] for row in range(3) for column in range(3))
palette = numpy.array([BACKGROUND, UNASSIGNED] + [UNIT_COLOURS[unit] for unit in units], numpy.uint8)
image = palette[numpy.where(near[0] * 100 < 15 * 9 * OVERSAMPLE ** 2, 0,
                            numpy.where(near[1:].max(axis=0) * 4 >= near[0], near[1:].argmax(axis=0) + 2, 1))]

# SRAM macros
def pixels(x_min, y_min, x_max, y_max):
    return (round((x_min - die.xMin()) * scale), round((die.yMax() - y_max) * scale),
            round((x_max - die.xMin()) * scale), round((die.yMax() - y_min) * scale))

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    box = inst.getBBox()
    x0, y0, x1, y1 = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    image[y0:y1, x0:x1] = MACRO

# Spare clusters
# A cluster is about 30 x 8 um, under three pixels, so each is drawn as a square of five pixels.
spare_boxes = {}
for inst in cells:
    cluster = re.match(r"(spare_c[0-9]+)_", inst.getName())
    if cluster is None:
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = spare_boxes.get(cluster.group(1), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    spare_boxes[cluster.group(1)] = (min(x0, box.xMin()), min(y0, box.yMin()), max(x1, box.xMax()), max(y1, box.yMax()))
for x_min, y_min, x_max, y_max in spare_boxes.values():
    x0, y0, x1, y1 = pixels(x_min, y_min, x_max, y_max)
    x_centre, y_centre = (x0 + x1) // 2, (y0 + y1) // 2
    image[y_centre - 3:y_centre + 4, x_centre - 3:x_centre + 4] = TRUNK
    image[y_centre - 2:y_centre + 3, x_centre - 2:x_centre + 3] = SPARE

# Clock trunk on Metal4 and Metal5
trunk_nets = [net for net in block.getNets()
              if net.getSigType() == "CLOCK" and net.getNonDefaultRule() is not None]
if not trunk_nets:
    sys.exit("picture_units: no clock net carries a non-default rule")
trunk_length = collections.Counter()
for net in trunk_nets:
    if net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        start = path.point
        while paths.getNextShape(shape):
            end = shape.point
            layer = shape.layer.getName()
            if not shape.shape.isVia() and layer in ("Metal4", "Metal5"):
                x0, y0, x1, y1 = pixels(min(start.getX(), end.getX()), min(start.getY(), end.getY()),
                                        max(start.getX(), end.getX()), max(start.getY(), end.getY()))
                image[y0:max(y1, y0 + 1), x0:max(x1, x0 + 1)] = TRUNK
                trunk_length[layer] += abs(end.getX() - start.getX()) + abs(end.getY() - start.getY())
            start = end
if not trunk_length:
    sys.exit("picture_units: no clock trunk wire on Metal4 or Metal5")

# Legend below the layout
columns = 6
row_height = 17
entries = [(unit, UNIT_COLOURS[unit]) for unit in units] + [
    ("unassigned", UNASSIGNED), ("SRAM", MACRO), ("spare cluster", SPARE), ("clock trunk", BACKGROUND)]
rows = -(-len(entries) // columns)
notes = ["Logic cells take the unit of the registers they connect to. "
         "Buffers, ties and clock tree cells are grey.",
         "The clock trunk is drawn on Metal4 and Metal5. Fill is left out."]
legend = numpy.full((rows * row_height + len(notes) * 14 + 10, WIDTH, 3), BACKGROUND, numpy.uint8)
image = numpy.concatenate([image, legend])
text = []
for position, (name, colour) in enumerate(entries):
    x = 10 + (position % columns) * (WIDTH // columns)
    y = height + 6 + (position // columns) * row_height
    image[y:y + 11, x:x + 11] = (0, 0, 0)
    image[y + 1:y + 10, x + 1:x + 10] = colour
    text += ["-annotate", f"+{x + 17}+{y + 10}", name]
image[y + 5, x:x + 11] = TRUNK
for line, note in enumerate(notes):
    text += ["-annotate", f"+10+{height + 6 + rows * row_height + 10 + line * 14}", note]
for inst in macros:
    box = inst.getBBox()
    x0, y0, x1, y1 = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    text += ["-fill", "white", "-annotate", f"+{x0 + 6}+{(y0 + y1) // 2 + 5}",
             inst.getName().removesuffix(".u_macro"), "-fill", "black"]

# Text and 8-bit palette
subprocess.run(["convert", "-size", f"{WIDTH}x{image.shape[0]}", "-depth", "8", "rgb:-",
                "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black", *text,
                "+dither", "-colors", "255", "-strip", "png8:" + os.environ["FLOW_PICTURE"]],
               input=image.tobytes(), check=True)

print(f"{'unit':12} {'colour':8} {'named':>6} {'inferred':>8}")
for unit in units:
    print(f"{unit:12} #{bytes(UNIT_COLOURS[unit]).hex()}  {named[unit]:6} {inferred[unit]:8}")
print(f"unassigned cells {label.count(-1)} of {len(cells)}, spare clusters {len(spare_boxes)}")
print(f"trunk nets {len(trunk_nets)}, drawn "
      + ", ".join(f"{layer} {length / 1000:.0f} um" for layer, length in sorted(trunk_length.items())))
