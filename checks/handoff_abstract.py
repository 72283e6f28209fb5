"""Hold a block's LEF abstract to its routed DEF and its GDS."""

import argparse
import re
import sys

import klayout.db as db

LABEL_DATATYPE = 2
JOG_REACH_UM = 2.0
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}


class Unparsed(Exception):
    pass


def read_lef(path, cell):
    with open(path) as file:
        text = re.sub(r"#.*", "", file.read())
    match = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    if not match:
        raise Unparsed(f"{path} has no MACRO {cell}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unparsed(f"{path}: MACRO {cell} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise Unparsed(f"{path}: ORIGIN {origin.group(1)} {origin.group(2)} is not handled")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            shapes += layer_rects(port.group(1), f"{path}: pin {name}")
        pins[name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = layer_rects(obstruction.group(1), f"{path}: OBS") if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(text, where):
    layer = None
    rects = []
    for line in text.split(";"):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "LAYER" and len(tokens) == 2:
            layer = tokens[1]
        elif tokens[0] == "RECT" and len(tokens) == 5 and layer:
            rects.append((layer, tuple(float(value) for value in tokens[1:])))
        else:
            raise Unparsed(f"{where}: unparsed statement: {' '.join(tokens)}")
    return rects


def read_def(path):
    die = None
    units = None
    pins = {}
    inside = False
    statement = []
    with open(path) as file:
        for line in file:
            tokens = line.split()
            if not inside:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(tokens[3])
                elif tokens[:1] == ["DIEAREA"]:
                    numbers = [float(token) for token in tokens if re.fullmatch(r"-?\d+(\.\d+)?", token)]
                    if len(numbers) != 4:
                        raise Unparsed(f"{path}: DIEAREA is not a rectangle")
                    die = numbers
                elif tokens[:1] == ["PINS"]:
                    inside = True
                continue
            if tokens[:2] == ["END", "PINS"]:
                break
            statement += tokens
            if statement and statement[-1] == ";":
                name, pin = def_pin(statement[:-1], path)
                pins[name] = pin
                statement = []
        else:
            raise Unparsed(f"{path} has no PINS section")
    if units is None or die is None:
        raise Unparsed(f"{path}: UNITS or DIEAREA missing")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value * scale for value in box)) for layer, box in pin["shapes"]]
    return die, pins


def def_pin(tokens, path):
    if tokens[0] != "-":
        raise Unparsed(f"{path}: unparsed pin statement: {' '.join(tokens[:8])}")
    name = tokens[1]
    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
    ports = [[]]
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            position += 1
            continue
        if token in ("NET", "DIRECTION", "USE"):
            if token != "NET":
                pin[token.lower()] = tokens[position + 1]
            position += 2
        elif token == "SPECIAL":
            position += 1
        elif token == "PORT":
            if ports[-1]:
                ports.append([])
            position += 1
        elif token == "LAYER":
            layer = tokens[position + 1]
            position += 2
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] != "(":
                raise Unparsed(f"{path}: pin {name}: unparsed LAYER shape")
            box = [float(tokens[position + 1]), float(tokens[position + 2]),
                   float(tokens[position + 5]), float(tokens[position + 6])]
            ports[-1].append(["shape", layer, box])
            position += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = float(tokens[position + 2]), float(tokens[position + 3]), tokens[position + 5]
            if orientation not in ORIENTATIONS:
                raise Unparsed(f"{path}: pin {name}: orientation {orientation} is not handled")
            transform = db.DTrans(db.DVector(x, y)) * ORIENTATIONS[orientation]
            for item in ports[-1]:
                if item[0] == "shape":
                    box = transform * db.DBox(*item[2])
                    pin["shapes"].append((item[1], (box.left, box.bottom, box.right, box.top)))
                    item[0] = "placed"
            position += 6
        else:
            raise Unparsed(f"{path}: pin {name}: unparsed {token}")
    if any(item[0] == "shape" for port in ports for item in port):
        raise Unparsed(f"{path}: pin {name} has a shape that is not placed")
    return name, pin


def stack(tech_path):
    """Metals as {name: (drawing, pin, label)} and cuts as {index: drawing}, from the technology's layer map."""
    with open(tech_path) as file:
        entries = dict((name, (int(layer), int(datatype))) for name, layer, datatype in
                       re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", file.read()))
    metals = {}
    for name, (layer, datatype) in entries.items():
        if re.fullmatch(r"M\d+\.PIN", name):
            metal = name[:-4]
            if metal not in entries:
                raise Unparsed(f"{tech_path}: {metal} has a pin layer but no drawing layer")
            metals[metal] = (entries[metal], (layer, datatype), (layer, LABEL_DATATYPE))
    cuts = {int(name[1:]): pair for name, pair in entries.items() if re.fullmatch(r"V[1-9]", name)}
    if not metals:
        raise Unparsed(f"{tech_path}: no metal with a pin layer in its layer map")
    return metals, cuts


def joined(layout, cell, metals, cuts, seed_layer, seed, window):
    """The metal of seed_layer in the window that the drawn wiring joins to the seed, over every layer."""
    layers = []
    for level in range(1, 10):
        if f"M{level}" in metals:
            layers.append(("M", level, metals[f"M{level}"][:2]))
        if level in cuts:
            layers.append(("V", level, (cuts[level],)))
    shapes = {}
    for kind, level, pairs in layers:
        region = db.Region()
        for pair in pairs:
            index = layout.find_layer(db.LayerInfo(*pair))
            if index is not None:
                region.insert(cell.begin_shapes_rec_overlapping(index, window))
        shapes[(kind, level)] = region.merged()
    reached = {key: db.Region() for key in shapes}
    reached[("M", int(seed_layer[1:]))] = shapes[("M", int(seed_layer[1:]))].interacting(seed)
    grown = True
    while grown:
        grown = False
        for kind, level in shapes:
            neighbours = [("V", level - 1), ("V", level)] if kind == "M" else [("M", level), ("M", level + 1)]
            found = reached[(kind, level)]
            for key in neighbours:
                if key in reached and not reached[key].is_empty():
                    found = found + shapes[(kind, level)].interacting(reached[key])
            found = found.merged()
            if found.area() > reached[(kind, level)].area():
                reached[(kind, level)] = found
                grown = True
    return reached[("M", int(seed_layer[1:]))]


def region_of(boxes, dbu):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*(round(value / dbu) for value in box)))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--die-layer", default="235/0", help="GDS layer of the die outline")
    args = parser.parse_args()

    misses = []
    try:
        size, lef_pins, obstructions = read_lef(args.lef, args.cell)
        die, def_pins = read_def(args.def_file)
        metals, cuts = stack(args.tech)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"ABSTRACT FAIL: cannot read the inputs: {error}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.cell):
        print(f"ABSTRACT FAIL: {args.gds} has no cell {args.cell}")
        return 1
    cell = layout.cell(args.cell)
    dbu = layout.dbu

    # outline
    die_layer = layout.find_layer(db.LayerInfo(*(int(value) for value in args.die_layer.split("/"))))
    gds_die = cell.bbox_per_layer(die_layer) if die_layer is not None else db.Box()
    outlines = {
        "LEF SIZE": (0.0, 0.0, *size),
        "DEF DIEAREA": tuple(die),
        "GDS outline": (gds_die.left * dbu, gds_die.bottom * dbu, gds_die.right * dbu, gds_die.top * dbu),
    }
    for name, box in outlines.items():
        print(f"{name:12} {box[0]:9.3f} {box[1]:9.3f} {box[2]:9.3f} {box[3]:9.3f}")
        if any(abs(value - reference) > dbu for value, reference in zip(box, outlines["DEF DIEAREA"])):
            misses.append(f"{name} {box} is not the die {tuple(die)}")
    die_region = region_of([die], dbu)

    # pins of the LEF against those of the routed design
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name} is in the LEF but not in the DEF")
    shapes_checked = 0
    jogs = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                misses.append(f"pin {name}: {field} {lef_pin[field]} in the LEF, {def_pin[field]} in the DEF")
        lef_shapes = {(layer, tuple(round(value / dbu) for value in box)) for layer, box in lef_pin["shapes"]}
        def_layers = {layer for layer, _ in def_pin["shapes"]}
        for layer, box in def_pin["shapes"]:
            if (layer, tuple(round(value / dbu) for value in box)) not in lef_shapes:
                misses.append(f"pin {name}: the DEF shape {layer} {box} is not in the LEF")
        for layer in sorted({layer for layer, _ in lef_pin["shapes"]} - def_layers):
            misses.append(f"pin {name}: the LEF has shapes on {layer}, where the DEF pin has none")
        # The abstract writes supply pins as the routed design has them, and
        # adds to a signal pin its own wiring in the margin, which the drawn
        # metal must join to the pin, on the pin's layer or through a jog.
        if lef_pin["use"] in ("POWER", "GROUND"):
            def_shapes = {(layer, tuple(round(value / dbu) for value in box)) for layer, box in def_pin["shapes"]}
            for layer, box in sorted(lef_shapes - def_shapes):
                misses.append(f"pin {name}: the LEF shape {layer} {db.Box(*box).to_dtype(dbu)} is no pin shape of "
                              "the DEF")
        else:
            for layer in sorted(def_layers):
                pin_shapes = region_of([box for shape_layer, box in def_pin["shapes"] if shape_layer == layer], dbu)
                pieces = region_of([box for shape_layer, box in def_pin["shapes"] + lef_pin["shapes"]
                                    if shape_layer == layer], dbu).merged()
                for polygon in pieces.not_interacting(pin_shapes).each():
                    reach = round(JOG_REACH_UM / dbu)
                    window = (pin_shapes + db.Region(polygon)).bbox().enlarged(reach, reach)
                    wiring = joined(layout, cell, metals, cuts, layer, pin_shapes, window)
                    if db.Region(polygon).interacting(wiring).is_empty():
                        misses.append(f"pin {name}: the LEF shape {polygon.bbox().to_dtype(dbu)} on {layer} is "
                                      "joined to the pin by no drawn wiring")
                    else:
                        jogs += 1
        shapes_checked += len(lef_pin["shapes"])

    # Metal drawn in the GDS is gathered only where the abstract leaves the
    # layer open, and under its pin shapes, which keeps the whole core out.
    margin = round(10.0 / dbu)
    search_area = region_of([die], dbu).sized(margin)
    for metal in sorted(metals):
        drawing, pin_layer, label_layer = (layout.find_layer(db.LayerInfo(*pair)) for pair in metals[metal])
        drawn = [index for index in (drawing, pin_layer) if index is not None]

        def metal_in(search):
            region = db.Region()
            for index in drawn:
                region.insert(db.RecursiveShapeIterator(layout, cell, index, search, True))
            return region

        lef_pin_region = region_of([box for pin in lef_pins.values() for layer, box in pin["shapes"]
                                    if layer == metal], dbu)
        bare = lef_pin_region - metal_in(lef_pin_region)
        if not bare.is_empty():
            misses.append(f"{metal}: {bare.area() * dbu * dbu:.4f} um2 of LEF pin shapes have no metal in the GDS, "
                          f"first at {bare.bbox().to_dtype(dbu)}")

        def_boxes = {}
        boxes_of = {}
        for name, pin in def_pins.items():
            for layer, box in pin["shapes"]:
                if layer == metal:
                    key = tuple(round(value / dbu) for value in box)
                    def_boxes[key] = name
                    boxes_of.setdefault(name, []).append(db.Box(*key))
        gds_boxes = set()
        if pin_layer is not None:
            for shape in cell.shapes(pin_layer).each():
                box = shape.bbox()
                gds_boxes.add((box.left, box.bottom, box.right, box.top))
        for box in sorted(set(def_boxes) - gds_boxes):
            misses.append(f"{metal}: pin {def_boxes[box]} has no pin shape in the GDS at {db.Box(*box).to_dtype(dbu)}")
        for box in sorted(gds_boxes - set(def_boxes)):
            misses.append(f"{metal}: the GDS pin shape at {db.Box(*box).to_dtype(dbu)} is no pin of the DEF")
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each():
                if shape.is_text() and not any(box.contains(shape.text_pos)
                                               for box in boxes_of.get(shape.text_string, [])):
                    misses.append(f"{metal}: the label {shape.text_string} at {shape.text_pos.to_dtype(dbu)} lies on "
                                  "no shape of that pin")

        # Every shape drawn on the layer must lie under an obstruction or a pin
        # of the abstract, so that the level above routes nothing into it.
        covered = region_of([box for layer, box in obstructions if layer == metal], dbu) + lef_pin_region
        uncovered = search_area - covered
        open_metal = metal_in(uncovered) & uncovered
        outside = (covered - die_region).area() * dbu * dbu
        print(f"FIGURE uncovered_{metal}_um2 {open_metal.area() * dbu * dbu:.4f}")
        if not open_metal.is_empty():
            first = list(open_metal.each())[:3]
            misses.append(f"{metal}: {open_metal.area() * dbu * dbu:.4f} um2 of drawn metal in {open_metal.count()} "
                          f"pieces lie under no obstruction or pin, first at "
                          f"{', '.join(str(polygon.bbox().to_dtype(dbu)) for polygon in first)}")
        if outside > 0:
            misses.append(f"{metal}: {outside:.4f} um2 of obstruction or pin lie outside the die")

    print(f"FIGURE lef_pins {len(lef_pins)}")
    print(f"FIGURE lef_pin_shapes {shapes_checked}")
    print(f"FIGURE lef_pin_shapes_joined_on_another_layer {jogs}")
    for miss in misses[:40]:
        print(miss)
    if len(misses) > 40:
        print(f"... and {len(misses) - 40} more")
    if misses:
        print(f"ABSTRACT FAIL: {len(misses)} misses in {args.lef}")
        return 1
    print(f"ABSTRACT PASS: {len(lef_pins)} pins and the obstructions of {args.lef} agree with the DEF and the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
