import sys

import klayout.db as kdb

gds_file, top_name, line_file = sys.argv[1], sys.argv[2], sys.argv[3]
WIDTH = 16.0                                            # um, as the core ring's bands
LENGTH = 200.0                                          # um
GAP = 4.0                                               # um, 1 um under TM2.bR

layout = kdb.Layout()
layout.read(gds_file)
dbu = layout.dbu
top = layout.cell(top_name)
metal = kdb.Region(top.begin_shapes_rec(layout.layer(134, 0))).merged()
die = top.dbbox()

# SOUTH INNER BAND
# The highest long horizontal TopMetal2 band in the south half, as wide as the line.
bands = [shape.bbox().to_dtype(dbu) for shape in metal.each()]
bands = [box for box in bands if box.width() > die.width() / 2 and box.height() >= WIDTH and box.top < die.center().y]
if not bands:
    print("FAIL no core ring band on TopMetal2")
    sys.exit(1)
band = max(bands, key=lambda box: box.bottom)

# LINE
line = kdb.DBox(band.center().x - LENGTH / 2, band.top + GAP, band.center().x + LENGTH / 2, band.top + GAP + WIDTH)
if not (metal & kdb.Region(line.enlarged(GAP / 2, GAP / 2).to_itype(dbu))).is_empty():
    print(f"FAIL TopMetal2 lies within {GAP / 2} um of the line at {line}")
    sys.exit(1)
overlay = kdb.Layout()
overlay.dbu = dbu
overlay.create_cell(top_name).shapes(overlay.layer(134, 0)).insert(line)
overlay.write(line_file)
print(f"line place TM2.bR ({line.center().x:.2f}, {band.top + GAP / 2:.2f}) space {GAP:.2f} um")
