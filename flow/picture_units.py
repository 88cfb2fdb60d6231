import re
import pya

colors = {
    "u_eq": 0xd62728, "u_interp": 0x1f77b4, "u_rot": 0x2ca02c, "u_det": 0x9467bd,
    "u_loop": 0xff7f0e, "u_apb": 0x8c564b, "u_hbuf_rd": 0xe377c2, "u_hbuf_wr": 0x17becf,
    "u_symwin": 0xbcbd22, "u_clk_rst": 0x000000, "wrapper": 0x7f7f7f, "top": 0xaaaaaa,
    "sram": 0x555555,
}
outline_number = 100

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pcc")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colors)}

# outline from the DEF, an L as placed
text = open(defname).read()
points = re.search(r"DIEAREA\s+(.*?);", text).group(1)
corners = [pya.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
outline = pya.Box(corners[0], corners[1]) if len(corners) == 2 else pya.Polygon(corners)
top.shapes(layout.layer(outline_number, 0)).insert(outline)

# instances by unit; the SRAM wrappers share one colour
for line in open(insts):
    unit, x0, y0, x1, y1 = line.split()
    if unit.startswith("gen_bank"):
        unit = "wrapper"
    if unit not in layers:
        unit = "top"
    top.shapes(layers[unit]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "pcc"
view.max_hier()

for index, (name, color) in enumerate(colors.items()):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name == "sram" else 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "%d/0" % outline_number
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)

# an opaque picture, since the view leaves empty space transparent
view.zoom_fit()
pixels = view.get_pixels(900, 720)
pixels.transparent = False
pixels.write_png(image)
