# Routed-like layout for the fill rules check

import random

import pya

random.seed(int(globals().get("seed", "7")))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tkx_fill_test")
size = 300.0


def units(value):
    return 5 * round(value / 0.005)


# Mark the outline, which the fill takes from the top cell's box
top.shapes(layout.layer(189, 4)).insert(pya.Box(0, 0, units(size), units(size)))

# Place a few rows of one cell that draws Activ and GatPoly, which the device fill keeps clear of
cell = layout.create_cell("fill_test_cell")
cell.shapes(layout.layer(1, 0)).insert(pya.Box(0, units(0.5), units(4.0), units(3.2)))
cell.shapes(layout.layer(5, 0)).insert(pya.Box(units(1.8), 0, units(2.2), units(3.78)))
cell.shapes(layout.layer(8, 0)).insert(pya.Box(0, units(-0.15), units(4.0), units(0.15)))
for row in range(6):
    for column in range(random.randrange(10, 40)):
        x = units(20.0 + 4.0 * column + random.choice([0.0, 0.0, 2.0]))
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(x, units(20.0 + 3.78 * row))))

# Draw wires on the routing tracks of Metal1 to Metal5, in each layer's preferred direction, with the short ends
# and nearly meeting corners of a routed block
metals = [(8, True, 0.48), (10, False, 0.48), (30, True, 0.48), (50, False, 0.48), (67, True, 0.48)]
for layer, horizontal, pitch in metals:
    shapes = top.shapes(layout.layer(layer, 0))
    for wire in range(2500):
        track = 5.0 + pitch * random.randrange(int((size - 10.0) / pitch))
        start = random.uniform(0.0, size - 15.0)
        length = random.choice([0.5, 1.0, 2.0, 3.0, 6.0, 12.0])
        if horizontal:
            shapes.insert(pya.Box(units(start), units(track), units(start + length), units(track + 0.2)))
        else:
            shapes.insert(pya.Box(units(track), units(start), units(track + 0.2), units(start + length)))

# Draw supply straps on the top metals, some of them cut short
for layer, horizontal in [(126, True), (134, False)]:
    shapes = top.shapes(layout.layer(layer, 0))
    for strap in range(12):
        offset = 10.0 + 23.7 * strap
        start = random.choice([0.0, random.uniform(0.0, 200.0)])
        end = random.choice([size, random.uniform(start + 20.0, size)])
        if horizontal:
            shapes.insert(pya.Box(units(start), units(offset), units(end), units(offset + 2.2)))
        else:
            shapes.insert(pya.Box(units(offset), units(start), units(offset + 2.2), units(end)))

layout.write(out_file)
print(f"make_layout: wrote {out_file}")
