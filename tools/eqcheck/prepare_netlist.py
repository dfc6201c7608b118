#!/usr/bin/env python3
"""Copy a netlist for equivalence: scan outputs become wires, cells without
logic (taps, fill, decap) are left out, and the scan inputs of hardened
blocks are tied low, since stitching rewires them by design."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def drop_scan_out(text, top):
    module = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
    if not module:
        raise ValueError("no module %s" % top)
    ports = [port.strip() for port in module.group(1).split(",")]
    ports = [port for port in ports if port and port != "scan_out"]
    text = text[:module.start(1)] + ",\n    ".join(ports) + text[module.end(1):]
    return re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)


def drop_physical(text):
    kept = []
    skipping = False
    for line in text.split("\n"):
        if skipping or PHYSICAL.match(line.strip()):
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    return "\n".join(kept)


def width(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return len(connection.strip("{}").split(","))
    bits = re.search(r"\[(\d+):(\d+)\]$", connection)
    return abs(int(bits.group(1)) - int(bits.group(2))) + 1 if bits else 1


def tie_block_scan_in(text, block):
    pieces = []
    position = 0
    for instance in re.finditer(r"^\s*%s\s+\S+\s*\(" % re.escape(block), text, re.M):
        end = text.index(");", instance.end())
        body = text[instance.end():end]
        pin = re.search(r"\.scan_in\s*\(", body)
        if not pin:
            continue
        depth = 1
        close = pin.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[close], 0)
            close += 1
        bits = width(body[pin.end():close - 1])
        body = body[:pin.end()] + "%d'b%s" % (bits, "0" * bits) + body[close - 1:]
        pieces.append(text[position:instance.end()] + body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--reference", action="store_true", help="the reference already lacks scan_out")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    try:
        if not args.reference:
            text = drop_physical(drop_scan_out(text, args.top))
        for block in args.block:
            text = tie_block_scan_in(text, block)
    except ValueError as error:
        print("prepare_netlist: %s in %s" % (error, args.source), file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
