import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("guiding-shape-visible", "false")
view.load_layout(design, options, True)
view.max_hier()

# cell outlines, placement blockages and the met4 and met5 grid
outline = (236, 0)
shown = {outline, (15, 0), (12, 0), (14, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = (node.source_layer, node.source_datatype)
    node.visible = source in shown
    node.dither_pattern = 1
    node.frame_color = 0x2050b0 if source == outline else 0xc89600
    layer.next()

view.zoom_fit()
# an opaque picture, since the view leaves empty space transparent
pixels = view.get_pixels(900, 760)
pixels.transparent = False
pixels.write_png(image)
