# ==========================================================================
# stream.py : GDS of a routed level, merged with its cells
# ==========================================================================

# Run by KLayout, which sets the names below from its -rd options: routed
# (the DEF), lefs, gds, tech (a .lyt), vias (a prefix) and out

import os

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (68, 69, 70, 71, 72)

# --------------------------------------------------------------------------
# Routed design
# --------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)

options = technology.load_layout_options
# KLayout finds relative LEF paths from the DEF's folder, so all are made
# absolute
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# Generated vias are named after the level, so that a block's via cells
# never meet the top's of the same name and other shape
options.lefdef_config.via_cellname_prefix = vias

layout = pya.Layout()
layout.read(routed, options)
design = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Each GDS takes the place of the LEF shapes of its cells. A block brings
# its own copies of the kit's cells, which are the same.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith(vias)]
if missing:
    print(f"{design.name}: cells without a layout: " + " ".join(sorted(missing)))

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The DEF's pins land on the pin datatype alone. Copied to the drawing
# datatype, they are metal that the level above can reach.
for metal in METAL_LAYERS:
    pins = layout.find_layer(metal, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(metal, DRAWING_DATATYPE)
    design.shapes(drawing).insert(design.shapes(pins))

# No write time goes into the file, so that a release rebuilds byte for byte
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"{design.name}: wrote {out}")
