# =============================================================================
# gds.py
# GDS merge of the final DEF with cell layouts
# =============================================================================

# Run as: klayout -zz -r flow/gds.py -rd design=FINAL.def -rd out=FINAL.gds
#         -rd platform=ASAP7_DIR -rd lefs="LEF ..." -rd cells="GDS ..."
#         -rd allow_empty=REGEX

import re
import sys

import pya


def words(name):
    return [word for word in globals()[name].split() if word]


# =============================================================================
# Technology
# =============================================================================

# The platform's .lyt holds the layer map and the reader options, but its LEF
# paths count from the DEF's folder. They are replaced by absolute ones, or
# the signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = words("lefs")
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# =============================================================================
# Design
# =============================================================================

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The DEF reader fills each master with its LEF abstract. Those are emptied
# here and filled from the kit's GDS, so every cell stays an instance of the
# kit's own layout. Via cells are no LEF macros and keep their geometry.
macros = set()
for path in words("lefs"):
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

masters = set()
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        masters.add(cell.name)

for path in words("cells"):
    layout.read(path)

# =============================================================================
# Missing layouts
# =============================================================================

allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.name not in masters or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
        continue
    missing.append(cell.name)

if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# =============================================================================
# Write
# =============================================================================

# Only the top and the cells below it go out, without the rest of the kit's
# libraries that were read along.
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top.cell_index())
layout.write(out, writer)
print(f"gds: wrote {out} with {top.child_instances()} instances in {top.name}")
