"""Test layouts for the strict antenna check"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def kit_layers(layer_properties):
    layers = {}
    text = Path(layer_properties).read_text()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.fullmatch(r"(\w+)\.drawing", name)
        numbers = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if match and numbers:
            layers[match.group(1)] = (int(numbers.group(1)), int(numbers.group(2)))
    return layers


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["fault", "clean", "metal2_diode", "ratio_210"])
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (sg13g2.lyp)")
    args = parser.parse_args()

    # Look up the layers by name in the kit's layer properties
    numbers = kit_layers(args.layers)
    wanted = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2"]
    missing = [name for name in wanted if name not in numbers]
    if missing:
        sys.exit(f"strict_antenna_gds: {args.layers} has no drawing layer for {', '.join(missing)}")
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {name: layout.layer(*numbers[name]) for name in wanted}
    cell = layout.create_cell(f"antenna_{args.case}")

    # Draw one transistor with a 0.13 x 0.60 um gate (0.078 um2), unconnected source and drain
    box(cell, layer["Activ"], 0.0, 0.0, 1.0, 0.6)
    box(cell, layer["GatPoly"], 0.435, -0.3, 0.565, 1.2)
    box(cell, layer["GatPoly"], 0.35, 0.9, 0.65, 1.2)

    # Join the poly through one contact to Metal1 and no diode
    box(cell, layer["Cont"], 0.42, 0.97, 0.58, 1.13)
    if args.case == "clean":
        box(cell, layer["Metal1"], 0.0, 0.9, 1.0, 1.9)
    elif args.case == "ratio_210":
        box(cell, layer["Metal1"], -1.0, 0.9, 3.095, 4.9)
    else:
        box(cell, layer["Metal1"], -10.0, 0.9, 10.0, 20.9)

    # Add a 1 um2 diffusion diode that only Metal2 joins to the plate
    if args.case == "metal2_diode":
        box(cell, layer["Activ"], 30.0, 0.0, 31.0, 1.0)
        box(cell, layer["Cont"], 30.42, 0.42, 30.58, 0.58)
        box(cell, layer["Metal1"], 30.3, 0.3, 30.7, 0.7)
        box(cell, layer["Via1"], 30.405, 0.405, 30.595, 0.595)
        box(cell, layer["Via1"], 9.405, 1.105, 9.595, 1.295)
        box(cell, layer["Metal2"], 9.0, 1.0, 30.7, 1.4)
        box(cell, layer["Metal2"], 30.3, 0.3, 30.7, 1.4)

    layout.write(args.gds)
    plate = {"clean": 1.0, "ratio_210": 16.38}.get(args.case, 400.0)
    print(f"strict_antenna_gds: wrote {args.gds}, top cell {cell.name}, "
          f"Metal1 {plate:g} um2 on a 0.078 um2 gate (ratio {plate / 0.078:.0f})")


if __name__ == "__main__":
    main()
