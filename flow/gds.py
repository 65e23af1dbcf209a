# GDS merge

import os
import re
import sys

import pya

# Read arguments
# KLayout passes each -rd NAME=VALUE as a global variable.
arguments = globals()
for name in ("def_file", "gds_file", "top", "vts"):
    if not arguments.get(name):
        sys.exit(f"gds: missing -rd {name}")
macro_lefs = arguments.get("macro_lefs", "").split()
macro_gds = arguments.get("macro_gds", "").split()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
tags = [vt_tags[vt] for vt in vts.split()]

# Load the platform's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
config.read_lef_with_def = False

# Read the routed layout
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: {def_file} has no cell {top}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# Collect the masters that need a drawn layout
masters = set()
for lef in cell_lefs + macro_lefs:
    with open(lef) as channel:
        masters.update(re.findall(r"^MACRO\s+(\S+)", channel.read(), re.MULTILINE))

# Replace each master's abstract by its drawn cell
library_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags] + macro_gds
replaced = set()
for path in library_files:
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.name not in masters or cell.name in replaced:
            continue
        drawn = library.cell(cell.name)
        if drawn is None:
            continue
        cell.clear()
        cell.copy_tree(drawn)
        replaced.add(cell.name)
    print(f"gds: {path} gave {len(replaced)} cells so far")

# Check that every placed master was drawn
used = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()}
missing = sorted(name for name in used & masters if name not in replaced)
if missing:
    sys.exit(f"gds: no drawn layout for {len(missing)} masters, such as {', '.join(missing[:5])}")

# Write the stream without timestamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file} with {len(used & masters)} masters")
