# ------------------------------------------------------------------
# fill.py : tiled Activ, GatPoly and metal fill for the die
# ------------------------------------------------------------------

import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

# Distances are the kit's fill rules (AFil, GFil, MxFil, TMxFil and
# Seal.b) plus at least 30 nm, which also covers the snap to the grid.
DATATYPE_FILL = 22
SEAL_LAYER = (39, 0)
SEAL_DISTANCE = 5.0
OUTLINE_DISTANCE = 1.2
GRID = 0.005
TILE = 400.0
THREADS = 3

LAYERS = [
    # name       layer  distance
    ("Activ",      1,    0.5),
    ("GatPoly",    5,    1.2),
    ("Metal1",     8,    0.45),
    ("Metal2",    10,    0.45),
    ("Metal3",    30,    0.45),
    ("Metal4",    50,    0.45),
    ("Metal5",    67,    0.45),
    ("TopMetal1", 126,   3.05),
    ("TopMetal2", 134,   3.05),
]

EXTRA_KEEPOUT = {
    # name       (layer, datatype, distance)
    "Activ":     [(5, 0, 1.2), (6, 0, 1.2), (26, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1)],
    "GatPoly":   [(1, 0, 1.2), (6, 0, 1.2), (14, 0, 1.2), (7, 21, 1.2), (28, 0, 1.2),
                  (26, 0, 1.2), (31, 0, 1.2), (32, 0, 1.2)],
    "Metal1":    [(26, 0, 1.05)],
    "Metal2":    [(26, 0, 1.05)],
    "Metal3":    [(26, 0, 1.05)],
    "Metal4":    [(26, 0, 1.05)],
    "Metal5":    [(26, 0, 1.05)],
    "TopMetal1": [(26, 0, 4.95)],
    "TopMetal2": [(26, 0, 4.95)],
}

# Each later pass fills what the earlier ones left, so the small
# shapes reach the gaps between wires
PATTERNS = {
    # name        width  height  space_x  space_y
    "Activ":     [(4.0,   4.0,    1.0,     1.0),
                  (1.6,   1.6,    1.0,     1.0)],
    "GatPoly":   [(5.0,   1.4,    3.6,     1.1)],
    "Metal1":    [(5.0,   2.0,    0.6,     0.6),
                  (3.0,   1.0,    0.6,     0.6)],
    "Metal2":    [(2.0,   5.0,    0.6,     0.6),
                  (1.0,   3.0,    0.6,     0.6),
                  (1.0,   1.0,    0.6,     0.6)],
    "Metal3":    [(5.0,   2.0,    1.2,     1.2),
                  (3.0,   1.0,    0.6,     0.6),
                  (1.0,   1.0,    0.6,     0.6)],
    "Metal4":    [(2.0,   5.0,    1.2,     1.2),
                  (1.0,   3.0,    0.6,     0.6),
                  (1.0,   1.0,    0.6,     0.6)],
    "Metal5":    [(5.0,   2.0,    1.2,     1.2)],
    "TopMetal1": [(5.0,  10.0,    3.05,    3.05)],
    "TopMetal2": [(5.0,  10.0,    3.05,    3.05)],
}

# Activ and GatPoly are filled by one worker, so that no pass lays
# GatPoly fill across the Activ fill. A GatPoly fill shape ending on an
# Activ fill shape has no end cap there and breaks GFil.j.
FRONT_END_SPACE = {"Activ": 1.0, "GatPoly": 0.85}
FRONT_END_CLEARANCE = 0.25

# The first front-end pass tiles an Activ square with an L-shaped
# GatPoly bar in the channels above it and to its right. Each bar stops
# one GatPoly space short of the next, and the cell gives 58% Activ and
# 25% GatPoly.
FRONT_END_ACTIV = 4.8
FRONT_END_BAR = 1.0

# On these layers a cell's outline keeps fill out, in place of its
# shapes. SRAMs are black boxes up to Metal4, as high as their abstract
# goes. Pad and standard cells take metal fill between their own wires.
FRONT_END = {"Activ", "GatPoly"}
OUTLINED = [
    # cell name prefix  layers
    ("RM_IHPSG13",     FRONT_END | {"Metal1", "Metal2", "Metal3", "Metal4"}),
    ("bondpad",        {name for name, _, _ in LAYERS}),
    ("sg13g2_",        FRONT_END),
]


def units(value, dbu):
    return int(round(value / dbu))


# ------------------------------------------------------------------
# Fill of one layer
# ------------------------------------------------------------------

SOURCE = {}


def load(path, top_name, margin):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    dbu = layout.dbu

    # Fill area, from the seal ring when there is one
    seal_index = layout.find_layer(*SEAL_LAYER)
    seal = db.Region(top.begin_shapes_rec(seal_index)) if seal_index is not None else db.Region()
    fill_area = seal.merged().holes().sized(-units(SEAL_DISTANCE, dbu))
    if fill_area.is_empty():
        fill_area = db.Region(top.bbox().enlarged(-units(margin, dbu), -units(margin, dbu)))

    outlined_cells = {name: set() for name, _, _ in LAYERS}
    outlines = {name: db.Region() for name, _, _ in LAYERS}
    for instance in top.each_inst():
        cell_name = instance.cell.name
        layers = next((layers for prefix, layers in OUTLINED if cell_name.startswith(prefix)), set())
        for name in layers:
            outlined_cells[name].add(instance.cell_index)
            outlines[name].insert(instance.bbox())
    for region in outlines.values():
        region.merge()

    SOURCE.update(layout=layout, top=top, fill_area=fill_area,
                  outlined_cells=outlined_cells, outlines=outlines)


def single_pass(name, width, height, space_x, space_y, dbu):
    half_x = units(space_x / 2, dbu)
    half_y = units(space_y / 2, dbu)
    box = db.Box(0, 0, units(width, dbu), units(height, dbu))
    return {name: db.Region(box)}, box.enlarged(half_x, half_y), {name: (2 * half_x, 2 * half_y)}


def front_end_pass(dbu):
    size = units(FRONT_END_ACTIV, dbu)
    width = units(FRONT_END_BAR, dbu)
    clearance = units(FRONT_END_CLEARANCE, dbu)
    start = units(FRONT_END_SPACE["GatPoly"], dbu) - clearance
    inner = size + clearance
    outer = inner + width
    bar = db.Region([db.Box(inner, start, outer, outer), db.Box(start, inner, outer, outer)]).merged()
    shapes = {"Activ": db.Region(db.Box(0, 0, size, size)), "GatPoly": bar}
    spacing = {name: (units(space, dbu), units(space, dbu)) for name, space in FRONT_END_SPACE.items()}
    return shapes, db.Box(0, 0, outer + clearance, outer + clearance), spacing


def fill_group(task):
    names, folder = task
    layout = SOURCE["layout"]
    top = SOURCE["top"]
    dbu = layout.dbu
    start = time.time()
    layers = {name: (layer, distance) for name, layer, distance in LAYERS if name in names}

    # Drawn shapes are copied out once a tile. A region left on the
    # layout walks all of it again for each test or sizing.
    outlined = {name: frozenset(SOURCE["outlined_cells"][name]) for name in names}

    def drawn(name, source_layer, source_type, window, copies):
        key = (source_layer, source_type, outlined[name])
        if key not in copies:
            region = db.Region()
            index = layout.find_layer(source_layer, source_type)
            if index is not None:
                shapes = layout.begin_shapes_touching(top, index, window)
                shapes.unselect_cells(list(outlined[name]))
                region.insert(shapes)
            copies[key] = region
        return copies[key]

    # Passes
    patterns = []
    if set(names) == FRONT_END:
        patterns.append(("_".join(names), front_end_pass(dbu)))
    for name in names:
        for pattern in PATTERNS[name]:
            patterns.append((name, single_pass(name, *pattern, dbu)))

    # Fill cells
    # A fill cell's box leaves a margin around each layer's shapes, so
    # the keep-outs grow by the rest of the distance only. Where that
    # margin is under half the layer's space, the pass stays the
    # difference inside the tile, as the next tile's fill comes within
    # half a space of the edge.
    target = db.Layout()
    target.dbu = dbu
    target_top = target.create_cell(top.name)
    fill_index = {name: target.layer(layer, DATATYPE_FILL) for name, (layer, _) in layers.items()}
    passes = []
    counters = {}
    for label, (shapes, kernel, spacing) in patterns:
        number = counters.get(label, 0)
        counters[label] = number + 1
        cell = target.create_cell(f"FILL_{label}_{number}")
        margins = {}
        for name, region in shapes.items():
            cell.shapes(fill_index[name]).insert(region)
            extent = region.bbox()
            margins[name] = (min(extent.left - kernel.left, kernel.right - extent.right),
                             min(extent.bottom - kernel.bottom, kernel.top - extent.top))
        inset_x = max(max(spacing[name][0] // 2 - margin_x, 0) for name, (margin_x, _) in margins.items())
        inset_y = max(max(spacing[name][1] // 2 - margin_y, 0) for name, (_, margin_y) in margins.items())
        passes.append((cell.cell_index(), kernel, margins, spacing, inset_x, inset_y))

    # Keep-out by tile
    die = top.bbox()
    reach = units(max([OUTLINE_DISTANCE] + [distance for _, distance in layers.values()]
                      + [extra for name in names for _, _, extra in EXTRA_KEEPOUT[name]]) + 5.0, dbu)
    clearance = units(FRONT_END_CLEARANCE, dbu)
    tile_size = units(TILE, dbu)
    for left in range(die.left, die.right, tile_size):
        for bottom in range(die.bottom, die.top, tile_size):
            tile = db.Box(left, bottom, min(left + tile_size, die.right), min(bottom + tile_size, die.top))
            window = tile.enlarged(reach, reach)
            area = SOURCE["fill_area"] & db.Region(tile)
            if area.is_empty():
                continue
            copies = {}
            keepouts = {}
            for name, (layer, distance) in layers.items():
                keepouts[name] = [(drawn(name, layer, 0, window, copies), units(distance, dbu)),
                                  (SOURCE["outlines"][name] & db.Region(window),
                                   units(max(distance, OUTLINE_DISTANCE), dbu))]
                for extra_layer, extra_type, extra_distance in EXTRA_KEEPOUT[name]:
                    keepouts[name].append((drawn(name, extra_layer, extra_type, window, copies),
                                           units(extra_distance, dbu)))

            clear = {}
            used = {name: db.Region() for name in names}
            for cell_index, kernel, margins, spacing, inset_x, inset_y in passes:

                # Clear of the drawn layout
                region = None
                for name, (margin_x, margin_y) in margins.items():
                    if (name, margin_x, margin_y) not in clear:
                        free = area.dup()
                        for shapes, grow in keepouts[name]:
                            if not shapes.is_empty():
                                free -= shapes.sized(max(grow - margin_x, 0), max(grow - margin_y, 0), 2)
                        clear[(name, margin_x, margin_y)] = free
                    free = clear[(name, margin_x, margin_y)]
                    region = free.dup() if region is None else region & free
                if inset_x or inset_y:
                    region &= db.Region(tile.enlarged(-inset_x, -inset_y))

                # Clear of the fill so far
                for name, (margin_x, margin_y) in margins.items():
                    for other, shapes in used.items():
                        if shapes.is_empty():
                            continue
                        distance_x, distance_y = spacing[name] if other == name else (clearance, clearance)
                        region -= shapes.sized(max(distance_x - margin_x, 0), max(distance_y - margin_y, 0), 2)
                if region.is_empty():
                    continue

                # Fill and mark the area taken
                remaining = db.Region()
                target_top.fill_region_multi(region, cell_index, kernel,
                                             db.Vector(kernel.width(), 0), db.Vector(0, kernel.height()),
                                             db.Vector(0, 0), remaining, db.Box())
                filled = region - remaining
                for name, (margin_x, margin_y) in margins.items():
                    used[name] += filled.sized(-margin_x, -margin_y, 2)

    # Snap to the 5 nm grid
    grid = units(GRID, dbu)
    for instance in list(target_top.each_inst()):
        offset = instance.cell_inst.trans.disp
        snapped = db.Vector(round(offset.x / grid) * grid, round(offset.y / grid) * grid)
        if snapped != offset:
            instance.transform(db.Trans(snapped - offset))

    # Count
    rows = []
    seconds = time.time() - start
    for name in names:
        count = 0
        area = 0.0
        for cell_index, kernel, margins, spacing, inset_x, inset_y in passes:
            if name not in margins:
                continue
            cell = target.cell(cell_index)
            shapes = cell.shapes(fill_index[name])
            instances = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
            count += instances * shapes.size()
            area += instances * db.Region(shapes).area() * dbu * dbu
        rows.append((name, count, area, seconds))
    path = os.path.join(folder, f"{names[0]}.gds")
    target.write(path)
    return rows, path


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main(argv):
    if len(argv) != 5:
        sys.exit("usage: fill.py IN.gds OUT.gds TOP SEAL_MARGIN_UM")
    source, target, top_name, margin = argv[1], argv[2], argv[3], float(argv[4])

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"fill: no cell {top_name} in {source}")
    chip_area = top.bbox().area() * layout.dbu * layout.dbu

    # Layers in parallel, the slowest first
    order = ["Metal2", "Metal1", "Metal3", "Activ", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    groups = [[name for name, _, _ in LAYERS if name in FRONT_END]]
    groups += [[name] for name, _, _ in LAYERS if name not in FRONT_END]
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(target))) as folder:
        tasks = sorted(((names, folder) for names in groups), key=lambda task: order.index(task[0][0]))
        context = multiprocessing.get_context("fork")
        with context.Pool(THREADS, initializer=load, initargs=(source, top_name, margin)) as pool:
            results = pool.map(fill_group, tasks, chunksize=1)

        for rows, path in results:
            layout.read(path)
            for name, count, area, seconds in rows:
                print(f"fill {name:10s} {count:9d} shapes {100 * area / chip_area:6.2f}% of the die {seconds:6.0f} s",
                      flush=True)

    layout.write(target)


if __name__ == "__main__":
    main(sys.argv)
