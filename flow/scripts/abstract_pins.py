#!/usr/bin/env python3
"""Give each signal pin of a block abstract the metal that its own net has on the pin's layer over the pin.

The abstract writer keeps every shape near the block edge as an obstruction, the stub of wire that
overlaps each pin included. A router at the level above then sees a foreign shape at the end of every
pin. Each obstruction rectangle that overlaps a pin on the same layer is moved into that pin's port,
and every other obstruction stays as written.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class AbstractError(Exception):
    pass


def overlaps(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def parse(lines):
    """Signal pins {name: [(layer, rect, line)]}, obstructions [(layer, rect, line)] and the line of each port's END."""
    pins = {}
    supplies = set()
    port_ends = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if words[0] == "PIN" and section is None:
            section = "pin"
            pin = words[1]
            pins.setdefault(pin, [])
            layer = None
        elif words[0] == "OBS" and section is None:
            section = "obs"
            layer = None
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "pin" and len(words) == 1:
            port_ends.setdefault(pin, number)
        elif words[0] == "END" and section == "obs":
            section = None
        elif section == "pin" and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif section is not None:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match:
                if layer is None:
                    raise AbstractError("line %d: a rectangle before any layer" % (number + 1))
                rect = tuple(float(value) for value in match.groups()[1:])
                if section == "pin":
                    pins[pin].append((layer, rect, number))
                else:
                    obstructions.append((layer, rect, number))
            elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
                raise AbstractError("line %d: unparsed shape: %s" % (number + 1, stripped))
    if section is not None:
        raise AbstractError("the file ends inside a %s section" % section)
    for name in supplies:
        del pins[name]
    return pins, port_ends, obstructions


def assign(pins, obstructions):
    """{obstruction line: pin name} for the obstructions that overlap a pin on its layer."""
    owners = {}
    for layer, rect, line in obstructions:
        found = {name for name, shapes in pins.items()
                 for pin_layer, pin_rect, _ in shapes if pin_layer == layer and overlaps(rect, pin_rect)}
        if len(found) > 1:
            raise AbstractError("obstruction %s %s overlaps the pins %s" % (layer, rect, " ".join(sorted(found))))
        if found:
            owners[line] = found.pop()
    return owners


def rewrite(lines, pins, port_ends, obstructions, owners):
    moved = {}
    by_line = {line: (layer, rect) for layer, rect, line in obstructions}
    for line, name in owners.items():
        moved.setdefault(name, []).append(by_line[line])
    insert = {}
    for name, shapes in moved.items():
        if name not in port_ends:
            raise AbstractError("pin %s has no port to extend" % name)
        text = []
        for layer, rect in sorted(shapes):
            text.append("      LAYER %s ;\n" % layer)
            text.append("        RECT  %g %g %g %g ;\n" % rect)
        insert[port_ends[name]] = text
    output = []
    for number, line in enumerate(lines):
        if number in insert:
            output.extend(insert[number])
        if number in owners:
            continue
        output.append(line)
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.lef) as handle:
            lines = handle.readlines()
        pins, port_ends, obstructions = parse(lines)
        if not pins or not obstructions:
            raise AbstractError("%s has %d pins and %d obstruction rectangles" % (args.lef, len(pins), len(obstructions)))
        owners = assign(pins, obstructions)
        output = rewrite(lines, pins, port_ends, obstructions, owners)
    except (AbstractError, OSError) as error:
        print("abstract_pins: %s" % error, file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    covered = len(set(owners.values()))
    print("abstract_pins: %d obstruction rectangles moved into %d of %d pins" % (len(owners), covered, len(pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
