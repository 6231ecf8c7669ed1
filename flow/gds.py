# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "txagg"
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256",
          "fakeregfile_128x64", "fakeregfile_64x64"]
# The kit has no layout for its SRAM stand-ins, so their cells stay empty and are black boxes at the checks.
empty_allowed = re.compile(r"fake(ram|regfile).*")

# reader set-up
# The LEF paths of the platform's technology file count from the DEF's folder, so they are given in full here
# or the signal vias are lost without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.join(platform, "lef", macro + ".lef") for macro in macros]

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top_name)

# cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in ("L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{library}_220121a.gds"))

# top tree only, without the kit's unused cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if empty_allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays a black box")
    else:
        print(f"gds: {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)  # noqa: F821
print(f"gds: wrote {gds_file} with {merged.cells()} cells")  # noqa: F821
