#!/usr/bin/env python3
# ===========================================================================
# check_gds_layers.py  No TopMetal2 shape in a block's GDS
# ===========================================================================

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_MAP = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# TopMetal2 belongs to the chip. Its wide lines need 5 um to any other
# TopMetal2 line (the kit's rule TM2.bR), which the block cannot see, so the
# block draws none at all.
FORBIDDEN = "TopMetal2"


class CheckError(Exception):
    pass


# (layer, datatype) to name, from a KLayout layer properties file
def read_layer_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer map at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"layer map {path} is not readable: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
        except ValueError:
            raise CheckError(f"layer map {path}: source '{source}' of {name} is not LAYER/DATATYPE")
    if not names:
        raise CheckError(f"layer map {path} names no layer")
    return names


def layer_numbers(names, layer_name):
    numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] == layer_name}
    if not numbers:
        raise CheckError(f"the layer map has no {layer_name}")
    return numbers


# Top cells, and per (layer, datatype) the shapes drawn, the shapes placed
# and the cells that draw them
def count_shapes(gds_path):
    if not os.path.isfile(gds_path):
        raise CheckError(f"no GDS at {gds_path}")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise CheckError(f"{gds_path} is not readable: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        raise CheckError(f"{gds_path} has no top cell")

    # Placements of each cell under the top cells
    placements = {cell.cell_index(): 1 for cell in layout.top_cells()}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements.get(index, 0) * instance.size()

    drawn = {}
    placed = {}
    cells = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(layer_index).size()
            if shapes:
                drawn[key] = drawn.get(key, 0) + shapes
                placed[key] = placed.get(key, 0) + shapes * placements.get(cell.cell_index(), 0)
                cells.setdefault(key, []).append(cell.name)
    return tops, drawn, placed, cells


def main():
    parser = argparse.ArgumentParser(description="Fail if a GDS holds any TopMetal2 shape.")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=LAYER_MAP)
    args = parser.parse_args()

    try:
        names = read_layer_names(args.layer_map)
        forbidden = layer_numbers(names, FORBIDDEN)
        tops, counts, placed, cells = count_shapes(args.gds)
    except CheckError as error:
        print(f"FAIL  check_gds_layers: {error}")
        return 1
    if not counts:
        print(f"FAIL  check_gds_layers: {args.gds} holds no shape")
        return 1

    print(f"check_gds_layers: {args.gds}, top cell {', '.join(tops)}")
    print(f"check_gds_layers: layer map {args.layer_map}, {FORBIDDEN} is layer "
          f"{', '.join(str(number) for number in sorted(forbidden))}")
    print()
    print(f"{'layer':<24} {'number':<8} {'drawn':>10} {'placed':>12}")
    for key in sorted(counts):
        name = names.get(key, "(not in the layer map)")
        number = f"{key[0]}/{key[1]}"
        print(f"{name:<24} {number:<8} {counts[key]:>10} {placed[key]:>12}")
    print()

    # Every datatype of the layer counts, pins, text and fill included
    found = sorted(key for key in counts if key[0] in forbidden)
    for key in found:
        where = ", ".join(cells[key][:3]) + (" ..." if len(cells[key]) > 3 else "")
        print(f"FAIL  {names.get(key, FORBIDDEN)} {key[0]}/{key[1]}: {counts[key]} shapes in {where}")
    if found:
        print(f"check_gds_layers: {sum(counts[key] for key in found)} {FORBIDDEN} shapes")
        return 1
    print(f"PASS  no {FORBIDDEN} shape on any datatype")
    return 0


if __name__ == "__main__":
    sys.exit(main())
