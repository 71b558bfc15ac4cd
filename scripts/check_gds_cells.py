#!/usr/bin/env python3
"""Check that a level's GDS holds the layout of every cell that its DEF places.

    check_gds_cells.py GDS DEF [MACRO.lef ...] [MACRO=MACRO.gds ...]
"""
import collections
import re
import sys

import klayout.db as db

SIZE_TOLERANCE_UM = 0.0005


def cannot_check(text):
    print(f"check_gds_cells: cannot check, {text}")
    sys.exit(2)


def read_components(path):
    counts = collections.Counter()
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        cannot_check(str(error))
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    counts[words[2]] += 1
    if not counts:
        cannot_check(f"{path} places no cells")
    return counts


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            cannot_check(str(error))
        pattern = r"^\s*MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)"
        for name, width, height in re.findall(pattern, text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_check(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        cannot_check(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def all_shapes(layout, cell):
    return sum(own_shapes(layout, layout.cell(index)) for index in [cell.cell_index()] + list(cell.called_cells()))


# Geometry is compared flat and merged, since a GDS merge can hold the same shape twice.
def differing_layers(layout, cell, other, other_cell):
    layers = {(info.layer, info.datatype) for info in layout.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in other.layer_infos()}
    found = []
    for layer, datatype in sorted(layers):
        regions = []
        for source, source_cell in ((layout, cell), (other, other_cell)):
            index = source.find_layer(layer, datatype)
            region = db.Region(source_cell.begin_shapes_rec(index)) if index is not None else db.Region()
            region.threads = 4
            regions.append(region)
        if not (regions[0] ^ regions[1]).is_empty():
            found.append(f"{layer}/{datatype}")
    return found


def main(arguments):
    gds_path, def_path = arguments[:2]
    sizes = read_sizes([argument for argument in arguments[2:] if argument.endswith(".lef")])
    own_layouts = dict(argument.split("=", 1) for argument in arguments[2:] if "=" in argument)
    placed = read_components(def_path)
    layout = read_layout(gds_path)
    top = layout.top_cell()

    children = collections.Counter()
    for instance in top.each_inst():
        children[layout.cell(instance.cell_index).name] += instance.size()

    misses = []
    for name, count in sorted(placed.items()):
        cell = layout.cell(name)
        if cell is None or name not in children:
            misses.append(f"{name}: {count} placed, no such cell under {top.name}")
            continue
        if children[name] != count:
            misses.append(f"{name}: {count} placed, {children[name]} in the GDS")
        if cell.bbox().empty() or all_shapes(layout, cell) == 0:
            misses.append(f"{name}: the cell is empty")

    # Macros
    for name in sorted(set(sizes) & set(placed)):
        cell = layout.cell(name)
        if cell is None:
            continue
        box = cell.dbbox()
        width, height = sizes[name]
        print(f"check_gds_cells: {top.name} holds {children[name]} x {name}, "
              f"{box.width():.3f} x {box.height():.3f} um, {all_shapes(layout, cell)} shapes")
        if abs(box.width() - width) > SIZE_TOLERANCE_UM or abs(box.height() - height) > SIZE_TOLERANCE_UM:
            misses.append(f"{name}: {box.width():.3f} x {box.height():.3f} um in the GDS, "
                          f"{width:.3f} x {height:.3f} um in its LEF")

    for name, path in sorted(own_layouts.items()):
        cell = layout.cell(name)
        if cell is None:
            misses.append(f"{name}: not in the GDS, so it can't be compared with {path}")
            continue
        other = read_layout(path)
        layers = differing_layers(layout, cell, other, other.top_cell())
        if layers:
            misses.append(f"{name}: the layout under {top.name} differs from {path} "
                          f"on {len(layers)} layer(s), {' '.join(layers)}")
        doubled = [child.name for child in other.each_cell() if layout.cell(child.name) is not None
                   and own_shapes(layout, layout.cell(child.name)) == 2 * own_shapes(other, child) > 0]
        if doubled:
            print(f"check_gds_cells: note, {len(doubled)} cells of {top.name} hold each shape that {path} "
                  f"gives them twice (same-named cells merged), {doubled[0]} among them")

    for text in misses:
        print(f"check_gds_cells: {text}")
    if misses:
        print(f"check_gds_cells: {gds_path} misses or differs in {len(misses)} place(s)")
        return 1
    print(f"check_gds_cells: {gds_path} holds every one of the {len(placed)} cells that {def_path} places")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: check_gds_cells.py GDS DEF [MACRO.lef ...] [MACRO=MACRO.gds ...]")
    sys.exit(main(sys.argv[1:]))
