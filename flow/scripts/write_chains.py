#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed design from its DEF."""

import argparse
import json
import re
import sys

# cells that a chain may pass through after repair, and whether they invert
PASS_CELLS = (("BUF", False), ("HB", False), ("INV", True))


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the floorplan and scan checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        with open(path) as handle:
            self.parse(handle.read())

    def parse(self, text):
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
        if units:
            self.units = int(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("DEF has no DIEAREA")
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"), self.nets, self.wire_layers)
        self.parse_nets(self.section(text, "SPECIALNETS"), self.special_nets, self.special_layers)

    @staticmethod
    def section(text, name):
        match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("-"):
                yield statement[1:].strip()

    def parse_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            name, master = words[0], words[1]
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
            component = {"master": master, "location": None, "orient": None, "halo": None}
            if placed:
                component["location"] = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units)
                component["orient"] = placed.group(4)
            if halo:
                component["halo"] = tuple(int(value) / self.units for value in halo.groups())
            self.components[unescape(name)] = component

    def parse_pins(self, body):
        for statement in self.statements(body):
            name = unescape(statement.split()[0])
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
            shapes = []
            for port in re.split(r"\+\s*PORT", statement):
                layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if layer and placed:
                    x, y = int(placed.group(1)), int(placed.group(2))
                    x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
                    shapes.append((layer.group(1), (x + x1) / self.units, (y + y1) / self.units,
                                   (x + x2) / self.units, (y + y2) / self.units))
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
                "shapes": shapes,
            }

    def parse_nets(self, body, nets, layers):
        for statement in self.statements(body):
            name = unescape(statement.split()[0])
            connections = []
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                connections.append((unescape(inst), unescape(pin)))
            nets[name] = connections
            for layer in re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW)\s+(\S+)", statement):
                layers.add(layer)


def pass_cell(master):
    for prefix, inverts in PASS_CELLS:
        if master.startswith(prefix):
            return inverts
    return None


class Tracer:
    def __init__(self, design, block_chains):
        self.design = design
        self.block_chains = block_chains
        self.net_of = {}
        self.pins_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net
                self.pins_of.setdefault(connection[0], []).append((connection[1], net))

    def successor(self, net, parity, seen):
        """The next scan element on a net, looking through buffers and inverters."""
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None, parity))
                continue
            master = self.design.components[inst]["master"]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, master, parity))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", inst, master, parity))
            elif master in self.block_chains and pin.startswith("scan_in"):
                found.append(("block", inst, master + ":" + pin, parity))
            else:
                inverts = pass_cell(master)
                if inverts is None or inst in seen:
                    continue
                seen.add(inst)
                for out_pin, out_net in self.pins_of.get(inst, []):
                    if out_pin in ("Y", "Z"):
                        found.extend(self.successor(out_net, parity ^ inverts, seen))
        return found

    def trace(self, port):
        net = self.net_of.get(("PIN", port))
        if net is None:
            raise ValueError("%s is not connected" % port)
        elements = []
        parity = False
        while True:
            found = self.successor(net, parity, set())
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise ValueError("chain from %s forks or stops after %d elements: %s" % (port, len(elements), names))
            kind, name, detail, parity = found[0]
            if kind == "port":
                return {"scan_in": port, "scan_out": name, "inverted": parity, "cells": elements}
            if kind == "flop":
                elements.append({"kind": "flop", "name": name, "inverted": parity})
                net = self.net_of.get((name, "QN"))
                parity = not parity
            elif kind == "lockup":
                elements.append({"kind": "lockup", "name": name})
                net = self.net_of.get((name, "Q"))
            else:
                master, pin = detail.split(":")
                inner = self.block_chains[master][pin]
                elements.append({"kind": "block", "name": name, "chain": pin, "flops": inner["flops"]})
                net = self.net_of.get((name, inner["scan_out"]))
                parity ^= inner["inverted"]
            if net is None:
                raise ValueError("chain from %s is open after %s" % (port, name))


def chain_index(port):
    match = re.search(r"\[(\d+)\]", port)
    return int(match.group(1)) if match else 0


def describe(design, block_chains):
    tracer = Tracer(design, block_chains)
    ports = sorted((name for name in design.pins if re.match(r"scan_in(\[\d+\])?$", name)), key=chain_index)
    chains = []
    for port in ports:
        chain = tracer.trace(port)
        chain["flops"] = sum(1 if cell["kind"] == "flop" else cell.get("flops", 0) for cell in chain["cells"])
        chain["lockups"] = sum(1 for cell in chain["cells"] if cell["kind"] == "lockup")
        chains.append(chain)
    return chains


def load_block_chains(paths):
    blocks = {}
    for path in paths:
        with open(path) as handle:
            data = json.load(handle)
        blocks[data["design"]] = {
            chain["scan_in"]: {"scan_out": chain["scan_out"], "flops": chain["flops"], "inverted": chain["inverted"]}
            for chain in data["chains"]
        }
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default=None)
    parser.add_argument("--block", action="append", default=[], help="chain description of a hardened block")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = Def(args.def_file)
    name = args.design
    if name is None:
        with open(args.def_file) as handle:
            match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", handle.read(), re.M)
        name = match.group(1) if match else "design"
    try:
        chains = describe(design, load_block_chains(args.block))
    except ValueError as error:
        print("write_chains: %s" % error, file=sys.stderr)
        return 1
    if not chains:
        print("write_chains: no scan_in port", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        json.dump({"design": name, "chains": chains}, handle, indent=1)
    lengths = [chain["flops"] for chain in chains]
    print("%s: %d chains of %d to %d flops, %d lockup latches" % (
        name, len(chains), min(lengths), max(lengths), sum(chain["lockups"] for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
