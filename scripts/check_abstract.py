#!/usr/bin/env python3
"""Check a block's abstract LEF against its GDS and DEF.

    check_abstract.py LEF GDS DEF
"""
import re
import sys

import klayout.db as db

# sky130 GDS layers: drawing number, pin and label datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
EDGE_TOLERANCE_UM = 0.005
SHOWN = 10
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

differences = []


def differ(text):
    differences.append(text)


def cannot_check(text):
    print(f"check_abstract: cannot check, {text}")
    sys.exit(2)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        cannot_check(str(error))
    statements = [line.split("#")[0] for line in text.splitlines()]
    tokens = " ".join(statements).replace(";", " ; ").split()
    macro = None
    pins = {}
    pin = layer = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO" and macro is None:
            macro = {"name": tokens[position + 1], "size": None, "origin": (0.0, 0.0)}
            position += 2
            continue
        if macro is None:
            position += 1
            continue
        if word == "SIZE" and pin is None:
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif word == "ORIGIN" and pin is None:
            macro["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
        elif word == "PIN" and pin is None:
            pin = tokens[position + 1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            position += 2
            continue
        elif word == "END" and pin is not None and tokens[position + 1] == pin:
            pin = layer = None
            position += 2
            continue
        elif word == "END" and pin is None and tokens[position + 1] == macro["name"]:
            break
        elif pin is not None and word == "DIRECTION":
            pins[pin]["direction"] = tokens[position + 1]
        elif pin is not None and word == "USE":
            pins[pin]["use"] = tokens[position + 1]
        elif pin is not None and word == "LAYER":
            layer = tokens[position + 1]
        elif pin is not None and word == "RECT" and layer is not None:
            values = tokens[position + 1:position + 6]
            if values[0] == "MASK":
                values = tokens[position + 3:position + 8]
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            pins[pin]["rects"].append((layer, db.DBox(x0, y0, x1, y1)))
        position += 1
    if macro is None or macro["size"] is None:
        cannot_check(f"{path} has no MACRO with a SIZE")
    if not pins:
        cannot_check(f"{path} has no pins")
    return macro, pins


def read_def(path):
    # PINS and SPECIALNETS come before NETS, so the routing that follows is never read.
    die = None
    units = None
    pins = {}
    supplies = {}
    section = None
    current = None
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        cannot_check(str(error))
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "NETS":
                break
            elif words[0] == "END":
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                    pins[current] = {"direction": None, "use": "SIGNAL", "rects": []}
                for keyword in ("DIRECTION", "USE"):
                    if keyword in words[:-1]:
                        pins[current][keyword.lower()] = words[words.index(keyword) + 1]
                if "LAYER" in words:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    pending.append((words[words.index("LAYER") + 1], db.Box(*numbers[-4:])))
                for keyword in ("FIXED", "PLACED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        x, y = int(words[at + 2]), int(words[at + 3])
                        place = db.Trans(ORIENTATIONS[words[at + 5]], x, y)
                        pins[current]["rects"] += [(layer, place * box) for layer, box in pending]
                        pending = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = words[1]
                if "USE" in words[:-1]:
                    supplies[current] = words[words.index("USE") + 1]
    if die is None or units is None:
        cannot_check(f"{path} has no DIEAREA or UNITS")
    for pin in pins.values():
        pin["rects"] = [(layer, box.to_dtype(1.0 / units)) for layer, box in pin["rects"]]
    x0, y0, x1, y1 = (value / units for value in die)
    return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), pins, supplies


def read_gds(path, name, def_pins):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_check(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_check(f"{path} has {len(tops)} top cells")
    top = tops[0]
    if top.name != name:
        differ(f"top cell of the GDS is {top.name}, the LEF macro is {name}")

    # Pin shapes are merged per layer, so that one pin drawn in overlapping pieces is one shape.
    shapes = {}
    for layer_name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        labels = []
        for datatype in (LABEL_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append(shape.dtext)
        region = db.Region(top.shapes(pin_layer)).merged()
        for polygon in region.each():
            box = polygon.bbox().to_dtype(layout.dbu)
            names = {label.string for label in labels if polygon.inside(label.position().to_itype(layout.dbu))}
            if not names:
                names = {pin for pin, port in def_pins.items()
                         if any(layer == layer_name and box.overlaps(rect) for layer, rect in port["rects"])}
            if not names:
                differ(f"GDS pin shape on {layer_name} at {point(box.center())} has no label and no DEF pin")
                continue
            if len(names) > 1:
                differ(f"GDS pin shape on {layer_name} at {point(box.center())} "
                       f"has labels {', '.join(sorted(names))}")
            for label in names:
                shapes.setdefault(label, []).append((layer_name, box))
    return top.dbbox(), shapes


def point(position):
    return f"({position.x:.3f}, {position.y:.3f})"


def sides(box, die):
    found = set()
    if box.left <= die.left + EDGE_TOLERANCE_UM:
        found.add("west")
    if box.right >= die.right - EDGE_TOLERANCE_UM:
        found.add("east")
    if box.bottom <= die.bottom + EDGE_TOLERANCE_UM:
        found.add("south")
    if box.top >= die.top - EDGE_TOLERANCE_UM:
        found.add("north")
    return found or {"inside"}


def placements(rects, die):
    return {(layer, side) for layer, box in rects for side in sides(box, die)}


def describe(pairs):
    return ", ".join(f"{layer} {side}" for layer, side in sorted(pairs)) or "none"


def same(box, other):
    return all(abs(a - b) < 0.0005 for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                   (other.left, other.bottom, other.right, other.top)))


def size(box):
    return f"{box.width():.3f} x {box.height():.3f} um at {point(box.p1)}"


def report(kind, items):
    for item in items[:SHOWN]:
        differ(item)
    if len(items) > SHOWN:
        differ(f"{len(items) - SHOWN} more {kind}")


def main(lef_path, gds_path, def_path):
    macro, lef_pins = read_lef(lef_path)
    die, def_pins, supplies = read_def(def_path)
    gds_box, gds_pins = read_gds(gds_path, macro["name"], def_pins)
    origin_x, origin_y = macro["origin"]
    lef_box = db.DBox(-origin_x, -origin_y, macro["size"][0] - origin_x, macro["size"][1] - origin_y)

    # Die
    if not same(lef_box, gds_box):
        differ(f"die: LEF {size(lef_box)}, GDS {size(gds_box)}")
    if not same(die, gds_box):
        differ(f"die: DEF {size(die)}, GDS {size(gds_box)}")

    # Pin names
    only_lef = sorted(set(lef_pins) - set(gds_pins))
    only_gds = sorted(set(gds_pins) - set(lef_pins))
    report("pins only in the LEF", [f"pin {name}: in the LEF, not in the GDS" for name in only_lef])
    report("pins only in the GDS", [f"pin {name}: in the GDS, not in the LEF" for name in only_gds])

    # Layer and edge of each pin, and its shapes on the layout's own
    misplaced = []
    astray = []
    uncovered = []
    for name in sorted(set(lef_pins) & set(gds_pins)):
        lef_rects = lef_pins[name]["rects"]
        gds_rects = gds_pins[name]
        lef_places = placements(lef_rects, gds_box)
        gds_places = placements(gds_rects, gds_box)
        if lef_places != gds_places:
            misplaced.append(f"pin {name}: LEF {describe(lef_places)}, GDS {describe(gds_places)}")
            continue
        for layer, box in lef_rects:
            if not any(layer == other and box.overlaps(shape) for other, shape in gds_rects):
                astray.append(f"pin {name}: LEF shape on {layer} at {point(box.center())} "
                              f"lies on no GDS pin shape of {name}")
                break
        for layer, shape in gds_rects:
            if not any(layer == other and shape.overlaps(box) for other, box in lef_rects):
                uncovered.append(f"pin {name}: GDS pin shape on {layer} at {point(shape.center())} is not in the LEF")
                break
    report("pins on another layer or edge", misplaced)
    report("pins with LEF shapes off the layout", astray)
    report("pins with GDS shapes missing in the LEF", uncovered)

    # Supplies
    if not supplies:
        differ(f"no supply nets in the SPECIALNETS of {def_path}")
    for net, use in sorted(supplies.items()):
        if net not in lef_pins:
            differ(f"supply {net} ({use}) of the layout has no pin in the LEF")
        elif lef_pins[net]["use"] != use:
            differ(f"supply {net}: USE {lef_pins[net]['use']} in the LEF, {use} in the layout")
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND") and name not in supplies:
            differ(f"supply pin {name} ({pin['use']}) of the LEF is no supply net of the layout, "
                   f"which has {', '.join(sorted(supplies)) or 'none'}")

    # Directions against the DEF
    wrong = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            wrong.append(f"pin {name}: DIRECTION {lef_pins[name]['direction']} in the LEF, "
                         f"{def_pins[name]['direction']} in the DEF")
    report("pins with another direction", wrong)
    only_def = sorted(set(def_pins) - set(lef_pins))
    report("pins only in the DEF", [f"pin {name}: in the DEF, not in the LEF" for name in only_def])

    for text in differences:
        print(f"check_abstract: {text}")
    if differences:
        print(f"check_abstract: {lef_path} differs from the layout in {len(differences)} place(s)")
        return 1
    supply_names = ", ".join(f"{net} ({use.lower()})" for net, use in sorted(supplies.items()))
    print(f"check_abstract: {lef_path} agrees with {gds_path}: {size(gds_box)}, {len(lef_pins)} pins, "
          f"supplies {supply_names}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_abstract.py LEF GDS DEF")
    sys.exit(main(*sys.argv[1:]))
