# Picture of a window of a filled GDS

import pya

# Show drawn metal and fill of Metal3 and Metal4, or of the layers given, in a window (klayout -zz -rd gds=
# -rd window=x1,y1,x2,y2 -rd png= [-rd layers=10,30])
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
shades = [(0x2060ff, 0x90b0ff), (0xd02020, 0xf0a0a0)]
chosen = [int(layer) for layer in globals().get("layers", "30,50").split(",")]
colors = {}
for layer, (drawn, fill) in zip(chosen, shades):
    colors[(layer, 0)] = drawn
    colors[(layer, 22)] = fill
for (layer, datatype), color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
x1, y1, x2, y2 = (float(value) for value in window.split(","))
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png, 1200, int(1200 * (y2 - y1) / (x2 - x1)))
print(f"fill_picture: wrote {png}")
