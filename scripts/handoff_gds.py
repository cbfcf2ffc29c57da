#!/usr/bin/env python3
# ===========================================================================
# handoff_gds.py  The hand-off GDS of an L-shaped block
# ===========================================================================
#
# The flow writes the die's rectangle as the top cell's placement boundary
# (prBoundary, boundary purpose). The block is L-shaped: its notch is the
# chip's, on every layer (integration notes, section 7), and the hand-off
# LEF leaves it out of the obstructions and gives the L as its overlap.
# This writes a copy of the GDS whose boundary is the L as well. It fails
# when the top cell's boundary is not the one rectangle that the notch cuts
# from a corner, or when any shape of the block, in any cell below the top,
# reaches into the notch, apart from the wells' overhang along its edges.

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_gds_layers  # noqa: E402

# IHP SG13G2 prBoundary, boundary purpose
BOUNDARY = (189, 4)

# The wells and implants of the cells in the last column reach up to
# 0.24 um beyond the row's end (NWell; pSD 0.07 um), so into the notch
# along its edges; the integration notes give the chip's spacing from them.
WELL_LAYERS      = ("NWell", "pSD")
WELL_OVERHANG_UM = 0.24


class HandoffError(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise HandoffError(f"{path} is not readable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise HandoffError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def notch_box(layout, notch_um):
    x0, y0, x1, y1 = (round(value / layout.dbu) for value in notch_um)
    if x1 <= x0 or y1 <= y0:
        raise HandoffError(f"the notch {notch_um} is empty")
    return db.Box(x0, y0, x1, y1)


def boundary_box(layout, top):
    index = layout.find_layer(*BOUNDARY)
    shapes = [] if index is None else list(top.shapes(index).each())
    if len(shapes) != 1 or not shapes[0].is_box():
        raise HandoffError(f"the top cell {top.name} has {len(shapes)} boundary shapes on "
                           f"{BOUNDARY[0]}/{BOUNDARY[1]}, not one rectangle")
    return index, shapes[0]


def overhang_band(die, notch, overhang):
    """The strip of the notch along its edges that face the block"""
    core = db.Box(notch.left + (overhang if notch.left > die.left else 0),
                  notch.bottom + (overhang if notch.bottom > die.bottom else 0),
                  notch.right - (overhang if notch.right < die.right else 0),
                  notch.top - (overhang if notch.top < die.top else 0))
    return db.Region(notch) - db.Region(core)


def shapes_in_notch(layout, top, die, notch, boundary_index):
    """Layers whose shapes overlap the notch, beyond the wells' overhang"""
    names = check_gds_layers.read_layer_names(check_gds_layers.LAYER_MAP)
    wells = set()
    for name in WELL_LAYERS:
        wells |= set(check_gds_layers.layer_numbers(names, name))
    band = overhang_band(die, notch, round(WELL_OVERHANG_UM / layout.dbu))
    found = []
    for index in layout.layer_indexes():
        if index == boundary_index:
            continue
        info = layout.get_info(index)
        iterator = db.RecursiveShapeIterator(layout, top, index, notch, True)
        inside = db.Region(iterator) & db.Region(notch)
        if info.layer in wells:
            inside -= band
        if not inside.is_empty():
            found.append(f"{info.layer}/{info.datatype}: {inside.count()} shapes within {inside.bbox()}")
    return found


def handoff_gds(source, target, notch_um):
    layout, top = read_layout(source)
    notch = notch_box(layout, notch_um)
    index, shape = boundary_box(layout, top)
    die = shape.box
    # The notch must be a corner of the die, so that the boundary left is an L.
    corners_x = notch.left == die.left or notch.right == die.right
    corners_y = notch.bottom == die.bottom or notch.top == die.top
    if not (die.contains(notch.p1) and die.contains(notch.p2) and corners_x and corners_y) or notch == die:
        raise HandoffError(f"the notch {notch} is not a corner of the boundary {die}")
    found = shapes_in_notch(layout, top, die, notch, index)
    if found:
        listed = "\n  ".join(found[:20])
        raise HandoffError(f"{len(found)} shapes reach into the notch {notch}, for example:\n  {listed}")
    outline = (db.Region(die) - db.Region(notch)).merged()
    polygons = list(outline.each())
    if len(polygons) != 1:
        raise HandoffError(f"the boundary without the notch is {len(polygons)} polygons, not one")
    top.shapes(index).erase(shape)
    top.shapes(index).insert(polygons[0])
    # Without the writer's time stamps the copy repeats byte for byte.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)

    if not same_but_boundary(source, target):
        raise HandoffError(f"{target} differs from {source} in more than the boundary")
    return die, notch, polygons[0]


def same_but_boundary(source, target):
    """Whether two stream files differ in the top cell's boundary alone"""
    copies = []
    for path in (source, target):
        copy, copy_top = read_layout(path)
        index = copy.find_layer(*BOUNDARY)
        if index is not None:
            copy_top.shapes(index).clear()
        copies.append(copy)
    return db.LayoutDiff().compare(copies[0], copies[1], db.LayoutDiff.Silent)


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off GDS with the L as its boundary")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the notch in um")
    arguments = parser.parse_args()
    try:
        die, notch, outline = handoff_gds(arguments.source, arguments.target, arguments.notch)
    except (HandoffError, check_gds_layers.CheckError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"PASS  boundary {die} without the notch {notch} is {outline}; no shape in the notch "
          f"beyond {WELL_OVERHANG_UM} um of {' and '.join(WELL_LAYERS)} along its edges, "
          f"and the copy differs from the source in the boundary alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
