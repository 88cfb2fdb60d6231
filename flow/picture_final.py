# klayout -zz -rd gds=... -rd layers=sky130A.lyp -rd image=... -r flow/picture_final.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# routing metals and the grid, each in the kit's colours
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

view.zoom_fit()
pixels = view.get_pixels(900, 760)
pixels.transparent = False
pixels.write_png(image)
