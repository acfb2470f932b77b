# GDS of a routed level with hardened blocks: the DEF with the kit's cell
# layouts, then each block's own GDS merged in, streamed by KLayout
#
# klayout -zz -r flow/lib/gds_merge.py -rd def_file=D -rd lefs="A B" -rd gds="C D" -rd blocks="E" -rd empty="M" -rd tech=T.lyt -rd out=O.gds
#
# Macros named in empty have no layout and stay empty cells, as black boxes.

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, so the LEFs are
# given here with their full paths, or the vias are lost with a mere warning.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# No cell is drawn from its LEF: a macro without a layout stays an empty cell
# rather than taking its pins and obstructions as metal.
cell_layouts = []
for path in gds.split():
    library = db.Layout()
    library.read(path)
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
if abs(layout.dbu - 0.00025) > 1e-9:
    raise SystemExit(f"gds merge: the layout's unit is {layout.dbu} um, the kit's 0.00025 um")
top = layout.top_cell()

# Each block's GDS replaces its empty cell. The block's own copies of the kit's
# cells replace the top's, which are the same layouts, so no cell is doubled.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
block_names = []
for path in blocks.split():
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        raise SystemExit(f"gds merge: {path} has a unit of {block.dbu} um")
    block_names += [cell.name for cell in block.top_cells()]
    layout.read(path, block_options)
if layout.top_cell().name != top.name:
    raise SystemExit("gds merge: a block's GDS brought a second top cell")

allowed = set(empty.split())
missing = []
kept_empty = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name in allowed:
        kept_empty.add(cell.name)
    else:
        missing.append(cell.name)
if missing:
    raise SystemExit(f"gds merge: {len(missing)} cells have no layout, such as {missing[0]}")
for name in block_names:
    if layout.cell(name) is None or layout.cell(name).is_empty():
        raise SystemExit(f"gds merge: block {name} is not in the layout")

layout.write(out)
print(f"gds merge: {out}, top cell {top.name}, {layout.cells()} cells, "
      f"blocks {', '.join(block_names)}, empty {', '.join(sorted(kept_empty))}")
