#!/usr/bin/env python3
"""Compare a block's LEF abstract with its GDS: pins on labelled metal, edge metal covered by the abstract."""

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    db = None

EXAMPLES = 5


class CheckError(Exception):
    pass


def default_layer_map():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")


def read_layer_map(path):
    """{metal: {"drawing": (layer, datatype), "label": ...}} from the layer_map of a technology file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read the layer map %s: %s" % (path, error))
    layers = {}
    for name, number, datatype in re.findall(r"'(\w+(?:\.\w+)?)\s*:\s*(\d+)/(\d+)'", text):
        base, _, purpose = name.partition(".")
        if not re.fullmatch(r"M\d+", base):
            continue
        layers.setdefault(base, {})[purpose.lower() or "drawing"] = (int(number), int(datatype))
    metals = {name: entry for name, entry in layers.items() if "drawing" in entry and "label" in entry}
    if not metals:
        raise CheckError("no metal layers with labels in the layer map of %s" % path)
    return metals


def metals_die(path):
    with open(path) as handle:
        found = re.search(r"'DIEAREA\s*:\s*(\d+)/(\d+)'", handle.read())
    return (int(found.group(1)), int(found.group(2))) if found else None


def read_lef(path):
    """Macro name, size, pins {name: [(layer, rect)]}, supply pin names and obstructions [(layer, rect)], in microns."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    macro = size = None
    pins = {}
    supplies = set()
    obstructions = []
    section = pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin, layer = "pin", words[1], None
            pins.setdefault(pin, [])
        elif key == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif key == "OBS":
            section, layer = "obs", None
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif key == "END" and section == "obs":
            section = None
        elif key == "LAYER" and section:
            layer = words[1]
        elif key == "RECT" and section:
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            if layer is None or len(values) != 4:
                raise CheckError("%s line %d: a rectangle without a layer" % (path, number))
            rect = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if section == "pin":
                pins[pin].append((layer, rect))
            else:
                obstructions.append((layer, rect))
        elif key in ("POLYGON", "PATH") and section:
            raise CheckError("%s line %d: %s shapes are not read" % (path, number, key))
    if macro is None or size is None:
        raise CheckError("%s holds no macro with a size" % path)
    return macro, size, pins, supplies, obstructions


def box(rect, dbu):
    return db.Box(*(int(round(value / dbu)) for value in rect))


def microns(item, dbu):
    bound = item.bbox() if hasattr(item, "bbox") else item
    return "(%g %g %g %g)" % (bound.left * dbu, bound.bottom * dbu, bound.right * dbu, bound.top * dbu)


def compare(lef_path, gds_path, map_path, edge):
    if db is None:
        raise CheckError("KLayout's Python module is missing; run the script with the interpreter in PYTHON_EXE")
    metals = read_layer_map(map_path)
    macro, size, pins, supplies, obstructions = read_lef(lef_path)
    if not os.path.isfile(gds_path):
        raise CheckError("the GDS %s is missing" % gds_path)
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    if cell is None:
        raise CheckError("%s has no cell %s" % (gds_path, macro))
    dbu = layout.dbu
    index = {name: {purpose: layout.find_layer(*pair) for purpose, pair in entry.items()} for name, entry in metals.items()}
    misses = []
    counts = {"pin shapes": 0, "pins": 0, "edge layers": 0}

    # outline, from the die area layer where the GDS has one
    outline = box((0, 0) + size, dbu)
    die_layer = metals_die(map_path)
    die = layout.find_layer(*die_layer) if die_layer else None
    if die is not None and not db.Region(cell.begin_shapes_rec(die)).is_empty():
        die_box = db.Region(cell.begin_shapes_rec(die)).bbox()
        if die_box != outline:
            misses.append("outline: the GDS die area is %s, the abstract %g x %g" % (microns(die_box, dbu), size[0], size[1]))

    # labels by layer and text
    labels = {}
    for name, layers in index.items():
        if layers.get("label") is None:
            continue
        for shape in cell.begin_shapes_rec(layers["label"]):
            if shape.shape().is_text():
                point = shape.trans() * shape.shape().text.trans.disp
                labels.setdefault((name, shape.shape().text.string), []).append(point)

    # pins on labelled metal
    for pin, shapes in sorted(pins.items()):
        counts["pins"] += 1
        for layer, rect in shapes:
            if layer not in index:
                continue
            counts["pin shapes"] += 1
            target = box(rect, dbu)
            drawing = index[layer]["drawing"]
            if drawing is None:
                misses.append("pin %s: %s %s, the GDS has no %s metal" % (pin, layer, microns(target, dbu), layer))
                continue
            window = target.enlarged(int(round(edge / dbu)), int(round(edge / dbu)))
            metal = db.Region(cell.begin_shapes_rec_touching(drawing, window))
            metal.merge()
            uncovered = db.Region(target) - metal
            if not uncovered.is_empty():
                misses.append("pin %s: %s %s is not on %s metal in the GDS (%s uncovered)" % (
                    pin, layer, microns(target, dbu), layer, microns(uncovered.bbox(), dbu)))
                continue
            # A supply grid carries its net's label on one shape of each layer, so a supply pin needs it anywhere on the layer.
            points = labels.get((layer, pin), [])
            if pin in supplies:
                if not points:
                    misses.append("pin %s: no label %s on %s in the GDS" % (pin, pin, layer))
                continue
            touching = metal.interacting(db.Region(target))
            if not any(polygon.inside(point) for polygon in touching.each() for point in points):
                misses.append("pin %s: the metal under %s %s carries no label %s" % (pin, layer, microns(target, dbu), pin))

    # metal within the edge band, covered by pins and obstructions
    inner = outline.enlarged(-int(round(edge / dbu)), -int(round(edge / dbu)))
    band = db.Region(outline) - db.Region(inner)
    for name, layers in sorted(index.items(), key=lambda item: int(item[0][1:])):
        if layers["drawing"] is None:
            continue
        metal = db.Region()
        for part in band.each():
            metal += db.Region(cell.begin_shapes_rec_touching(layers["drawing"], part.bbox()))
        metal = (metal & band).merged()
        if metal.is_empty():
            continue
        counts["edge layers"] += 1
        cover = db.Region()
        for pin_shapes in pins.values():
            for layer, rect in pin_shapes:
                if layer == name:
                    cover.insert(box(rect, dbu))
        for layer, rect in obstructions:
            if layer == name:
                cover.insert(box(rect, dbu))
        bare = metal - cover.merged()
        if not bare.is_empty():
            examples = ", ".join(microns(polygon, dbu) for polygon in list(bare.each())[:EXAMPLES])
            misses.append("%s: %d pieces of edge metal outside every pin and obstruction, e.g. %s" % (name, bare.count(), examples))
    return macro, counts, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", default=default_layer_map(), help="technology file with the GDS layer map")
    parser.add_argument("--edge", type=float, default=1.0, help="width of the edge band in um")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    try:
        macro, counts, misses = compare(args.lef, args.gds, args.layer_map, args.edge)
        code = 1 if misses else 0
        text = ["abstract of %s against %s: %d pins, %d pin shapes, edge metal on %d layers" % (
            macro, os.path.basename(args.gds), counts["pins"], counts["pin shapes"], counts["edge layers"])]
        text += misses
        if misses:
            text.append("FAIL abstract %s: %d misses, first: %s" % (macro, len(misses), misses[0]))
        else:
            text.append("PASS abstract %s: every pin shape on labelled metal, all metal within %g um of the edge covered" % (
                macro, args.edge))
    except (CheckError, OSError, RuntimeError) as error:
        code = 2
        text = ["FAIL abstract: cannot run: %s" % error]
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return code


if __name__ == "__main__":
    sys.exit(main())
