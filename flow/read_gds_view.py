import sys

import klayout.db as kdb

gds_file, top_name, die_side = sys.argv[1], sys.argv[2], float(sys.argv[3])
failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<24} {detail}")
    failures += not ok


# LOAD
layout = kdb.Layout()
try:
    layout.read(gds_file)
    verdict("gds_read", True, f"{gds_file}, {layout.cells()} cells")
except RuntimeError as error:
    verdict("gds_read", False, str(error).splitlines()[0])
    print("views gds: failed")
    sys.exit(1)

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
verdict("gds_top_cell", tops == [top_name], f"top cells {tops}")

# OUTLINE
if top_name in tops:
    box = layout.cell(top_name).dbbox()
    expected = kdb.DBox(0, 0, die_side, die_side)
    verdict("gds_bbox", box == expected, f"{box} um, die {expected} um")
else:
    verdict("gds_bbox", False, f"no cell {top_name}")

print(f"views gds: {'all passed' if failures == 0 else f'{failures} failed'}")
sys.exit(1 if failures else 0)
