import os
import re
import sys
import pya

def_file = os.environ["GDS_DEF"]
lef_files = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
gds_files = os.environ["GDS_CELLS"].split()
out_file = os.environ["GDS_OUT"]
empty_allowed = re.compile(os.environ.get("GDS_EMPTY_ALLOWED", "^$"))
tech_file = os.environ["GDS_TECH"]

# TECHNOLOGY
# The kit's layer map for DEF shapes. The reader looks for every relative LEF path in the DEF's
# folder and skips a LEF it can't find there without a message, so the LEF files are named here
# with absolute paths, not through the technology.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2      # cells by name, filled from the GDS below

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design_cells = {layout.cell(index).name for index in top.each_child_cell()}
print(f"{top.name}: {len(design_cells)} masters")

# LEF MACROS
# A master that no LEF defines becomes a dummy of no size, and the reader then places every copy
# not in N about its DEF location instead of inside its box, with only a warning. The masters
# (the cells still empty here) are checked against the LEF macros to stop that.
macros = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
unknown = sorted(name for name in design_cells if layout.cell(name).is_empty() and name not in macros)

# KLayout ends with status 0 and no message on sys.exit with a string, so errors are printed here
# and the status is given as a number.
if unknown:
    print(f"no LEF macro for {', '.join(unknown)}", file=sys.stderr)
    sys.exit(1)

# CELL LIBRARIES
# Cells of the same name are overwritten, so a hardened block's own copies of the library
# cells merge with the top's.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds_file in gds_files:
    layout.read(gds_file, merge)

# EMPTY CELLS
empty = sorted(name for name in design_cells if layout.cell(name).is_empty())
missing = [name for name in empty if not empty_allowed.match(name)]
for name in empty:
    print(f"empty cell: {name}")
if missing:
    print(f"no GDS for {', '.join(missing)}", file=sys.stderr)
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"wrote {out_file}")
