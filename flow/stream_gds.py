import os
import re
import sys

import pya

# These come from the command line as -rd NAME=VALUE.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]

# READ THE LAYOUT
# The DEF is read with the platform's LEF/DEF layer map. The LEF files are
# named in full, because the technology file names them relative to the
# DEF's folder and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MERGE THE CELL LAYOUTS
# Each cell that the DEF places takes the kit's layout in place of its LEF
# abstract, and stays an instance.
filled = set()
for library_file in os.environ["GDS_FILES"].split():
    library = pya.Layout()
    library.read(library_file)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# EMPTY CELLS
# Vias are drawn by the DEF itself. Any other placed cell without a layout
# must match the allowed pattern, or the stream stops.
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
missing = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in filled or allowed.fullmatch(name) or instance.cell.is_proxy():
        continue
    if name.startswith("VIA") or "_VIA" in name or name.startswith("via"):
        continue
    missing.append(name)
missing = sorted(set(missing))
if missing:
    print("cells without a layout: " + " ".join(missing[:20]))
    sys.exit(1)

# No time stamps, so that the same database always gives the same file and a
# frozen base can be compared by checksum.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("wrote %s with %d cell layouts from the kit" % (gds_file, len(filled)))
