# ============================================================================
# stream.py : DEF to GDS with the kit's cells and the macros' layouts
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefs = lef_files.split(",")
lefdef.lef_files = lefs
lefdef.map_file = map_file
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)

macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
abstracts = {cell.name for cell in layout.each_cell() if cell.name in macros}

# Each layout read on top replaces the cell of the same name, so an abstract
# from the DEF becomes the full layout. A hardened block brings its own
# cells, which are the same as the kit's and replace them by name too.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
replaced = set()
for path in gds_files.split(","):
    library = pya.Layout()
    library.read(path)
    replaced.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

for name in sorted(abstracts - replaced):
    print(f"no layout for cell {name}")

# Library cells that the design does not use
for cell in [cell for cell in layout.top_cells() if cell.name != design]:
    cell.prune_cell()

# No time stamps, so the same database always streams the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
