#!/usr/bin/env python3
"""Check that every library cell in a merged GDS is the library's own.

    check_gds_library.py GDS LIBRARY.gds [MORE.gds ...]
"""
import collections
import os
import sys

import klayout.db as db


def cannot_check(text):
    print(f"check_gds_library: cannot check, {text}")
    sys.exit(2)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_check(f"{path}: {error}")
    return layout


# The library is counted by its distinct shapes, since the platform's copy of the cell GDS holds a
# few cells with every shape twice. The merged GDS is counted as it is, so a doubled cell fails.
def layer_counts(layout, cell, distinct=False):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        if distinct:
            size = len({str(shape) for shape in cell.shapes(index).each()})
        else:
            size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] += size
    return counts


def children(layout, cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return counts


def box_text(box):
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def main(gds_path, library_paths):
    layout = read_layout(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_check(f"{gds_path} has {len(tops)} top cells")

    # Library cells in the GDS
    owners = {}
    for path in library_paths:
        library = read_layout(path)
        for cell in library.each_cell():
            if cell.name not in owners and layout.cell(cell.name) is not None:
                owners[cell.name] = (os.path.basename(path), library, cell)
    if not owners:
        cannot_check(f"{gds_path} holds no cell of {' '.join(library_paths)}")

    differing = []
    for name, (library_name, library, library_cell) in sorted(owners.items()):
        cell = layout.cell(name)
        here, there = layer_counts(layout, cell), layer_counts(library, library_cell, distinct=True)
        layers = [key for key in set(here) | set(there) if here[key] != there[key]]
        box, library_box = box_text(cell.dbbox()), box_text(library_cell.dbbox())
        instances, library_instances = children(layout, cell), children(library, library_cell)
        if not layers and box == library_box and instances == library_instances:
            continue
        differing.append(name)
        text = f"{name}: {sum(here.values())} shapes here, {sum(there.values())} in {library_name}"
        if layers:
            text += f" ({len(layers)} layers differ)"
        if box == library_box:
            text += f", bbox {box} here and there"
        else:
            text += f", bbox {box} here, {library_box} there"
        if instances != library_instances:
            text += (f", {sum(instances.values())} child instances here, "
                     f"{sum(library_instances.values())} there")
        print(f"check_gds_library: {text}")

    top = tops[0].name
    if differing:
        print(f"check_gds_library: {len(differing)} of the {len(owners)} library cells "
              f"of {top} differ from their library")
        return 1
    print(f"check_gds_library: all {len(owners)} library cells of {top} equal their library "
          "in shapes per layer, bbox and children")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: check_gds_library.py GDS LIBRARY.gds [MORE.gds ...]")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
