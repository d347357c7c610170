import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE = 5.0                                              # um, TM2.bR line width
RUN = 50.0                                              # um, TM2.bR parallel run
SPACE = 5.0                                             # um, TM2.bR space

top_name, gds_files = sys.argv[1], sys.argv[2:]

# LOAD
# Further files add their shapes to the cells of the same name, so a negative case can lay one line over the GDS.
layout = kdb.Layout()
for gds_file in gds_files:
    layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    print(f"FAIL wide_space top cells {tops}, expected {top_name}")
    sys.exit(1)
top = layout.cell(top_name)
lines = kdb.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
if lines.is_empty():
    print(f"FAIL wide_space no shape on TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    sys.exit(1)

# RULE TM2.bR
# The wide parts are the lines themselves, and a shielded check lets their own edges hide every pair, so that
# it finds nothing. The check runs unshielded.
dbu = layout.dbu
half = round(WIDE / 2 / dbu)
wide = lines.sized(-half).sized(half)
pairs = lines.separation_check(wide, round(SPACE / dbu), False, kdb.Metrics.Euclidian, None,
                               round(RUN / dbu) + 1, None, False)
places = sorted(pairs.polygons().merged().each(), key=lambda place: (place.bbox().center().y, place.bbox().center().x))

# REPORT
for place in places:
    box = place.bbox().to_dtype(dbu)
    print(f"place ({box.center().x:.2f}, {box.center().y:.2f}) space {min(box.width(), box.height()):.2f} um")
detail = (f"TopMetal2 space beside lines over {WIDE} um wide on runs over {RUN} um,"
          f" {lines.count()} shapes, {wide.count()} wide")
if places:
    print(f"FAIL wide_space places under {SPACE} um: {len(places)}, {detail}")
    sys.exit(1)
print(f"PASS wide_space places under {SPACE} um: 0, {detail}")
