import os
import re
import pya

# Variables from the command line: platform, layout, image, and routed to
# draw the signal and clock wires as well.

# FLOW SETTINGS

# A level's own settings, named in LEVEL_SETTINGS, are read after the common
# ones and take their place.
settings = {}
settings_files = [os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")]
if os.environ.get("LEVEL_SETTINGS"):
    settings_files.append(os.environ["LEVEL_SETTINGS"])
for settings_file in settings_files:
    with open(settings_file) as lines:
        for line in lines:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s;\[{$]+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
bank_master = settings["bank_master"]
table_master = settings["table_master"]

# LAYOUT

lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
lefs += [platform + "/lef/%s.lef" % macro for macro in (bank_master, table_master)]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 90
options.lefdef_config.instance_property_name = "name"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()
chip = view.cellview(0).layout()
top = chip.top_cell()

# CORE AREA

# The reader drops the rows, so the core is read from the DEF text as the
# bounding box of the rows, the same as the flow's core area.
core = pya.DBox()
row_height = float(settings["row_height"])
with open(layout) as lines:
    for line in lines:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = float(fields[3])
        elif fields[:1] == ["ROW"]:
            x, y = float(fields[3]) / def_units, float(fields[4]) / def_units
            sites, pitch = int(fields[7]), float(fields[11]) / def_units
            core += pya.DBox(x, y, x + sites * pitch, y + row_height)
        elif fields[:1] == ["COMPONENTS"]:
            break

# MACROS

# The first half of the banks holds the forward estimates and the second
# half the reverse ones: banks 0 to 3 and 4 to 7, or 0 and 1 and 2 and 3 where
# four wide banks take their place.
macros = []
bank_count = sum(1 for instance in top.each_inst() if instance.cell.name == bank_master)
for instance in top.each_inst():
    name = str(instance.property("name"))
    if instance.cell.name == bank_master:
        direction, peer = divmod(int(re.search(r"g_bank\\?\[(\d+)", name).group(1)), bank_count // 2)
        macros.append((instance.dbbox(), [("fwd", "rev")[direction], "bank %d" % peer]))
    elif instance.cell.name == table_master:
        macros.append((instance.dbbox(), ["table " + re.search(r"g_table\\?\[(\d+)", name).group(1)]))

# LANE ARRAY

# The region is the one global placement holds to the average density.
table_east = max(box.right for box, lines in macros if lines[0].startswith("table"))
lane_array = pya.DBox(table_east + float(settings["pin_halo"]), core.bottom, core.right, core.top)

# ESTIMATE AND RESULT PORTS

port_heights = {"s_est_": [], "m_res_": []}
for layer_index in chip.layer_indexes():
    if chip.get_info(layer_index).name.endswith(".LABEL"):
        for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
            for prefix in port_heights:
                if shape.text_string.startswith(prefix):
                    port_heights[prefix].append(shape.text_dpos.y)
# The arrows stand at the middle port of each stream, which lies in one strip
# where the west ports are split between two.
estimate_height = sorted(port_heights["s_est_"])[len(port_heights["s_est_"]) // 2]
result_height = sorted(port_heights["m_res_"])[len(port_heights["m_res_"]) // 2]

# ANNOTATIONS

frame_layer = chip.layer(pya.LayerInfo(1000, 0, "FRAME"))
lane_layer = chip.layer(pya.LayerInfo(1001, 0, "LANES"))
back_layer = chip.layer(pya.LayerInfo(1002, 0, "LABEL.BACK"))
text_layer = chip.layer(pya.LayerInfo(1003, 0, "LABEL.TEXT"))
font = pya.TextGenerator.default_generator()
to_dbu = pya.CplxTrans(chip.dbu).inverted()


def label(lines, centre, height):
    # Glyphs are 0.7 um high at magnification 1.
    magnification = height / 0.7
    text = pya.Region()
    for number, line in enumerate(lines):
        glyphs = font.text(line, chip.dbu, magnification)
        text += glyphs.moved(-glyphs.bbox().width() // 2, -number * round(1.5 * height / chip.dbu))
    text.move(to_dbu * centre - text.bbox().center())
    margin = round(0.4 * height / chip.dbu)
    top.shapes(text_layer).insert(text)
    top.shapes(back_layer).insert(text.bbox().enlarged(margin, margin))


for box, lines in macros:
    top.shapes(frame_layer).insert(box)
    label(lines, box.center(), 2.5)

top.shapes(lane_layer).insert(lane_array)
# The lane array's name stands well clear of the results arrow, above it or
# below it.
lane_label_height = core.bottom + 0.7 * core.height()
if abs(lane_label_height - result_height) < 0.2 * core.height():
    lane_label_height = core.bottom + 0.3 * core.height()
label(["lane array"], pya.DPoint(lane_array.center().x, lane_label_height), 4.5)

die = top.dbbox()
arrow = pya.DPolygon([pya.DPoint(0, -1.5), pya.DPoint(4, -1.5), pya.DPoint(4, -3.5), pya.DPoint(9, 0),
                      pya.DPoint(4, 3.5), pya.DPoint(4, 1.5), pya.DPoint(0, 1.5)])
top.shapes(text_layer).insert(arrow.moved(die.left + 1, estimate_height))
top.shapes(text_layer).insert(arrow.moved(die.right - 10, result_height))
label(["estimates"], pya.DPoint(die.left + 20, estimate_height), 2.5)
label(["results"], pya.DPoint(die.right - 22, result_height), 2.5)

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

# ANNOTATION LAYERS

# Later entries are drawn on top. Every outline goes over a wider white one
# to stand out from the wires below.
styles = [
    ("FRAME 1000/0", 0xffffff, 1, 7, 0),
    ("FRAME 1000/0", 0x000000, 1, 3, 0),
    ("LANES 1001/0", 0xffffff, 1, 7, 0),
    ("LANES 1001/0", 0xa00060, 1, 3, 2),
    ("LABEL.BACK 1002/0", 0xffffff, 0, 1, 0),
    ("LABEL.TEXT 1003/0", 0x000000, 0, 1, 0),
]
for source, colour, pattern, width, line_style in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1200, 820)
