import os
import re
import sys

import pya

# variables from klayout -rd: design, def_file, lefs, gds_files, out_file
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_dir = os.path.dirname(os.path.realpath(def_file))

# the technology's LEF paths count from the DEF's folder; a path that does not resolve there
# drops the vias with only a warning, so each is written relative to that folder
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
    tech_text = source.read()
lef_entries = "".join(
    "<lef-files>{}</lef-files>".format(os.path.relpath(os.path.realpath(lef), def_dir))
    for lef in lefs.split()
)
tech_text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, tech_text, count=1)
tech_path = os.path.join(def_dir, design + ".lyt")
with open(tech_path, "w") as target:
    target.write(tech_text)

technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the DEF reader makes empty cells from the LEF views; their layout comes from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# the platform's SRAMs ship no layout and stay black boxes
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("gds: cell {} has no layout".format(cell.name))
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell {}".format(cell.name))
        errors += 1

# no time stamps, so that the final stage run again writes the same bytes: the top's levels check
# takes a block's sign-off run only on the GDS that the run read
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out_file, save_options)
print("gds: {} written, {} cells".format(out_file, output.cells()))
sys.exit(1 if errors else 0)
