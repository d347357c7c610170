import argparse
import collections
import os
import re
import sys
import time

import klayout.db as kdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SITE_WIDTH = 0.48   # CoreSite of the standard cells


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def read_layer_map(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer map {path}")
    with open(path) as stream:
        text = stream.read()
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)(@\d+)?</source>", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise CheckError(f"no layers read from {path}")
    return names


def layer_classes(names):
    # Every datatype of a metal or via layer number belongs to it: drawing, pin, text, filler, nofill and the rest.
    numbers = {"metal": set(), "via": set()}
    for (layer, datatype), name in names.items():
        group = name.split(".")[0]
        if group in METALS:
            numbers["metal"].add(layer)
        elif group in VIAS:
            numbers["via"].add(layer)
    for kind, groups in (("metal", METALS), ("via", VIAS)):
        found = {names[key].split(".")[0] for key in names if key[0] in numbers[kind]}
        if found != set(groups):
            raise CheckError(f"{kind} layer numbers {sorted(numbers[kind])} carry {sorted(found)} in the layer map")
    return numbers


class Side:
    def __init__(self, label, path, top_name):
        if not os.path.isfile(path):
            raise CheckError(f"no {label} GDS {path}")
        started = time.time()
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{label} GDS {path} unreadable: {str(error).splitlines()[0]}")
        tops = [cell.name for cell in self.layout.top_cells()]
        if tops != [top_name]:
            raise CheckError(f"{label} GDS has top cells {tops}, expected only {top_name}")
        self.top = self.layout.cell(top_name)
        called = [self.layout.cell(index) for index in self.top.called_cells()]
        self.cells = {cell.name: cell for cell in called + [self.top]}
        ghosts = sorted(name for name, cell in self.cells.items() if cell.is_ghost_cell())
        if ghosts:
            raise CheckError(f"{label} GDS references {len(ghosts)} undefined cells, first {ghosts[0]}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if any(not cell.shapes(index).is_empty() for cell in self.cells.values()):
                self.layers[(info.layer, info.datatype)] = index
        self.placement_cache = {}
        log(f"read {label} {path}: top {top_name}, {len(self.cells)} cells, {len(self.layers)} layers, "
            f"{self.top.child_instances()} top instances in {time.time() - started:.1f} s")

    def index(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(*key)
        return self.layers[key]

    def placements(self, name):
        if name not in self.placement_cache:
            groups = collections.defaultdict(collections.Counter)
            for instance in self.cells[name].each_inst():
                groups[instance.cell.name][placement(instance)] += 1
            self.placement_cache[name] = {child: dict(counts) for child, counts in groups.items()}
        return self.placement_cache[name]

    def instances(self, parent, child):
        if child not in self.cells:
            return []
        parent_index = self.cells[parent].cell_index()
        return [link.child_inst() for link in self.cells[child].each_parent_inst()
                if link.parent_cell_index() == parent_index]

    def has_texts(self, key):
        index = self.index(key)
        return any(next(cell.shapes(index).each(kdb.Shapes.STexts), None) is not None for cell in self.cells.values())

    def holds(self, name, key):
        return name in self.cells and not self.cells[name].bbox(self.index(key)).empty()


def placement(instance):
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        return trans, str(instance.a), str(instance.b), instance.na, instance.nb
    return (trans,)


def own_texts(cell, index):
    texts = collections.Counter()
    for shape in cell.shapes(index).each(kdb.Shapes.STexts):
        texts[(shape.text_string, str(shape.text_trans), shape.text_trans.disp.x, shape.text_trans.disp.y)] += 1
    return texts


def difference(old, new, name, key, memo):
    # The region of a cell outside which both sides have equal flat geometry and texts on the layer. It holds the
    # XOR of the cell's own shapes, its own texts that differ, and the instances of every child that differs or is
    # placed differently. An empty region proves the layer identical, a region that is not empty proves nothing.
    if (name, key) in memo:
        return memo[(name, key)]
    old_cell = old.cells[name]
    new_cell = new.cells[name]
    window = kdb.Region(old_cell.shapes(old.index(key))) ^ kdb.Region(new_cell.shapes(new.index(key)))
    old_texts = own_texts(old_cell, old.index(key))
    new_texts = own_texts(new_cell, new.index(key))
    for text in (old_texts - new_texts) + (new_texts - old_texts):
        window.insert(kdb.Box(text[2] - 1, text[3] - 1, text[2] + 1, text[3] + 1))

    old_groups = old.placements(name)
    new_groups = new.placements(name)
    for child in sorted(set(old_groups) | set(new_groups)):
        if not (old.holds(child, key) or new.holds(child, key)):
            continue
        inner = None
        if child in old.cells and child in new.cells:
            inner = difference(old, new, child, key, memo)
        old_placed = old_groups.get(child, {})
        new_placed = new_groups.get(child, {})
        moved = set()
        if old_placed != new_placed:
            moved = {place for place in old_placed.keys() | new_placed.keys()
                     if old_placed.get(place) != new_placed.get(place)}
        if inner is not None and inner.is_empty() and not moved:
            continue

        # A placement that only one side has adds its whole instance. A shared one adds the child's own window.
        for side in (old, new):
            for instance in side.instances(name, child):
                if inner is None or instance.is_regular_array() or placement(instance) in moved:
                    window.insert(instance.bbox())
                elif not inner.is_empty():
                    window.insert(inner.bbox().transformed(instance.cplx_trans))

    window.merge()
    memo[(name, key)] = window
    return window


def window_texts(side, key, box):
    texts = collections.Counter()
    if not side.has_texts(key):
        return texts
    shapes = side.top.begin_shapes_rec_touching(side.index(key), box)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, str(text.trans))] += 1
        shapes.next()
    return texts


def window_xor(old, new, windows, threads, tile):
    # Tiles outside a layer's window are skipped before their shapes are fetched. The XOR comes out clipped to
    # the window within each tile and is merged afterwards.
    processor = kdb.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.frame = old.top.dbbox() + new.top.dbbox()
    results = {}
    for number, (key, window) in enumerate(windows.items()):
        processor.input(f"old{number}", old.layout, old.top.cell_index(), old.index(key))
        processor.input(f"new{number}", new.layout, new.top.cell_index(), new.index(key))
        processor.var(f"window{number}", window)
        results[key] = kdb.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"var inside = _tile & window{number}; "
                        f"inside.is_empty ? nil : _output(xor{number}, (old{number} ^ new{number}) & inside)")
    processor.execute("layer XOR")
    for region in results.values():
        region.merge()
    return results


def compare(arguments):
    names = read_layer_map(arguments.layer_map)
    numbers = layer_classes(names)
    log(f"metal layers {' '.join(str(number) for number in sorted(numbers['metal']))}, "
        f"via layers {' '.join(str(number) for number in sorted(numbers['via']))}, all datatypes")

    old = Side("old", arguments.old, arguments.top)
    new = Side("new", arguments.new, arguments.top)
    if old.layout.dbu != new.layout.dbu:
        raise CheckError(f"database units differ: {old.layout.dbu} and {new.layout.dbu} um")
    dbu = old.layout.dbu

    # LAYER MAP
    keys = sorted(set(old.layers) | set(new.layers))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise CheckError(f"layers not in the kit's layer map: {' '.join(unknown)}")

    def kind(key):
        if key[0] in numbers["metal"]:
            return "metal"
        return "via" if key[0] in numbers["via"] else "base"

    # HIERARCHY
    started = time.time()
    memo = {}
    windows = {}
    for key in keys:
        if arguments.flat:
            windows[key] = kdb.Region(old.top.bbox() + new.top.bbox())
        else:
            window = difference(old, new, arguments.top, key, memo)
            if not window.is_empty():
                windows[key] = window
    area = sum(window.area() for window in windows.values()) * dbu * dbu
    log(f"hierarchy matched {len(keys) - len(windows)} of {len(keys)} layers in {time.time() - started:.1f} s, "
        f"windows of {area:.1f} um2 left for the XOR")

    # WINDOW XOR
    started = time.time()
    xors = window_xor(old, new, windows, arguments.threads, arguments.tile) if windows else {}
    log(f"XOR of {len(windows)} layers on {arguments.threads} threads in {time.time() - started:.1f} s")

    # REPORT
    changed = {"base": [], "metal": []}
    totals = {"base": 0, "metal": 0}
    for key in keys:
        label = f"LAYER {key[0]}/{key[1]} {names[key]} {kind(key)}"
        group = "base" if kind(key) == "base" else "metal"
        totals[group] += 1
        if key not in windows:
            log(f"{label} identical method=cells")
            continue
        region = xors[key]
        old_texts = window_texts(old, key, windows[key].bbox())
        new_texts = window_texts(new, key, windows[key].bbox())
        moved_texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        if region.is_empty() and moved_texts == 0:
            log(f"{label} identical method=xor")
            continue
        changed[group].append(f"{key[0]}/{key[1]} {names[key]}")
        box = region.bbox().to_dtype(dbu)
        detail = f"xor_area_um2={region.area() * dbu * dbu:.4f} xor_polygons={region.count()}"
        if not region.is_empty():
            detail += f" bbox_um=({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"
        if moved_texts:
            detail += f" texts_changed={moved_texts}"
        log(f"{label} changed {detail}")

    verdict = "FAIL" if changed["base"] else "PASS"
    base = f"{len(changed['base'])} of {totals['base']} base layers differ"
    if changed["base"]:
        base += f" ({', '.join(changed['base'])})"
    metal = f"{len(changed['metal'])} of {totals['metal']} metal/via layers changed"
    log(f"gds compare: {verdict}, {base}, {metal}")
    return verdict == "PASS"


def move_cell(arguments):
    # The first transistor cell of the top cell is moved by one site to the east.
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise CheckError(f"no cell {arguments.top} in {arguments.gds}")
    active = layout.find_layer(1, 0)
    poly = layout.find_layer(5, 0)
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_") and not cell.bbox(active).empty() and not cell.bbox(poly).empty():
            chosen = instance
            break
    if chosen is None:
        raise CheckError(f"no standard cell with Activ and GatPoly in {arguments.top}")
    origin = chosen.dcplx_trans.disp
    log(f"moving {chosen.cell.name} at ({origin.x:.3f}, {origin.y:.3f}) by {SITE_WIDTH} um east")
    chosen.transform(kdb.DTrans(SITE_WIDTH, 0.0))
    layout.update()
    layout.write(arguments.output)
    log(f"wrote {arguments.output}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="durazno_chip")
    commands = parser.add_subparsers(dest="command", required=True)
    layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    check = commands.add_parser("compare")
    check.add_argument("old")
    check.add_argument("new")
    check.add_argument("--layer-map", default=layer_map)
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--tile", type=float, default=250.0)
    check.add_argument("--flat", action="store_true", help="XOR every layer over the whole chip")
    mutate = commands.add_parser("move-cell")
    mutate.add_argument("gds")
    mutate.add_argument("output")
    arguments = parser.parse_args()

    try:
        ok = compare(arguments) if arguments.command == "compare" else move_cell(arguments)
    except (CheckError, RuntimeError) as error:
        log(f"ERROR {error}")
        if arguments.command == "compare":
            log(f"gds compare: FAIL, error: {str(error).splitlines()[0]}")
        ok = False
    sys.exit(0 if ok else 1)


main()
