import sys
import klayout.db as db

if len(sys.argv) < 4:
    sys.exit("usage: tile_cells.py TILE_GDS OUTPUT_GDS KIT_GDS...")

kit = db.Layout()
for path in sys.argv[3:]:
    kit.read(path)

tile = db.Layout()
tile.read(sys.argv[1])

# compare shapes alone, whatever layers either file lists
for info in [tile.get_info(index) for index in tile.layer_indexes()]:
    kit.layer(info)
for info in [kit.get_info(index) for index in kit.layer_indexes()]:
    tile.layer(info)

for cell in tile.each_cell():
    if not kit.has_cell(cell.name):
        continue
    if not db.LayoutDiff().compare(cell, kit.cell(cell.name)):
        sys.exit(f"{cell.name} in {sys.argv[1]} differs from the kit's")
    cell.clear()
    cell.ghost_cell = True
tile.write(sys.argv[2])
