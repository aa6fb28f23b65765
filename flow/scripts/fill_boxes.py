# Fill boxes of a filled GDS

import os
import sys
import pya


def fail(message):
    print(f"fill_boxes: ERROR: {message}", flush=True)
    sys.exit(1)


# Read the fill layers of the platform's map: in_file, map_file and out_file are set by klayout -rd
fill_layers = {}
with open(map_file) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and "FILL" in fields[1].split(","):
            fill_layers[(int(fields[2]), int(fields[3]))] = fields[0]
if not fill_layers:
    fail(f"no FILL layers in {map_file}")

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
print(f"fill_boxes: {in_file}, top cell {top.name}, dbu {layout.dbu}")

# Take the top cell's own shapes only. The blocks inside a level bring their fill in their own cells, and
# their own extraction or views count it.
counts = {}
skipped = {}
touching = {}
with open(out_file, "w") as stream:
    stream.write(f"# written by flow/scripts/fill_boxes.py from {in_file}\n")
    stream.write(f"dbu {layout.dbu}\n")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 22:
            continue
        shapes = top.shapes(index)
        name = fill_layers.get((info.layer, info.datatype))
        if name is None:
            skipped[f"{info.layer}/{info.datatype}"] = shapes.size()
            continue

        # Cut any polygon into rectangles, since the database takes boxes only
        boxes = []
        for shape in shapes.each():
            if shape.is_box():
                boxes.append(shape.box)
            elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                for piece in shape.polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
                    if not piece.is_box():
                        fail(f"a {name} fill shape at {piece.bbox()} is not Manhattan")
                    boxes.append(piece.bbox())
        for box in boxes:
            stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
        counts[name] = counts.get(name, 0) + len(boxes)

        # Count the boxes that touch drawn metal of the same layer, in any cell. Such a box is no floating
        # fill, and OpenRCX dropped most of the capacitance of wires that a trial fill overlapped.
        drawn = layout.find_layer(info.layer, 0)
        if drawn is not None and boxes:
            metal = pya.Region(top.begin_shapes_rec(drawn))
            fill = pya.Region()
            for box in boxes:
                fill.insert(box)
            touching[name] = fill.interacting(metal).count()

for name, count in counts.items():
    print(f"fill_boxes: {name} {count} boxes")
for name, count in touching.items():
    if count:
        print(f"fill_boxes: {name} {count} boxes touch drawn {name}")
for layer, count in skipped.items():
    print(f"fill_boxes: layer {layer}: {count} shapes on no routing layer, not extracted")
if sum(touching.values()):
    os.remove(out_file)
    fail(f"{sum(touching.values())} fill boxes touch drawn metal, so they are no floating fill")
print(f"fill_boxes: wrote {sum(counts.values())} boxes to {out_file}")
