"""GDS stream-out."""

import glob
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, gds_path = sys.argv[1], sys.argv[2]

# Read the DEF with the kit's LEF/DEF layer map. The technology file names its LEFs
# relative to the DEF's folder, so every LEF is given by its full path instead.
print(f"reading {def_path}")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
    "fakeregfile_128x64.lef",
)]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Leave out the placement blockages over the SRAM halos; they are no mask shapes
config.produce_placement_blockages = False

# Take each cell's drawn layout from the kit's GDS. Cells that have none there (the
# SRAMs) stay empty, so they are black boxes in the stream.
cells = db.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    print(f"reading cells from {path}")
    cells.read(path)
config.macro_layouts = [cells]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Name every empty cell, and fail on any that is not an SRAM
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
print(f"cells without a layout: {', '.join(empty) or 'none'}")
unexpected = [name for name in empty if not name.startswith(("fakeram", "fakeregfile"))]
if unexpected:
    sys.exit(f"no layout for {', '.join(unexpected)}")

layout.write(gds_path)
print(f"wrote {gds_path}: top cell {top.name}, {len(list(top.each_child_cell()))} cells")
