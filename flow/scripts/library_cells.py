# Library cells of a merged GDS put back to the library's own content.
# The flow's merge reads every GDS into one layout, so a cell that two of them define (the
# partition's copy of a standard cell and the platform's) ends up with both sets of shapes.
import collections
import os

import pya


def content(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    children = collections.Counter()
    for instance in cell.each_inst():
        placement = instance.cell_inst.dup()
        placement.cell_index = 0
        children[(layout.cell(instance.cell_index).name, str(placement))] += 1
    return shapes, children


layout = pya.Layout()
layout.read(source)
tops_before = {cell.cell_index() for cell in layout.top_cells()}

# Library cells in the layout and the sub-cells under them
restored = {}
for path in libraries.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in restored or layout.cell(cell.name) is None:
            continue
        restored[cell.name] = (library, cell)
        for index in cell.called_cells():
            child = library.cell(index)
            restored.setdefault(child.name, (library, child))

for name in restored:
    if layout.cell(name) is None:
        layout.create_cell(name)

# Contents
changed = 0
for name, (library, library_cell) in restored.items():
    cell = layout.cell(name)
    changed += content(layout, cell) != content(library, library_cell)
    cell.clear()
    cell.copy_shapes(library_cell)
    for instance in library_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = layout.cell(library.cell(instance.cell_index).name).cell_index()
        cell.insert(array)

# Via cells that the level and a partition both define are merged into one with every shape twice,
# and the platform's cell GDS holds a few cells so. Each shape that a cell holds twice is kept once.
doubled = 0
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    for index in layout.layer_indexes():
        seen = set()
        for shape in list(cell.shapes(index).each()):
            key = str(shape)
            if key in seen:
                cell.shapes(index).erase(shape)
                doubled += 1
            else:
                seen.add(key)

# Cells that only the merged content used are left over as new top cells.
for cell in [cell for cell in layout.top_cells() if cell.cell_index() not in tops_before]:
    cell.prune_cell()

# No time stamps, so that the same layout always gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
names = " and ".join(os.path.basename(path) for path in libraries.split())
print(f"library_cells: {len(restored)} cells restored from {names}, {changed} of them had other content, "
      f"{doubled} doubled shapes removed from other cells")
