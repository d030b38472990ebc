import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="pisanite_cva")
parser.add_argument("--empty", action="append", default=[],
                    help="cell that may stay without layout (the SRAM abstracts)")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macro_lefs = [os.path.join(platform, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x128.lef")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# LAYER MAP AND READER OPTIONS
# The kit's technology file names its LEF relative to the DEF's folder. The path is replaced by an
# absolute one, or the signal vias are dropped with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
options.lefdef_config.macro_resolution_mode = 0

# The cell layouts come in through the LEF macros' FOREIGN names. Read
# without the cell LEFs, a flipped cell (FS, FN) has no size to be placed
# by, and lands one row height off its site.
options.lefdef_config.macro_layout_files = cell_gds

# DESIGN
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# Keep only the top and what it places.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell but the vias needs a layout, except the SRAMs, whose views have none.
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.bbox().empty())
unexpected = [name for name in missing if name not in args.empty]
if unexpected:
    sys.exit(f"gds: no layout for {', '.join(unexpected)}")

# VIAS
# Signal wires change layer through the technology LEF's own vias (VIA12 to VIA67). Each must be
# placed and drawn, or the LEF was not read and the signal vias are lost.
with open(tech_lef) as lef:
    via_names = [line.split()[1] for line in lef if line.startswith("VIA ") and line.split()[1][3:5].isdigit()]
routing_vias = [name for name in via_names if int(name[3]) < 7]
placed = {name: 0 for name in routing_vias}
for instance in top.each_inst():
    name = instance.cell.name.removeprefix("VIA_")
    if name in placed and not instance.cell.bbox().empty():
        placed[name] += 1
lost = sorted(name for name, count in placed.items() if count == 0)
if lost:
    sys.exit(f"gds: no drawn signal vias of {', '.join(lost)}")

layout.write(args.gds_file)
print(f"gds: wrote {args.gds_file}, {layout.cells()} cells, signal vias "
      + ", ".join(f"{name} {count}" for name, count in sorted(placed.items()))
      + (f", without layout: {', '.join(missing)}" if missing else ""))
