# GDS of balonne_llr from the final DEF and the kit's cell layouts, run by
# KLayout (klayout -zz -r flow/stream.py -rd def=... -rd out=... ...).
import pathlib
import sys

import pya

# KLayout hands -rd values in as globals.
def_file = globals()["def"]
out_file = globals()["out"]
tech_file = globals()["lyt"]
lef_files = globals()["lefs"].split()
cell_gds = globals()["gds"].split()
top_name = globals()["top"]
scratch = pathlib.Path(out_file).with_suffix(".def.gds")

# DEF into a layout of its own, with the platform's layer map and the cells
# left empty. The LEF paths are given whole, so the folder of the DEF does
# not matter.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [str(pathlib.Path(path).resolve()) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
routed = pya.Layout()
routed.read(def_file, options)
routed.write(str(scratch))

# Kit cells first, then the routed top on top of them: cells of the same
# name merge, so every placed cell takes its drawn layout. The macros have
# no layout in the kit and stay empty.
merged = pya.Layout()
for path in cell_gds:
    merged.read(path)
merged.read(str(scratch))
scratch.unlink()

top = merged.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in the routed layout")
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(merged.each_cell()):
    if cell.cell_index() not in used:
        merged.delete_cell(cell.cell_index())

empty = sorted(merged.cell(index).name for index in used
               if merged.cell(index).is_empty() and index != top.cell_index())
print(f"cells without a layout: {' '.join(empty) if empty else 'none'}")
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"cells without a layout besides the macros: {missing}")

merged.write(out_file)
print(f"wrote {out_file}: {len(used)} cells")
