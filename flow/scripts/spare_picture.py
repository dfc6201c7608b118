#!/usr/bin/env python3
"""Picture of a level's outline, macros and spare groups, from its DEF and LEFs."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^(spare_g\d+)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    units, die, components = None, None, []
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    die = (x0 / units, y0 / units, x1 / units, y1 / units)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";"):
        match = COMPONENT.match(statement.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name, master, int(x) / units, int(y) / units, width, height))
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--mark", type=float, default=2.0, help="smallest side of a group's mark, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, components = read_def(args.def_file, sizes)
    groups = defaultdict(list)
    blocks = []
    for name, master, x, y, width, height in components:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((x, y, x + width, y + height))
        elif width > 5 and height > 5:
            blocks.append((x, y, x + width, y + height))
    if not groups:
        sys.exit(f"{args.def_file}: no spare cells")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    spares = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(*die))
    for box in blocks:
        top.shapes(macros).insert(db.DBox(*box))
    for boxes in groups.values():
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        grow_x = max(0.0, (args.mark - (x1 - x0)) / 2)
        grow_y = max(0.0, (args.mark - (y1 - y0)) / 2)
        top.shapes(spares).insert(db.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    for layer, colour, pattern in ((outline, 0x000000, 1), (macros, 0x9fb4c8, 0), (spares, 0xd00000, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.output, args.width, height)
    print(f"picture: {len(groups)} spare groups, {len(blocks)} macros")


if __name__ == "__main__":
    main()
