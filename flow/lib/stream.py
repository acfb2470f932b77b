# GDS of a routed level: the DEF with the kit's cell layouts, streamed by KLayout
#
# klayout -zz -r flow/lib/stream.py -rd def_file=D -rd lefs="A B" -rd gds="C D" -rd tech=T.lyt -rd out=O.gds

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, so the LEFs are
# given here with their full paths, or the vias are lost with a mere warning.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Each cell is taken from the kit's GDS, so that it stays an instance of the kit's layout.
cell_layouts = []
for path in gds.split():
    library = db.Layout()
    library.read(path)
    cell_layouts.append(library)
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
if abs(layout.dbu - 0.00025) > 1e-9:
    raise SystemExit(f"stream: the layout's unit is {layout.dbu} um, the kit's 0.00025 um")
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    raise SystemExit(f"stream: {len(empty)} cells have no layout, such as {empty[0]}")

layout.write(out)
print(f"stream: {out}, top cell {top.name}, {layout.cells()} cells")
