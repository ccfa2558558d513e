# ------------------------------------------------------------------------------
# gds.py    Stream the final DEF and merge the cell layouts
# ------------------------------------------------------------------------------

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
report_file = os.environ["GDS_REPORT"]

# The kit's SRAM macros have no layout and stay black boxes with their LEF pins.
black_boxes = {"fakeram_256x64", "fakeregfile_64x64"}
thresholds = ["R", "L", "SL"]

lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in thresholds]
lef_files += [f"{platform}/lef/{name}.lef" for name in sorted(black_boxes)]
cell_layouts = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in thresholds]

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------

# The kit's technology file names its LEF files relative to the DEF, so they
# are given here with full paths and only its layer map is kept.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0
config.read_lef_with_def = False

# ------------------------------------------------------------------------------
# Stream and merge
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

drawn = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1

undrawn = sorted(name for name in placed if name not in drawn and not name.startswith("VIA"))
unexpected = [name for name in undrawn if name not in black_boxes]

layout.write(gds_file)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lines = [
    f"gds: {gds_file}",
    f"gds: top cell {top.name}, {sum(placed.values())} instances of {len(placed)} cells",
    f"gds: black boxes {', '.join(f'{name} x{placed[name]}' for name in undrawn) or 'none'}",
]
if unexpected:
    lines.append(f"gds: cells without layout {', '.join(unexpected)}")
with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if unexpected or top.name != "rbe" else 0)
