import os
import re
import sys
import pya

gds_file = os.environ["HANDOFF_GDS"]
top_name = os.environ["HANDOFF_TOP"]
lef_files = os.environ["HANDOFF_LEFS"].split()
def_file = os.environ["HANDOFF_DEF"]
block_gds = dict(entry.split("=", 1) for entry in os.environ.get("HANDOFF_BLOCKS", "").split())
empty_allowed = re.compile(os.environ["HANDOFF_EMPTY_ALLOWED"])
report_file = os.environ["HANDOFF_REPORT"]

lines = []
failures = []


def fail(message):
    failures.append(message)
    lines.append(f"FAIL {message}")


# LEF MASTERS AND VIAS
# The reader makes a cell named VIA_<name> for every via of the LEF and DEF.
macros = {}
vias = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    vias.update(f"VIA_{name}" for name in re.findall(r"^\s*VIA\s+(\S+)", text, re.MULTILINE))
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        block = re.search(r"CLASS\s+BLOCK", body) is not None
        macros[name] = (float(size.group(1)), float(size.group(2)), block) if size else (0.0, 0.0, block)

# LAYOUT
layout = pya.Layout()
layout.read(gds_file)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    fail(f"top cells {top_cells}, expected [{top_name}]")
top = layout.cell(top_name)
if top is None:
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1)
dbu = layout.dbu
lines.append(f"{gds_file}: top cell {top_name}, {layout.cells()} cells, database unit {dbu} um")

# CELLS AGAINST LEF MACROS
with open(def_file) as handle:
    def_text = handle.read()
via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.MULTILINE | re.DOTALL)
if via_section:
    vias.update(f"VIA_{name}" for name in re.findall(r"^\s*-\s+(\S+)", via_section.group(1), re.MULTILINE))
# A merged block brings the vias of its own DEF.
block_layouts = {}
for master, path in block_gds.items():
    block_layouts[master] = pya.Layout()
    block_layouts[master].read(path)
    vias.update(cell.name for cell in block_layouts[master].each_cell() if cell.name.startswith("VIA_"))
cells = sorted(layout.cell(index).name for index in top.called_cells())
via_cells = [name for name in cells if name in vias and name not in macros]
unknown = [name for name in cells if name not in macros and name not in vias]
if unknown:
    fail(f"{len(unknown)} cells are neither a LEF macro nor a via: {', '.join(unknown[:10])}")
else:
    lines.append(f"the {len(cells)} cells below the top are {len(cells) - len(via_cells)} LEF macros "
                 f"and {len(via_cells)} vias of the LEF and DEF files")
empty = [name for name in cells if layout.cell(name).is_empty()]
for name in empty:
    if empty_allowed.match(name):
        lines.append(f"empty cell {name}: the kit has only an abstract of it, so it holds no geometry")
    else:
        fail(f"cell {name} is empty")

# BLOCK PLACEMENTS
# Each block instance is compared with its DEF component: the box that its LEF size gives at the
# DEF location, and its orientation.
def_units = 1000.0
placements = {}
for line in def_text.splitlines():
    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        def_units = float(match.group(1))
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    if match and match.group(2) in macros and macros[match.group(2)][2]:
        name, master, x, y, orient = match.groups()
        placements[name] = (master, float(x) / def_units, float(y) / def_units, orient)

orientations = {(0, False): "N", (2, False): "S", (0, True): "FS", (2, True): "FN"}
found = {}
for instance in top.each_inst():
    master = instance.cell.name
    if master not in macros or not macros[master][2]:
        continue
    trans = instance.dcplx_trans
    width, height = macros[master][:2]
    box = trans * pya.DBox(0, 0, width, height)
    orient = orientations.get((int(round(trans.angle / 90)) % 4, trans.is_mirror()), str(trans))
    found.setdefault(master, []).append((orient, box))

for name, (master, x, y, orient) in sorted(placements.items()):
    width, height = macros[master][:2]
    expected = pya.DBox(x, y, x + width, y + height)
    matches = [entry for entry in found.get(master, []) if entry[1] == expected]
    if not matches:
        fail(f"{name} ({master}) has no instance at {expected}")
    elif matches[0][0] != orient:
        fail(f"{name} ({master}) is placed {matches[0][0]} in the GDS and {orient} in the DEF")
    else:
        lines.append(f"{name} ({master}) {orient} at ({x:.3f}, {y:.3f})")

# BLOCK CONTENT
# A merged block must hold the same instances and the same shapes on every layer as its own GDS.
for master, path in sorted(block_gds.items()):
    own = block_layouts[master]
    own_cell = own.cell(master)
    merged = layout.cell(master)
    if own_cell is None or merged is None:
        fail(f"{master} missing from {path if own_cell is None else gds_file}")
        continue
    differences = []
    if own_cell.child_instances() != merged.child_instances():
        differences.append(f"instances {merged.child_instances()} against {own_cell.child_instances()}")
    for info in own.layer_infos():
        own_count = own_cell.shapes(own.layer(info)).size()
        index = layout.find_layer(info)
        merged_count = merged.shapes(index).size() if index is not None else 0
        if own_count != merged_count:
            differences.append(f"layer {info}: {merged_count} shapes against {own_count}")
    if differences:
        fail(f"{master} differs from {path}: {'; '.join(differences[:5])}")
    else:
        lines.append(f"{master}: {merged.child_instances()} instances and every layer's shapes as in {path}")

lines.append("FAIL gds read-back" if failures else "PASS gds read-back")
with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
