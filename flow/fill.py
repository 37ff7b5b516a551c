import os
import sys
import time

import klayout.db as db

# Boxes of a global grid go first, and smaller boxes placed freely then take the gaps between
# the wires. Widths, spaces and clearances stay above the kit's filler rules (AFil, MFil, TM1Fil).
# layer, GDS number, grid box, gap box, space between boxes, space to drawn shapes, keep-out
FILL = [
    ("Activ", 1, (3.4, 3.4), (1.4, 1.4), 1.6, 1.5, "cells"),
    ("Metal1", 8, (2.0, 2.0), (1.0, 1.0), 0.6, 0.5, "macros"),
    ("Metal2", 10, (2.0, 2.0), (1.0, 1.0), 0.6, 0.5, "macros"),
    ("Metal3", 30, (2.0, 2.0), (1.0, 1.0), 0.6, 0.5, "macros"),
    ("Metal4", 50, (2.0, 2.0), (1.0, 1.0), 0.6, 0.5, "macros"),
    ("Metal5", 67, (2.0, 2.0), (1.0, 1.0), 0.6, 0.5, "none"),
    ("TopMetal1", 126, (5.0, 5.0), (5.0, 5.0), 3.0, 3.0, "none"),
]

FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
TEXT_DATATYPE = 25
BOUNDARY = (189, 0)
EDGE_MARGIN = 3.0
TILE = 200.0
GRID = 0.005
LARGE = 10 ** 9


def read_outline(def_file):
    die = None
    blocked = {}
    in_blockages = False
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = db.Box(*numbers[:4])
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:2] == ["-", "LAYER"] and "RECT" in words:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                blocked.setdefault(words[2], db.Region()).insert(db.Box(*numbers[:4]))
    if die is None:
        sys.exit("fill: no DIEAREA in " + def_file)

    # the notch is blocked on every routing layer and belongs to the chip
    outline = db.Region(die)
    if blocked:
        notch = None
        for region in blocked.values():
            notch = region if notch is None else notch & region
        outline -= notch
    return outline


def free_space(layout, top, number, allowed, hidden, clearance, tile_width, tile_height, threads):
    sources = []
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_origin(0, 0)
    processor.tile_size(tile_width, tile_height)
    processor.tile_border(clearance, clearance)
    processor.input("allowed", allowed)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in (FILL_DATATYPE, TEXT_DATATYPE):
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(hidden)
            name = "drawn%d" % len(sources)
            processor.input(name, shapes)
            sources.append(name)

    free = db.Region()
    processor.output("free", free)
    processor.var("clearance", round(clearance / layout.dbu))
    drawn = " + ".join(sources) if sources else "Region.new"
    processor.queue("_output(free, (allowed & _tile) - (%s).sized(clearance))" % drawn)
    processor.execute("fill layer %d" % number)

    # keep the pieces of each tile apart, since fill_region is slow on large polygons
    free.merged_semantics = False
    return free


def fill_layer(layout, top, number, boxes, space, clearance, allowed, hidden, threads):
    dbu = layout.dbu
    target = layout.layer(number, FILL_DATATYPE)
    half_space = round(space / dbu / 2)
    patterns = []
    for width, height in boxes:
        box = db.Box(0, 0, round(width / dbu), round(height / dbu))
        pattern = layout.create_cell("fill_pattern")
        pattern.shapes(target).insert(box)
        patterns.append((pattern, box.enlarged(half_space, half_space)))
    (grid, grid_place), (gap, gap_place) = patterns

    # whole grid places per tile, so that no tile edge cuts one
    tile_width = round(TILE / (grid_place.width() * dbu)) * grid_place.width() * dbu
    tile_height = round(TILE / (grid_place.height() * dbu)) * grid_place.height() * dbu
    free = free_space(layout, top, number, allowed, hidden, clearance - half_space * dbu,
                      tile_width, tile_height, threads)

    scratch = layout.create_cell("fill_scratch")
    free = free.with_bbox_min(min(grid_place.width(), grid_place.height()), LARGE)
    remaining = db.Region()
    scratch.fill_region(free, grid.cell_index(), grid_place, db.Point(0, 0), remaining, db.Vector(0, 0), None)
    remaining.merged_semantics = False
    remaining = remaining.with_bbox_min(min(gap_place.width(), gap_place.height()), LARGE)
    scratch.fill_region(remaining, gap.cell_index(), gap_place, None, None, db.Vector(0, 0), None)

    # Boxes placed freely start wherever the gap allows, so each is moved onto the
    # manufacturing grid. The shift is under 5 nm, well inside the margins above.
    scratch.flatten(False)
    added = db.Region(scratch.shapes(target))
    added.merged_semantics = False
    step = round(GRID / dbu)
    added = added.snapped(step, step)
    top.shapes(target).insert(added)
    layout.delete_cells([scratch.cell_index(), grid.cell_index(), gap.cell_index()])
    return added.count(), added.area()


def add_fill(layout, def_file, macro_names, threads=1):
    start = time.time()
    top = layout.top_cell()
    dbu = layout.dbu
    outline = read_outline(def_file).transformed(db.ICplxTrans(0.001 / dbu))

    # The kit's density deck takes prBoundary as the chip area. Drawn as the L, it keeps
    # the notch, which the chip fills, out of the block's own figures.
    top.shapes(layout.layer(*BOUNDARY)).insert(outline)

    macros = [layout.cell(name).cell_index() for name in macro_names if layout.cell(name) is not None]
    children = list(top.each_child_cell())
    macro_boxes = db.Region()
    cell_boxes = db.Region()
    for instance in top.each_inst():
        cell_boxes.insert(instance.bbox())
        if instance.cell_index in macros:
            macro_boxes.insert(instance.bbox())
    cell_boxes.merge()

    # Activ fill stays out of every cell and metal fill out of the macros below Metal5
    for name, number, grid_box, gap_box, space, clearance, keepout in FILL:
        layer_start = time.time()
        half_space = space / 2
        allowed = outline.sized(-round((EDGE_MARGIN - half_space) / dbu))
        if keepout == "cells":
            allowed -= cell_boxes.sized(round((clearance - half_space) / dbu))
            hidden = children
        elif keepout == "macros":
            allowed -= macro_boxes.sized(round((clearance - half_space) / dbu))
            hidden = macros
        else:
            hidden = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype == NO_FILL_DATATYPE:
                allowed -= db.Region(top.begin_shapes_rec(index)).sized(round(half_space / dbu))

        count, area = fill_layer(layout, top, number, (grid_box, gap_box), space, clearance, allowed, hidden, threads)
        print("fill: %-9s %7d boxes, %4.1f%% of the outline, %3.0f s" % (
            name, count, 100 * area / outline.area(), time.time() - layer_start), flush=True)

    print("fill: done in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: fill.py LAYOUT.gds LAYOUT.def FILLED.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    add_fill(layout, sys.argv[2], os.environ["MACROS"].split(), int(os.environ.get("PNR_THREADS", "1")))
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(sys.argv[3], save_options)
