# Fill of a level's GDS

import time

import pya

started = time.time()


def report(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


# Fill of each layer: the largest piece in x and y, the space between pieces, the space to drawn shapes, the
# smallest width of a piece and the smallest space within the fill (MnFil.a1 and b, TMnFil.a and b). Each
# layer's free area is cut on a grid of pieces, so that the narrow lanes between wires take fill as well as open
# ground. Metal keeps 0.5 um from drawn metal (MnFil.c asks 0.42) and stays under 5 um (MnFil.a2). Metal3, the
# layer with the fewest free lanes, takes larger pieces at 0.44 um to reach its 35% minimum, and Metal4, the
# emptiest, smaller ones, to stay under its 60% maximum. The top metals take the platform's tile sizes.
FILL = {
    "Metal1": ((8, 0), (3.4, 3.4), 0.8, 0.5, 1.0, 0.42),
    "Metal2": ((10, 0), (3.8, 3.8), 0.6, 0.5, 1.0, 0.42),
    "Metal3": ((30, 0), (4.4, 4.4), 0.6, 0.44, 1.0, 0.42),
    "Metal4": ((50, 0), (3.0, 3.0), 0.8, 0.5, 1.0, 0.42),
    "Metal5": ((67, 0), (3.4, 3.4), 0.8, 0.5, 1.0, 0.42),
    "TopMetal1": ((126, 0), (10.0, 5.0), 3.0, 4.9, 5.0, 3.0),
    "TopMetal2": ((134, 0), (5.0, 10.0), 3.0, 4.9, 5.0, 3.0),
}
ACTIV_PIECE, ACTIV_GAP, ACTIV_WIDTH, ACTIV_SPACE = (4.6, 4.6), 1.0, 1.0, 0.42
GATPOLY_PIECE, GATPOLY_GAP, GATPOLY_WIDTH, GATPOLY_SPACE = (5.0, 1.4), 10.0, 1.4, 0.8
LEGAL_ROUNDS = 8
DRAWING_GRID = 0.005

# Keep-outs of the device fill: each drawn layer and its space (AFil.c, c1, d, e, i; GFil.d, e, f)
ACTIV_RULES = {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (26, 0): 1.0, (46, 21): 1.5, (1, 23): 0.0}
GATPOLY_RULES = {(1, 0): 1.1, (5, 0): 1.1, (6, 0): 1.1, (14, 0): 1.1, (7, 21): 1.1, (28, 0): 1.1, (31, 0): 1.1,
                 (26, 0): 1.1, (5, 23): 0.0}

DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0), (14, 0), (7, 0)]
SRAM_MARKER = (25, 0)
MACRO_MARGIN = 1.5

layout = pya.Layout()
layout.read(in_file)
top = layout.cell(level)
if top is None:
    raise RuntimeError(f"{in_file} has no cell {level}")
dbu = layout.dbu
blocks = set(globals().get("block_names", "").split())


def units(value):
    return round(value / dbu)


def layer_index(pair):
    return layout.layer(pair[0], pair[1])


def draws(cell, pairs):
    for pair in pairs:
        found = layout.find_layer(pair[0], pair[1])
        if found is not None and not cell.bbox_per_layer(found).empty():
            return True
    return False


# Sort the placed masters by what they draw
cells = pya.Region()
macros = pya.Region()
kept_out = set()
macro_places = []
counts = {"cells": 0, "SRAM": 0, "blocks": 0}
for instance in top.each_inst():
    master = instance.cell
    if master.name in blocks:
        macros.insert(instance.bbox())
        macro_places.append(instance)
        cells.insert(instance.bbox())
        kept_out.add(master.cell_index())
        counts["blocks"] += 1
    elif draws(master, [SRAM_MARKER]):
        macros.insert(instance.bbox())
        macro_places.append(instance)
        cells.insert(instance.bbox())
        kept_out.add(master.cell_index())
        counts["SRAM"] += 1
    elif draws(master, DEVICE_LAYERS):
        cells.insert(instance.bbox())
        counts["cells"] += 1
missing = sorted(blocks - {layout.cell(index).name for index in kept_out})
if missing:
    raise RuntimeError(f"{in_file}: no placed block {' '.join(missing)}")
cells.merge()
macros.merge()
outline = pya.Region(top.bbox())
report(f"{level}: {counts['cells']} cells, {counts['SRAM']} SRAM, {counts['blocks']} blocks placed")


flattened = {}


def drawn(pairs, skip):
    # Flatten every shape but those inside the skipped masters, whose outline keeps fill out instead
    region = pya.Region()
    for pair in pairs:
        found = layout.find_layer(pair[0], pair[1])
        if found is None:
            continue
        if pair not in flattened:
            shapes = top.begin_shapes_rec(found)
            shapes.unselect_cells(sorted(skip))
            flattened[pair] = pya.Region(shapes)
        region += flattened[pair]
    return region


def opened(pieces, width):
    half = units(width / 2) - 1
    pieces = pieces.sized(-half).sized(half) & pieces
    return pieces.with_area(units(width) * units(width), None, False)


def rule_misses(pieces, width, space):
    # Measure as the kit's deck does: Euclidean, corners and touching points included, and the space taken
    # between polygons that only touch at a corner
    narrow = pieces.width_check(units(width), False, pya.Region.Euclidian, 90, None, None)
    apart = pieces.dup()
    apart.min_coherence = True
    close = apart.space_check(units(space), False, pya.Region.Euclidian, 90, None, None)
    return narrow, close


def grid_fill(name, free, piece, gap, width, space, target):
    # Cut the free area into pieces on a fixed grid from the outline's corner, keep what meets the fill's width
    # and space, and write the pieces flat into the top cell
    box = outline.bbox()
    step_x, step_y = units(piece[0] + gap), units(piece[1] + gap)
    grid = pya.Region()
    for x in range(box.left, box.right, step_x):
        for y in range(box.bottom, box.top, step_y):
            grid.insert(pya.Box(x, y, x + units(piece[0]), y + units(piece[1])))
    pieces = opened(free & grid, width)
    snap = units(DRAWING_GRID)

    # Cut out each place that is still too narrow or too close and open the rest again. The square opening
    # keeps diagonal necks between two corners of the free area, and two corners of it that nearly meet leave
    # fill corners closer than the space. The checks place a corner's marker off the drawing grid, so the cut is
    # snapped to it.
    for rounds in range(LEGAL_ROUNDS + 1):
        narrow, close = rule_misses(pieces, width, space)
        if narrow.is_empty() and close.is_empty():
            break
        if rounds == LEGAL_ROUNDS:
            raise RuntimeError(f"{name}: {narrow.count()} width and {close.count()} space misses of the fill "
                               f"left after {LEGAL_ROUNDS} rounds")
        report(f"{name}: round {rounds + 1} cuts {narrow.count()} width and {close.count()} space misses")
        cut = (narrow.extents(units(space)) + close.extents(units(space))).snapped(snap, snap).merged()
        pieces = opened(pieces - cut, width)
    top.shapes(layer_index(target)).insert(pieces)
    return pieces


def macro_outlines(pair):
    # Outlines of the SRAMs and blocks that draw the layer: fill goes over a macro only on layers it leaves free
    # (an SRAM draws up to Metal4, a partition up to TopMetal1, and the top's straps and fill take TopMetal2)
    found = layout.find_layer(pair[0], pair[1])
    region = pya.Region()
    for instance in macro_places:
        if found is not None and not instance.cell.bbox_per_layer(found).empty():
            region.insert(instance.bbox())
    return region


# Metal fill
areas = {}
for name, (pair, piece, gap, clearance, width, space) in FILL.items():
    if layout.find_layer(pair[0], pair[1]) is None:
        report(f"{name}: not drawn, not filled")
        continue
    keep = drawn([pair, (pair[0], 2), (pair[0], 22), (pair[0], 23), (pair[0], 24), (160, 0)], kept_out).sized(units(clearance))
    keep += drawn([(26, 0)], kept_out).sized(units(1.0))
    keep += macro_outlines(pair).sized(units(clearance))
    free = outline.sized(-units(clearance)) - keep
    placed = grid_fill(name, free, piece, gap, width, space, (pair[0], 22))
    areas[name] = placed.area() * dbu * dbu
    report(f"{name}: {placed.count()} pieces, {areas[name]:.0f} um2 of fill")

# GatPoly fill, sparse since the layer meets its minimum unfilled, then Activ fill around it, both off every
# cell and clear of the cells' shapes
keep = cells + macros.sized(units(MACRO_MARGIN))
for pair, space in GATPOLY_RULES.items():
    keep += drawn([pair], kept_out).sized(units(space))
gatpoly = grid_fill("GatPoly", outline.sized(-units(GATPOLY_GAP)) - keep, GATPOLY_PIECE, GATPOLY_GAP, GATPOLY_WIDTH,
                    GATPOLY_SPACE, (5, 22))
areas["GatPoly"] = gatpoly.area() * dbu * dbu
report(f"GatPoly: {gatpoly.count()} pieces, {areas['GatPoly']:.0f} um2 of fill")

keep = cells + macros.sized(units(MACRO_MARGIN))
keep += gatpoly.sized(units(1.1))
for pair, space in ACTIV_RULES.items():
    keep += drawn([pair], kept_out).sized(units(space))
activ = grid_fill("Activ", outline.sized(-units(ACTIV_GAP)) - keep, ACTIV_PIECE, ACTIV_GAP, ACTIV_WIDTH, ACTIV_SPACE,
                  (1, 22))
areas["Activ"] = activ.area() * dbu * dbu
report(f"Activ: {activ.count()} pieces, {areas['Activ']:.0f} um2 of fill")

# Write the filled layout without write times, so that a rerun gives the same bytes
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
die = outline.area() * dbu * dbu
for name, area in areas.items():
    print(f"fill: {name:10s} {area:12.0f} um2  {100 * area / die:6.2f} % of the outline")
report(f"wrote {out_file}")
