import re
import time

import pya

MICRON = 1000
GRID = 5


def um(value):
    return int(round(value * MICRON))


# RULES
# Spacings are a little above the rule values. The kit's own fill notes that the exact TopMetal spacing of 3.0 um
# gives stray markers.
SEAL_MARGIN = 6.0          # Seal.b is 4.9 for Activ
CELL_MARGIN = 1.5          # AFil.c, GFil.d and GFil.e are 1.1, AFil.d is 1.0
KEEPOUT_MARGIN = 1.0
PAD_MARGIN = 2.0
TRANS_SPACE = {"feol": 1.1, "metal": 1.0, "top": 4.9}   # GFil.f, MnFil.d, TMnFil.d

# FILL PATTERNS
# Each pass fills what the earlier ones left, a little more than the fill space away from them, because boxes move
# by up to one grid step when they are snapped.
PASS_MARGIN = 0.1

# An Activ and GatPoly pattern is a list of (layer, box) and its pitch. GatPoly strips cross the Activ box and pass
# it by 0.2 um at both ends, as in the kit's own fill, and stay inside it in the other direction (GFil.j).
ACTIV_PATTERNS = [
    ([("Activ", (0.65, 0.6, 4.35, 4.6)), ("GatPoly", (0.45, 0.8, 4.55, 2.15)), ("GatPoly", (0.45, 3.0, 4.55, 4.35))],
     (5.0, 5.0)),
    ([("Activ", (0.65, 0.3, 4.35, 2.3)), ("GatPoly", (0.45, 0.7, 4.55, 1.9))], (5.0, 3.0)),
]
FEOL_SPACE = {"Activ": 1.0, "GatPoly": 0.8}   # AFil.b of the kit's rule table, GFil.c

# A metal pass is a box (width, height) on a pitch (x, y).
METAL_LAYERS = [
    # name, layer, space to metal, space between fill, keep off macros, passes
    ("Metal1", 8, 0.5, 0.6, True, [(4.0, 4.0, 5.0, 5.0), (4.0, 2.3, 4.6, 2.9), (2.0, 2.0, 2.6, 2.6),
                                    (1.0, 2.3, 1.6, 2.9)]),
    ("Metal2", 10, 0.5, 0.6, True, [(4.0, 4.0, 4.8, 4.8), (4.0, 2.0, 4.6, 2.6), (4.0, 1.0, 4.6, 1.6),
                                     (1.0, 4.0, 1.6, 4.6), (2.0, 2.0, 2.6, 2.6), (1.2, 1.2, 1.8, 1.8)]),
    ("Metal3", 30, 0.5, 0.6, True, [(3.0, 3.0, 4.5, 4.5), (1.0, 4.0, 1.6, 4.6), (4.0, 1.0, 4.6, 1.6),
                                     (2.0, 2.0, 2.6, 2.6), (1.2, 1.2, 1.8, 1.8)]),
    ("Metal4", 50, 0.6, 0.6, True, [(3.0, 3.0, 4.5, 4.5), (4.0, 1.0, 4.6, 1.6), (1.0, 4.0, 1.6, 4.6),
                                     (2.0, 2.0, 2.6, 2.6), (1.2, 1.2, 1.8, 1.8)]),
    ("Metal5", 67, 0.8, 0.6, False, [(4.0, 4.0, 5.0, 5.0), (1.0, 4.0, 1.6, 4.6), (4.0, 1.0, 4.6, 1.6),
                                      (2.0, 2.0, 2.6, 2.6), (1.2, 1.2, 1.8, 1.8)]),
    ("TopMetal1", 126, 3.1, 3.05, False, [(8.0, 8.0, 11.1, 11.1), (5.0, 5.0, 8.1, 8.1)]),
    ("TopMetal2", 134, 3.1, 3.05, False, [(8.0, 8.0, 11.1, 11.1), (5.0, 5.0, 8.1, 8.1)]),
]
FILL_DATATYPE = 22
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)


def log(message):
    print(message, flush=True)


def read_keepout(def_path):
    units = 1000
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                break
        boxes = []
        for line in stream:
            if line.startswith("END BLOCKAGES"):
                break
            # The keep-out is the floorplan's only hard placement blockage. The soft ones over the bank channels, the
            # epoch streets and the south pocket take fill like the rest of the core.
            match = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) * MICRON // units for value in match.groups())
                boxes.append(pya.Box(x0, y0, x1, y1))
    if len(boxes) != 1:
        raise RuntimeError(f"{len(boxes)} hard placement blockages in {def_path}, where only the keep-out should be one")
    return boxes[0]


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


def add_seal_ring(layout, top):
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        raise RuntimeError("library SG13_dev not found: run klayout with -n sg13g2 and the kit's KLAYOUT_PATH")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
    edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"]))

    # The PCell's boundary lies edgeBox outside the ring it is given, so the ring is sized to put it on the die.
    die = top.dbbox()
    width = die.width() - 2 * edge_box
    height = die.height() - 2 * edge_box
    scratch = pya.Layout()
    scratch.dbu = layout.dbu
    variant = scratch.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    ring = scratch.cell(variant)

    offset = pya.ICplxTrans(pya.Vector(um(die.left), um(die.bottom)))
    for index in scratch.layer_indexes():
        info = scratch.get_info(index)
        target = top.shapes(layer_index(layout, info.layer, info.datatype))
        shapes = ring.begin_shapes_rec(index)
        while not shapes.at_end():
            target.insert(shapes.shape(), offset * shapes.trans())
            shapes.next()
    return pya.Region(top.begin_shapes_rec(layout.find_layer(39, 4))).bbox()


def merged_region(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    region.merge()
    return region


def blocked_space(layout, top, layers, space, threads):
    # Sized copies of the existing shapes, per tile and on several threads. The tile border covers the sizing.
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_border(space + 1.0, space + 1.0)
    processor.frame = top.dbbox()
    names = []
    for number, (index, distance) in enumerate(layers):
        name = f"layer{number}"
        processor.input(name, layout, top.cell_index(), index)
        names.append((name, um(distance)))
    result = pya.Region()
    processor.output("result", result)
    parts = " + ".join(f"{name}.sized({distance})" for name, distance in names)
    processor.queue(f"_output(result, {parts}, true)")
    processor.execute("fill exclusion")
    result.merge()
    return result


def fill(layout, scratch, region, shapes, fill_box, pitch, spacing):
    cell = layout.create_cell("fill_pattern")
    for index, box in shapes:
        cell.shapes(index).insert(box)
    remaining = pya.Region()
    untouched = pya.Region()
    scratch.fill_region(region, cell.cell_index(), fill_box, pya.Vector(pitch[0], 0), pya.Vector(0, pitch[1]), None,
                        remaining, pya.Vector(spacing, spacing), untouched)
    remaining += untouched
    return remaining


def drop_crowded(region, space):
    # Pieces of the fill space can meet at a corner, and the boxes placed in each of them then come too close.
    # Every box nearer than the space to another one is dropped.
    boxes = region.dup()
    boxes.merged_semantics = False
    clusters = boxes.sized(space // 2 - 1).merged()
    crowded = clusters.interacting(boxes, 2)
    return boxes.not_interacting(crowded)


def move_to_top(layout, top, scratch, spaces):
    # Fill boxes are snapped to the 5 nm drawing grid. Their sizes and pitches are on the grid, so both edges of
    # a box move together and the spacings within a pass stay as planned.
    scratch.flatten(-1, True)
    placed = {}
    for index, space in spaces.items():
        region = pya.Region(scratch.shapes(index)).snapped(GRID, GRID)
        kept = drop_crowded(region, space)
        top.shapes(index).insert(kept)
        placed[index] = (kept.count(), kept.area(), region.count() - kept.count())
        scratch.shapes(index).clear()
    layout.delete_cell(scratch.cell_index())
    return placed


# MAIN
# input_gds, floorplan_def, output_gds, threads and, for a metal-only revision, base_fill_gds are set by klayout -rd.
start = time.time()
layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
die = top.bbox()
log(f"read {input_gds}: top {top.name}, die {top.dbbox()}")

# SEAL RING
boundary = add_seal_ring(layout, top)
seal = pya.Region(top.shapes(layout.find_layer(39, 0)))
inner = seal.holes()
if inner.is_empty():
    raise RuntimeError("the seal ring has no inner edge")
log(f"seal ring: boundary {boundary.to_dtype(layout.dbu)}, inner edge {inner.bbox().to_dtype(layout.dbu)}")

# EXCLUSIONS
# The corner keep-out is reserved for the temperature monitor of the next revision, so it gets no fill at all, not
# even floating metal.
# Bond pads get none underneath either.
keepout = read_keepout(floorplan_def)
log(f"keep-out {keepout.to_dtype(layout.dbu)} stays free of fill")
instances = 0
cells = []
pads = []
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    instances += 1
    cells.append(box)
    if name.startswith("bondpad"):
        pads.append(box)
    elif name.startswith("RM_IHPSG13"):
        macros.append(box)
cells = merged_region(cells)
pads = merged_region(pads)
macros = merged_region(macros)
log(f"{instances} instances, {pads.count()} bond pads, {macros.count()} macros")
frame = inner.sized(-um(SEAL_MARGIN))
free = frame - pya.Region(keepout).sized(um(KEEPOUT_MARGIN)) - pads.sized(um(PAD_MARGIN))
trans = layout.find_layer(*TRANS)
no_metal_fill = layout.find_layer(*NO_METAL_FILL)
summary = []

# ACTIV AND GATPOLY
# A metal-only revision keeps every base mask of its release, fill included, so it takes that release's Activ and
# GatPoly fill shape for shape (base_fill_gds). Computed afresh, the fill would also steer clear of the new vias.
# Otherwise device layers stay off every cell, so this fill takes only the space between instance outlines.
started = time.time()
indexes = {"Activ": layer_index(layout, 1, FILL_DATATYPE), "GatPoly": layer_index(layout, 5, FILL_DATATYPE)}
base_fill = globals().get("base_fill_gds", "")
if base_fill:
    source = pya.Layout()
    source.read(base_fill)
    source_top = source.top_cell()
    if source_top.name != top.name or source.dbu != layout.dbu:
        raise RuntimeError(f"{base_fill} has top {source_top.name} at {source.dbu} um, not {top.name}")
    for name, number in (("Activ", 1), ("GatPoly", 5)):
        source_index = source.find_layer(number, FILL_DATATYPE)
        if source_index is None or source_top.shapes(source_index).is_empty():
            raise RuntimeError(f"{base_fill} has no {name} fill in its top cell")
        for shape in source_top.shapes(source_index).each():
            top.shapes(indexes[name]).insert(shape)
        region = pya.Region(source_top.shapes(source_index))
        summary.append((name, source_top.shapes(source_index).size(), region.area(), 0))
    log(f"Activ and GatPoly fill taken from {base_fill}")
else:
    region = free - cells.sized(um(CELL_MARGIN))
    if trans is not None:
        region -= pya.Region(top.begin_shapes_rec(trans)).sized(um(TRANS_SPACE["feol"]))
    region = region.sized(-GRID)
    scratch = layout.create_cell("fill_scratch")
    for pattern, pitch in ACTIV_PATTERNS:
        shapes = [(indexes[name], pya.Box(*(um(value) for value in box))) for name, box in pattern]
        outline = pya.Box()
        for index, box in shapes:
            outline += box
        margin = max(FEOL_SPACE.values()) + PASS_MARGIN
        region = fill(layout, scratch, region, shapes, outline, (um(pitch[0]), um(pitch[1])), um(margin))
    placed = move_to_top(layout, top, scratch, {indexes[name]: um(space) for name, space in FEOL_SPACE.items()})
    for name, index in indexes.items():
        summary.append((name, *placed[index]))
log(f"Activ and GatPoly filled in {time.time() - started:.0f} s")

# METALS
# Metal fill also goes over the cells and the pad ring. The banks keep their own Metal1 to Metal4.
for name, number, space, fill_space, skip_macros, passes in METAL_LAYERS:
    started = time.time()
    top_metal = number in (126, 134)
    blockers = [(index, space) for index in layout.layer_indexes()
                if layout.get_info(index).layer == number and layout.get_info(index).datatype != FILL_DATATYPE]
    if trans is not None:
        blockers.append((trans, TRANS_SPACE["top" if top_metal else "metal"]))
    if no_metal_fill is not None:
        blockers.append((no_metal_fill, 0.0))
    region = free - blocked_space(layout, top, blockers, space, int(threads))
    log(f"{name}: space to fill found in {time.time() - started:.0f} s")
    if skip_macros:
        region -= macros.sized(um(space))
    region = region.sized(-GRID)
    target = layer_index(layout, number, FILL_DATATYPE)
    scratch = layout.create_cell("fill_scratch")
    for width, height, pitch_x, pitch_y in passes:
        box = pya.Box(0, 0, um(width), um(height))
        margin = fill_space + PASS_MARGIN
        region = fill(layout, scratch, region, [(target, box)], box, (um(pitch_x), um(pitch_y)), um(margin))
    placed = move_to_top(layout, top, scratch, {target: um(fill_space)})
    summary.append((name, *placed[target]))
    log(f"{name} filled in {time.time() - started:.0f} s")

# Pattern cells are no longer referenced once their shapes are in the top cell.
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("fill_pattern")]:
    layout.delete_cell(cell.cell_index())

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_gds, options)
die_area = die.area()
for name, count, area, dropped in summary:
    log(f"FILL {name:10s} {count:8d} shapes {area * 1e-12:6.3f} mm2 {100.0 * area / die_area:6.2f} % of the die, "
        f"{dropped} dropped for spacing")
log(f"wrote {output_gds} in {time.time() - start:.0f} s")
