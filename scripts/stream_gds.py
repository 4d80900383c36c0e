import os
import re
import sys

import pya

# Variables from the command line: platform, design (the DEF), top, gds (the
# output) and empty, a pattern of cells that may have no layout.

# MACROS

# A level's own settings, named in LEVEL_SETTINGS, may give another bank macro.
macros = ["fakeram_256x64", "fakeram7_128x64"]
if os.environ.get("LEVEL_SETTINGS"):
    with open(os.environ["LEVEL_SETTINGS"]) as lines:
        for line in lines:
            match = re.match(r"\s*set\s+bank_master\s+(\w+)", line)
            if match:
                macros[0] = match.group(1)

# LEF AND DEF

# The LEF files are named by full path. The technology file names them
# relative to the DEF's folder, and a DEF read from elsewhere would lose its
# vias with no more than a warning.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
config.lef_files += [platform + "/lef/%s.lef" % macro for macro in macros]
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    print("stream: the DEF holds no cell %s" % top)
    sys.exit(1)

# CELL LAYOUTS

# The cells that the DEF brought are emptied and filled again from the kit's
# GDS files. The vias that the DEF reader builds stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in ("R", "L", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavour)

# Only what the top cell reaches is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# CHECKS

allowed = re.compile(empty) if empty else None
errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print("stream: cell %s is placed nowhere" % cell.name)
        errors += 1
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print("stream: %s has no layout and stays empty" % cell.name)
        else:
            print("stream: %s has no layout in the kit's GDS" % cell.name)
            errors += 1
if errors:
    print("stream: %d faults, no GDS written" % errors)
    sys.exit(1)

# The library and cell records get no time stamps, so that the same layout
# always streams to the same file.
writing = pya.SaveLayoutOptions()
writing.format = "GDS2"
writing.gds2_write_timestamps = False
result.write(gds, writing)
print("stream: wrote %s with %d cells" % (gds, result.cells()))
