#!/usr/bin/env python3
"""Add the block's via cuts near its edge to its abstract, from its GDS.

The abstract writer keeps the metal near the edge but no cut. A router at the level above then drops
a via onto a pin next to the block's own via under it, closer than the cut spacing (V5 at 32 nm against
33 nm was seen at the top). With the cuts in the abstract the router keeps its vias clear of them.
"""

import argparse
import os
import re
import sys

import klayout.db as db

CUT = re.compile(r"'(V[1-9])\s*:\s*(\d+)/(\d+)'")


def cut_layers(path):
    with open(path) as handle:
        layers = {name: (int(number), int(datatype)) for name, number, datatype in CUT.findall(handle.read())}
    if not layers:
        raise SystemExit("abstract_cuts: no cut layers V1 to V9 in the layer map of %s" % path)
    return layers


RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def pin_ports(lines):
    """{pin: (line of its port's END, [(layer, rect)])} for the signal pins of a LEF macro."""
    pins = {}
    pin = layer = None
    supply = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, layer, supply, shapes, end = words[1], None, False, [], None
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supply = True
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and RECT.match(line):
            shapes.append((layer, tuple(float(value) for value in RECT.match(line).groups())))
        elif pin and words == ["END"]:
            end = number if end is None else end
        elif pin and words == ["END", pin]:
            if not supply and shapes and end is not None:
                pins[pin] = (end, shapes)
            pin = None
    if not pins:
        raise SystemExit("abstract_cuts: no signal pin with a port")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7", "KLayout", "asap7.lyt"))
    parser.add_argument("--edge", type=float, default=1.0, help="depth from the outline, um")
    parser.add_argument("--layers", default="V2,V3,V4,V5,V6", help="the cut layers that a via onto a pin can meet")
    parser.add_argument("--foreign", default="V4,V5",
                        help="cut layers whose cuts under no pin become obstructions; V2 and V3 have spacing rules by track that an obstruction overstates")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.readlines()
    pins = pin_ports(lines)
    sections = [number + 1 for number, line in enumerate(lines) if line.strip() == "OBS"]
    if len(sections) != 1:
        raise SystemExit("abstract_cuts: %s has %d OBS sections, not one" % (args.lef, len(sections)))
    obs = sections[0]

    # the outline is the abstract's, from the origin; the GDS reaches past it where wires end on the edge
    size = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    if len(size) != 1:
        raise SystemExit("abstract_cuts: %s has %d SIZE lines, not one" % (args.lef, len(size)))
    outline = db.DBox(0, 0, float(size[0][1]), float(size[0][3]))
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    inner = outline.enlarged(-args.edge, -args.edge)
    ring = db.Region(db.Box(outline.to_itype(layout.dbu))) - db.Region(db.Box(inner.to_itype(layout.dbu)))

    # A cut under a pin belongs to the pin's net, so it goes into that pin's port, where the router keeps its
    # own vias at the cut spacing from it. Other cuts become obstructions.
    added = {}
    counts = {}
    wanted = args.layers.split(",")
    for name, (number, datatype) in sorted(cut_layers(args.layer_map).items()):
        if name not in wanted:
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        metals = ("M%d" % int(name[1:]), "M%d" % (int(name[1:]) + 1))
        cuts = db.Region(top.begin_shapes_rec(index)).merged() & ring
        for box in cuts.each():
            box = box.bbox().to_dtype(layout.dbu)
            rect = (box.left, box.bottom, box.right, box.top)
            text = "      LAYER %s ;\n        RECT %.4f %.4f %.4f %.4f ;\n" % ((name,) + rect)
            for pin, (end, shapes) in pins.items():
                if any(layer in metals and overlaps(rect, shape) for layer, shape in shapes):
                    added.setdefault(end, []).append(text)
                    counts[name] = counts.get(name, 0) + 1
                    break
            else:
                if name in args.foreign.split(","):
                    added.setdefault(obs, []).append(text)
                    counts[name + " elsewhere"] = counts.get(name + " elsewhere", 0) + 1
    if not added:
        raise SystemExit("abstract_cuts: no cut under a pin within %g um of the edge of %s" % (args.edge, args.gds))

    output = []
    for number, line in enumerate(lines):
        output.extend(added.get(number, []))
        output.append(line)
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print("abstract_cuts: %d pins, %s" % (len(added), ", ".join("%d %s" % (count, name) for name, count in sorted(counts.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
