import argparse
import sys

import klayout.db as kdb

# Kit rule: layer, datatype, line width over which it applies, parallel run over which it applies, space (um)
RULES = {
    "M1.e": (8, 0, 0.30, 1.0, 0.22),
    "M1.f": (8, 0, 10.0, 10.0, 0.60),
    "M2.e": (10, 0, 0.39, 1.0, 0.24),
    "M2.f": (10, 0, 10.0, 10.0, 0.60),
    "M3.e": (30, 0, 0.39, 1.0, 0.24),
    "M3.f": (30, 0, 10.0, 10.0, 0.60),
    "M4.e": (50, 0, 0.39, 1.0, 0.24),
    "M4.f": (50, 0, 10.0, 10.0, 0.60),
    "M5.e": (67, 0, 0.39, 1.0, 0.24),
    "M5.f": (67, 0, 10.0, 10.0, 0.60),
    "TM2.bR": (134, 0, 5.0, 50.0, 5.0),
}
SHOWN = 20                                              # places listed for each rule

parser = argparse.ArgumentParser()
parser.add_argument("--rule", action="append", choices=RULES, help="check only these rules")
parser.add_argument("top")
parser.add_argument("gds", nargs="+")
args = parser.parse_args()
top_name = args.top

# LOAD
# Further files add their shapes to the cells of the same name, so a negative case can lay one line over the GDS.
layout = kdb.Layout()
for gds_file in args.gds:
    layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    print(f"FAIL wide_space top cells {tops}, expected {top_name}")
    sys.exit(1)
top = layout.cell(top_name)
dbu = layout.dbu
store = kdb.DeepShapeStore()
store.threads = 4

# RULES
# Each rule checks the lines against their own wide parts. A shielded check lets the wide parts' own edges hide
# every pair, so that it finds nothing. The checks run unshielded.
failures = 0
for name in args.rule or RULES:
    layer, datatype, width, run, space = RULES[name]
    lines = kdb.Region(top.begin_shapes_rec(layout.layer(layer, datatype)), store)
    if lines.is_empty():
        print(f"FAIL wide_space {name} no shape on layer {layer}/{datatype}")
        failures += 1
        continue
    half = round(width / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    pairs = lines.separation_check(wide, round(space / dbu), False, kdb.Metrics.Euclidian, None,
                                   round(run / dbu) + 1, None, False)
    places = sorted((place.bbox().to_dtype(dbu) for place in pairs.polygons().merged().each()),
                    key=lambda box: (box.center().y, box.center().x))
    for box in places[:SHOWN]:
        print(f"place {name} ({box.center().x:.2f}, {box.center().y:.2f}) space {min(box.width(), box.height()):.2f} um")
    detail = f"space {space} um beside lines over {width} um wide on runs over {run} um, layer {layer}/{datatype}"
    print(f"{'FAIL' if places else 'PASS'} wide_space {name} places: {len(places)}, {detail}")
    failures += bool(places)
sys.exit(1 if failures else 0)
