import sys

import klayout.db as db

block_gds, output = sys.argv[1], sys.argv[2]
macros = dict(item.split("=", 1) for item in sys.argv[3:])

layout = db.Layout()
layout.read(block_gds)

# A macro cell that the block's stream holds empty is filled from the macro's own GDS. Standard cells that
# both files hold are kept from the block's, so that none is doubled.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
failed = False
for name, gds in macros.items():
    cell = layout.cell(name)
    if cell is None:
        print(f"gds merge: FAIL, {block_gds} has no cell {name}")
        failed = True
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        cell.clear()
        cell.ghost_cell = True
        layout.read(gds, options)
        cell = layout.cell(name)
        state = "merged from " + gds
    else:
        state = "already in the stream"
    if cell.is_empty():
        print(f"gds merge: FAIL, {name} is still empty after reading {gds}")
        failed = True
        continue
    box = cell.dbbox()
    print(f"gds merge: {name} {state}, {box.width():.2f} x {box.height():.2f} um")

if failed:
    sys.exit(1)
layout.write(output)
print(f"gds merge: wrote {output}")
