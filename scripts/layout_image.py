import pya

# Variables from the command line: platform, layout, image, and routed to
# draw the signal and clock wires as well.
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
lefs += [platform + "/lef/%s.lef" % macro for macro in ("fakeram_256x64", "fakeram7_128x64")]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 90

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

# CELLS, MACROS AND PORTS

colours = {"OUTLINE": 0x2050a0, "M4.PIN": 0xd02020, "M5.PIN": 0xd02020}
outlines = set(colours)

# WIRES

# A routed layout shows its signal and clock wires on M2 to M7 in place of the
# cell outlines. The supply straps stay hidden, since they would cover
# everything else.
if "routed" in globals():
    colours = {"M2": 0x4080d0, "M3": 0x30a030, "M4": 0xe09020, "M5": 0xc03030, "M6": 0x8040b0, "M7": 0x208080}
    outlines = set()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    names = properties.source.split()[0].strip("'").split(";")
    name = next((each for each in names if each in colours), None)
    properties.visible = name is not None
    if name is not None:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name in outlines else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1200, 820)
