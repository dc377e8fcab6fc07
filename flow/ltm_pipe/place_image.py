import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
placed = pya.Layout()
placed.read(def_path, options)
source = placed.top_cell()

# one box per instance, on a layer for its kind
picture = pya.Layout()
picture.dbu = placed.dbu
top = picture.create_cell(source.name)
die, cells, taps, memories, pins, fill, wires = (picture.layer(number, 0) for number in range(1, 8))
top.shapes(die).insert(source.bbox())
for inst in source.each_inst():
    name = inst.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeram"):
        layer = memories
    elif name.startswith("TAPCELL"):
        layer = taps
    elif name.startswith("FILLER") or name.startswith("DECAP"):
        layer = fill
    else:
        layer = cells
    top.shapes(layer).insert(inst.bbox())
pin_layer = placed.find_layer(pya.LayerInfo("M5.PIN"))
if pin_layer is not None:
    for shape in source.shapes(pin_layer).each():
        top.shapes(pins).insert(shape.bbox().enlarged(300, 300))

# the routed picture adds the wires of the layers named in wire_layers
for name in globals().get("wire_layers", "").split():
    layer = placed.find_layer(pya.LayerInfo(name))
    if layer is not None:
        for shape in source.begin_shapes_rec(layer).each():
            top.shapes(wires).insert(shape.shape().bbox().transformed(shape.trans()))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for layer, color in ((die, 0xf4f4f4), (fill, 0xdde6f0), (cells, 0x3070c0), (taps, 0x60b060), (memories, 0x909090),
                     (wires, 0xe0a020), (pins, 0xe02020)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % picture.get_info(layer).layer
    node.fill_color = color
    node.frame_color = color
    # wires hatched, so that the cells show through them
    node.dither_pattern = 5 if layer == wires else 0
    node.transparent = layer == wires
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(top.dbbox())
width = 800
height = round(width * top.dbbox().height() / top.dbbox().width())
view.save_image(png_path, width, height)
