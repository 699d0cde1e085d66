# Density fill of a routed level's GDS: klayout -zz -r flow/lib/metal_fill.py
#   -rd design=IN.gds -rd out=OUT.gds -rd report=FILL.txt -rd metals="Metal1 ..."
#   -rd around="CELL:LAYER ..." -rd activ=0|1 [-rd shown="TopMetal2"]
#   [-rd base_from=START.gds]
#
# Fill goes into the top cell on the kit's filler datatype (22), so the
# database and its extraction never see it; its effect on timing is measured
# on its own. A macro named in "around" keeps the top's fill off its area on
# every layer up to the one given. A layer in "shown" gets no fill, and its
# drawn density is reported. With "base_from", the fill below Metal1 is
# copied from that GDS's top cell rather than computed, so that a
# metal-only change keeps an earlier release's base layers.


import pya

FILLER = 22
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Stream layer, keep-out from drawn shapes, least width, grid pitch and the
# largest piece, in um. Keep-outs are the kit's filler rules with a little
# margin (0.42 and 3 um), and pieces stay below the largest filler width (5
# and 10 um) with at least the filler space between them. Metal4 and Metal5
# carry few signal wires, so smaller pieces keep them under the 60% ceiling.
LAYERS = {
    "Metal1": (8, 0.45, 1.0, 4.0, 3.55),
    "Metal2": (10, 0.45, 1.0, 4.0, 3.55),
    "Metal3": (30, 0.45, 1.0, 4.0, 3.55),
    "Metal4": (50, 0.45, 1.0, 4.0, 3.2),
    "Metal5": (67, 0.45, 1.0, 4.0, 2.8),
    "TopMetal1": (126, 3.0, 5.0, 13.0, 10.0),
}
FILL_SPACE = {1: 0.45, 8: 0.45, 10: 0.45, 30: 0.45, 50: 0.45, 67: 0.45, 126: 3.0}
EDGE_MARGIN = {"Metal": 1.0, "TopMetal1": 3.0, "Activ": 2.0}
MACRO_MARGIN = 1.0
GRID = 0.005
ROW_HEIGHT = 3.78

# Activ fill only where no cell or macro stands; the keep-out from their
# outlines also clears the cells' wells (1 um) and devices (1.1 um)
ACTIV = (1, 1.5, 1.0, 5.0, 4.55)

layout = pya.Layout()
layout.read(design)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu
filled = metals.split()
guards = {}
for entry in around.split() if around else []:
    cell, _, highest = entry.partition(":")
    if highest not in ORDER:
        raise RuntimeError(f"fill: unknown layer {highest} for {cell}")
    guards[cell] = ORDER.index(highest)
for name in filled:
    if name not in LAYERS:
        raise RuntimeError(f"fill: unknown layer {name}")


def microns(value):
    return int(round(value / dbu))


def drawn(number, skipped):
    """Every shape of a layer (drawing, pin and filler datatypes), leaving out
    the cells named. The router's wires carry their net as a property, and
    a region that keeps properties merges nothing across nets, so the
    regions are made without them."""
    region = pya.Region()
    for datatype in (0, 2, FILLER):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        for cell in layout.each_cell():
            if cell.name in skipped:
                shapes.unselect_cells([cell.cell_index()])
        region += pya.Region(shapes)
    return region.merged()


def row_origin():
    """Height of a row boundary, from the Metal1 rails of the top cell."""
    index = layout.find_layer(8, 0)
    for shape in top.shapes(index).each() if index is not None else []:
        box = shape.bbox()
        if box.width() > microns(100) and box.height() < microns(1):
            return box.center().y
    raise RuntimeError("fill: no Metal1 rail in the top cell")


def grid(origin, pitch_x, pitch_y, size):
    """Boxes of a size on a pitch, covering the die."""
    cells = pya.Region()
    step_x, step_y, gap = microns(pitch_x), microns(pitch_y), microns(pitch_x - size)
    left = die.left + (origin.x - die.left) % step_x - step_x
    bottom = die.bottom + (origin.y - die.bottom) % step_y - step_y
    for x in range(left, die.right, step_x):
        for y in range(bottom, die.top, step_y):
            cells.insert(pya.Box(x + gap // 2, y + gap // 2, x + step_x - gap // 2, y + step_y - gap // 2))
    return cells


def on_grid(box):
    """A box grown to the manufacturing grid; a check's markers end anywhere."""
    step = microns(GRID)
    return pya.Box(box.left // step * step, box.bottom // step * step,
                   -(-box.right // step) * step, -(-box.top // step) * step)


def fill(free, number, width, cells):
    """Free area cut on the grid, with every part narrower than the least
    width taken off."""
    half = microns(width) // 2
    space = microns(FILL_SPACE[number])
    pieces = ((free & cells).sized(-half).sized(half) & cells).merged()

    # Opening leaves short necks and corner contacts: cut them out and open
    # again a few times, then drop the pieces that still break the filler
    # width or space
    def errors():
        found = (pieces.width_check(microns(width)) + pieces.space_check(space)).polygons()
        return pya.Region([on_grid(polygon.bbox()) for polygon in found.each()]) + pieces.non_rectilinear()
    for _ in range(4):
        found = errors()
        if found.is_empty():
            break
        pieces = (pieces - found.sized(space)).sized(-half).sized(half).merged()
    pieces = pieces.not_interacting(errors())
    if not (errors().is_empty() and pieces.grid_check(microns(GRID), microns(GRID)).is_empty()):
        raise RuntimeError(f"fill: pieces on layer {number} still break the filler width, space or grid")

    top.shapes(layout.layer(number, FILLER)).insert(pieces)
    return pieces


def density(number):
    area = pya.Region()
    for datatype in (0, FILLER):
        index = layout.find_layer(number, datatype)
        if index is not None:
            area += pya.Region(top.begin_shapes_rec(index))
    return 100.0 * area.merged().area() * dbu * dbu / die_area


lines = [f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um"]
lines.append(f"{'layer':10s} {'before %':>9s} {'after %':>8s} {'pieces':>8s}")
for name in filled:
    number, keepout, width, pitch, size = LAYERS[name]
    before = density(number)
    margin = microns(EDGE_MARGIN["TopMetal1" if name == "TopMetal1" else "Metal"])
    skipped = {cell for cell, highest in guards.items() if ORDER.index(name) <= highest}
    blocked = drawn(number, skipped).sized(microns(keepout))
    for instance in top.each_inst():
        if instance.cell.name in skipped:
            blocked.insert(pya.Box(instance.bbox()).enlarged(microns(MACRO_MARGIN), microns(MACRO_MARGIN)))
    free = pya.Region(die.enlarged(-margin, -margin)) - blocked

    # Metal1 pieces keep to the rows, so that each fits between two rails
    if name == "Metal1":
        cells = grid(pya.Point(die.left, row_origin()), pitch, ROW_HEIGHT, size)
    else:
        cells = grid(pya.Point(die.left + margin, die.bottom + margin), pitch, pitch, size)
    pieces = fill(free, number, width, cells)
    lines.append(f"{name:10s} {before:9.2f} {density(number):8.2f} {pieces.count():8d}")

# Layers reported, not filled: the top's TopMetal2 straps
SHOWN = {"TopMetal2": 134}
for name in (shown.split() if "shown" in globals() else []):
    if name not in SHOWN:
        raise RuntimeError(f"fill: unknown reported layer {name}")
    drawn_density = density(SHOWN[name])
    lines.append(f"{name:10s} {drawn_density:9.2f} {drawn_density:8.2f} {0:8d}")

# Layers of the metal stack; fill on any other layer lies below Metal1
STACK = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, 36, 129}
BASE_NAMES = {1: "Activ", 5: "GatPoly"}

if "base_from" in globals() and base_from:
    start = pya.Layout()
    start.read(base_from)
    start_top = start.top_cell()
    if start.dbu != dbu or start_top.name != top.name or start_top.bbox() != die:
        raise RuntimeError(f"fill: {base_from} is not a layout of {top.name} on the same die")
    copied = {}
    for index in start.layer_indexes():
        info = start.get_info(index)
        if info.datatype != FILLER or info.layer in STACK or start_top.shapes(index).is_empty():
            continue
        target = layout.layer(info.layer, FILLER)
        if not top.shapes(target).is_empty():
            raise RuntimeError(f"fill: {design} has fill of its own on layer {info.layer}")
        before = density(info.layer)
        top.shapes(target).insert(start_top.shapes(index))
        copied[info.layer] = (before, density(info.layer), start_top.shapes(index).size())
    if not copied or (activ == "1" and 1 not in copied):
        raise RuntimeError(f"fill: {base_from} has no fill below Metal1 to copy")
    for number, (before, after, count) in sorted(copied.items()):
        name = BASE_NAMES.get(number, f"layer {number}")
        lines.append(f"{name:10s} {before:9.2f} {after:8.2f} {count:8d}")
    lines.append(f"fill below Metal1 copied from {base_from}")
elif activ == "1":
    number, keepout, width, pitch, size = ACTIV
    before = density(number)
    margin = microns(EDGE_MARGIN["Activ"])
    occupied = pya.Region()
    for instance in top.each_inst():
        occupied.insert(instance.bbox())
    free = pya.Region(die.enlarged(-margin, -margin)) - occupied.sized(microns(keepout))
    cells = grid(pya.Point(die.left + margin, die.bottom + margin), pitch, pitch, size)
    pieces = fill(free, number, width, cells)
    lines.append(f"{'Activ':10s} {before:9.2f} {density(number):8.2f} {pieces.count():8d}")

layout.write(out)
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(f"fill: {line}" for line in lines))
print(f"fill: wrote {out}")
