# Top GDS merge

import os
import re
import sys

import pya

# Read arguments
arguments = globals()
for name in ("def_file", "gds_file", "top", "vts", "macro_lefs", "macro_gds"):
    if not arguments.get(name):
        sys.exit(f"gds: missing -rd {name}")
black_boxes = set(arguments.get("black_boxes", "").split())
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
tags = [vt_tags[vt] for vt in vts.split()]
for path in macro_gds.split():
    if not os.path.isfile(path):
        sys.exit(f"gds: no macro layout {path}")

# Read the routed layout with the platform's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs.split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: {def_file} has no cell {top}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# List the masters that the layout places
masters = set()
for lef in cell_lefs + macro_lefs.split():
    with open(lef) as channel:
        masters.update(re.findall(r"^MACRO\s+(\S+)", channel.read(), re.MULTILINE))
used = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()} & masters

# Empty the black boxes
for name in sorted(used & black_boxes):
    layout.cell(name).clear()
    print(f"gds: {name} stays an empty cell")

# Draw the standard cells, then the macros
# A macro's layout brings its own copies of the standard cells, which are pointed back at the
# cells drawn here and deleted, so that every cell appears once under its own name.
drawn = set()
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]
for path in sources + macro_gds.split():
    library = pya.Layout()
    library.read(path)
    for name in sorted(used - drawn - black_boxes):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        drawn.add(name)
        copies = {}
        for child_index in target.each_child_cell():
            child = layout.cell(child_index)
            original = layout.cell(child.name.split("$")[0])
            if original is not None and original.cell_index() != child_index:
                copies[child_index] = original.cell_index()
        if copies:
            for instance in list(target.each_inst()):
                if instance.cell_index in copies:
                    instance.cell_index = copies[instance.cell_index]
            for child_index in copies:
                layout.delete_cell(child_index)
    print(f"gds: {path} drew {len(drawn)} masters so far")

# Check that every placed master was drawn
missing = sorted(used - drawn - black_boxes)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} masters, such as {', '.join(missing[:5])}")

# Write the stream
layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(drawn)} drawn masters and {len(used & black_boxes)} black boxes")
