# Top cell and extent of a layout stream, for the view checks
import klayout.db as db

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
for top in tops:
    box = top.dbbox()
    print(f"top {top.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} cells {layout.cells()}")
