# GDS of the finished block: the DEF streamed with the kit's layer map, cells and SRAMs merged from their GDS
import sys
import klayout.db as db

def_file = globals()["def_file"]
out_file = globals()["out_file"]
lefs = globals()["lefs"].split()
gds_files = globals()["gds_files"].split()
map_file = globals()["map_file"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
# Cells come in as empty ghosts, which the GDS files then fill.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for gds in gds_files:
    layout.read(gds)

used = set(top.called_cells())
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
empty = [layout.cell(index).name for index in used
         if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty()]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# Pins are drawn on datatype 16 only; a copy on 20 lets the top level's wires meet them.
for layer_number in range(67, 73):
    source = layout.find_layer(layer_number, 16)
    if source is None:
        continue
    target = layout.layer(layer_number, 20)
    for cell in [top]:
        cell.shapes(target).insert(cell.shapes(source))

layout.write(out_file)
print("wrote %s with %d cells" % (out_file, len(used) + 1))
