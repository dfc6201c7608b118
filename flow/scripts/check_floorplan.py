#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan plan."""

import argparse
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from write_chains import Def  # noqa: E402

PLAN = {
    "bank": {
        # the outline is sized at 53% on the synthesized netlist, held within one
        # point; scan, taps, port buffers and repair then add up to 12 points
        "utilization": (0.53, 0.01),
        "placed_utilization": 0.65,
        "aspect": (2.0, 0.02),
        "max_layer": "M6",
        "macro_orients": {"N", "FN"},
        "pin_edges": {"*": "south"},
        "chains": 2,
        "spare_reach_um": 14.0,
        "spare_share": (0.02, 0.03),
    },
    "top": {
        "aspect": (1.0, 0.02),
        "max_layer": "M7",
        "power_layers": {"M8", "M9"},
        "block_orients": {"N", "FS"},
        "channel_um": 10.0,
        "pin_edges": {"hw_": "west", "rec_": "east", "*": "north"},
        "chains": 16,
        "spare_reach_um": 20.0,
        "spare_share": (0.02, 0.03),
    },
}
CHAIN_SPREAD = 0.02
SLVT_SHARE = 0.28
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UNPLACED_CELLS = ("FILLER", "DECAP")

# spare groups: kind, master, count and the tie net on its inputs
SPARE_MIX = (
    ("inv2", "INVx2", 2, "lo"),
    ("inv4", "INVx4", 1, "lo"),
    ("buf2", "BUFx2", 1, "lo"),
    ("buf4", "BUFx4", 1, "lo"),
    ("nand2", "NAND2x1", 2, "hi"),
    ("nor2", "NOR2x1", 2, "lo"),
    ("and2", "AND2x2", 1, "hi"),
    ("or2", "OR2x2", 1, "lo"),
    ("aoi21", "AOI21x1", 1, "lo"),
    ("oai21", "OAI21x1", 1, "hi"),
    ("aoi22", "AOI22x1", 1, "lo"),
    ("oai22", "OAI22x1", 1, "hi"),
    ("xor2", "XOR2x1", 1, "lo"),
    ("sdf", "SDFHx1", 2, "lo"),
)
SPARE_TIES = {"tielo": ("TIELOx1", "lo"), "tiehi": ("TIEHIx1", "hi")}
SPARE_FLAVOUR = "_ASAP7_75t_R"
SPARE_CLOCK = {("sdf", "CLK"): "clk"}
SPARE_NAME = re.compile(r"(spare_g\d+)_(?:(tielo|tiehi)|([a-z0-9]+)_(\d+))$")
SAMPLE_STEP = 1.0
ROW_STATEMENT = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
NOT_LOGIC = UNPLACED_CELLS + ("TAPCELL", "TIEHI", "TIELO")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = ("site:" if words[0] == "SITE" else "") + words[1]
                    kind = "SITE" if words[0] == "SITE" else "CORE"
                elif words[0] == "CLASS" and name and len(words) > 1 and kind != "SITE":
                    kind = words[1]
                elif words[0] == "SIZE" and name and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]), kind)
                elif words[0] == "END" and name and len(words) > 1 and name.endswith(words[1]):
                    if name in sizes:
                        sizes[name] = sizes[name][:2] + (kind,)
                    name = None
    return sizes


def read_lef_pins(paths, masters):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1] if words[1] in masters else None
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins.setdefault(macro, {})[pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] in ("DIRECTION", "USE") and pin and len(words) > 1:
                    pins[macro][pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_chains(path):
    if path is None:
        return None
    with open(path) as handle:
        return json.load(handle)["chains"]


def read_rows(path, units):
    rows = []
    unread = []
    with open(path) as handle:
        for line in handle:
            if not line.lstrip().startswith("ROW "):
                continue
            match = ROW_STATEMENT.match(line.strip())
            if not match:
                unread.append(line.strip())
                continue
            name, site = match.group(1), match.group(2)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[2:])
            rows.append((name, site, x / units, y / units, count_x, count_y, step_x / units, step_y / units))
    return rows, unread


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def rectangle(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, sizes):
    # both floorplan scripts make the core equal to the die; the rows do not
    # show it, since the top has none north of the spine
    return design.die


def pin_edge(shape, die):
    _, x1, y1, x2, y2 = shape
    distances = {
        "west": x1 - die[0],
        "east": die[2] - x2,
        "south": y1 - die[1],
        "north": die[3] - y2,
    }
    return min(distances, key=distances.get)


def expected_edge(name, edges):
    for prefix, edge in edges.items():
        if prefix != "*" and name.startswith(prefix):
            return edge
    return edges["*"]


def check_outline(check, plan, design, settings, sizes, level):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    target, tolerance = plan["aspect"]
    aspect = height / width
    check.expect(abs(aspect / target - 1) <= tolerance,
                 "outline height to width is %.3f, the plan asks %.1f within %.0f%%" % (aspect, target, 100 * tolerance))
    if "utilization" in plan:
        core = core_box(design, sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        macro_area = 0.0
        for name, component in design.components.items():
            if component["master"].startswith(UNPLACED_CELLS):
                continue
            if component["master"] not in sizes:
                check.expect(False, "no LEF size for %s (%s)" % (name, component["master"]))
                continue
            cell_width, cell_height, kind = sizes[component["master"]]
            used += cell_width * cell_height
            if kind == "BLOCK":
                macro_area += cell_width * cell_height
        target, tolerance = plan["utilization"]
        cell_area = settings.get("BANK_CELL_AREA")
        check.expect(cell_area is not None, "the flow settings give no BANK_CELL_AREA, the cell area that sizes the outline")
        if cell_area is not None:
            planned = (float(cell_area) + macro_area) / core_area
            check.expect(abs(planned - target) <= tolerance,
                         "utilization at floorplan is %.1f%%, the plan asks %.0f%% within %.0f point" % (
                             100 * planned, 100 * target, 100 * tolerance))
        placed = used / core_area
        check.expect(placed <= plan["placed_utilization"],
                     "utilization after placement is %.1f%%, above %.0f%%" % (100 * placed, 100 * plan["placed_utilization"]))
    print("%s: outline %.2f x %.2f um" % (level, width, height))


def check_macros(check, plan, design, settings, sizes):
    core = core_box(design, sizes)
    halo_default = float(settings.get("MACRO_ROWS_HALO_X", "2").split()[0]), float(settings.get("MACRO_ROWS_HALO_Y", "2").split()[0])
    macros = {name: component for name, component in design.components.items()
              if sizes.get(component["master"], (0, 0, ""))[2].startswith("BLOCK")}
    boxes = {}
    orients = plan.get("macro_orients") or plan.get("block_orients")
    for name, component in macros.items():
        if component["location"] is None:
            check.expect(False, "macro %s is not placed" % name)
            continue
        check.expect(component["orient"] in orients,
                     "macro %s is placed %s, the plan allows %s" % (name, component["orient"], " or ".join(sorted(orients))))
        box = rectangle(component, sizes)
        boxes[name] = box
        check.expect(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                     "macro %s lies outside the core" % name)
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            check.expect(not overlaps(boxes[first], boxes[second]), "macros %s and %s overlap" % (first, second))

    # keep-outs: no standard cell inside a macro's halo
    keepouts = {}
    for name, box in boxes.items():
        halo = macros[name]["halo"]
        if halo is None:
            halo = (halo_default[0], halo_default[1], halo_default[0], halo_default[1])
        keepouts[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
    intruders = {}
    for name, component in design.components.items():
        if name in boxes or component["location"] is None or component["master"] not in sizes:
            continue
        if component["master"].startswith(UNPLACED_CELLS) or component["master"].startswith("TAPCELL"):
            continue
        cell = rectangle(component, sizes)
        for macro, keepout in keepouts.items():
            if overlaps(cell, keepout):
                intruders.setdefault(macro, []).append(name)
    for macro, cells in sorted(intruders.items()):
        check.expect(False, "%d cells inside the keep-out of %s, such as %s" % (len(cells), macro, cells[0]))
    return boxes


def check_channels(check, plan, design, sizes, boxes):
    banks = sorted((box for name, box in boxes.items() if design.components[name]["master"] == "dsu_bank"), key=lambda box: box[0])
    check.expect(len(banks) == 8, "the top holds %d banks, the plan 8" % len(banks))
    rows = {}
    for box in banks:
        rows.setdefault(round(box[1], 1), []).append(box)
    check.expect(len(rows) == 2, "banks stand in %d rows, the plan 2" % len(rows))
    for row in rows.values():
        for west, east in zip(row, row[1:]):
            gap = east[0] - west[2]
            check.expect(0 <= gap <= plan["channel_um"],
                         "channel of %.2f um between banks at x %.1f, the plan allows %.0f" % (gap, west[2], plan["channel_um"]))


def check_pins(check, plan, design, level):
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong.append("%s unplaced" % name)
            continue
        want = expected_edge(name, plan["pin_edges"])
        for shape in pin["shapes"]:
            edge = pin_edge(shape, design.die)
            if edge != want:
                wrong.append("%s on the %s edge" % (name, edge))
                break
    check.expect(not wrong, "%d pins off their edge, such as %s" % (len(wrong), ", ".join(wrong[:3])))


def check_layers(check, plan, design, settings):
    top = plan["max_layer"]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top,
                 "MAX_ROUTING_LAYER is %s, the plan %s" % (settings.get("MAX_ROUTING_LAYER"), top))
    limit = layer_index(top)
    high = sorted(layer for layer in design.wire_layers if layer_index(layer) > limit)
    check.expect(not high, "signal wires on %s, above %s" % (", ".join(high), top))
    power = plan.get("power_layers", set())
    high = sorted(layer for layer in design.special_layers if layer_index(layer) > limit and layer not in power)
    check.expect(not high, "power wires on %s, above %s" % (", ".join(high), top))
    pin_layers = {shape[0] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]}
    high = sorted(layer for layer in pin_layers if layer_index(layer) > limit)
    check.expect(not high, "pins on %s, above %s" % (", ".join(high), top))


def check_supplies(check, design):
    for supply in ("VDD", "VSS"):
        connections = design.special_nets.get(supply)
        if connections is None:
            check.expect(False, "no %s net" % supply)
            continue
        if ("*", supply) in connections:
            check.passes += 1
            continue
        joined = {inst for inst, pin in connections}
        open_cells = sorted(name for name in design.components if name not in joined)
        check.expect(not open_cells, "%d cells without %s, such as %s" % (
            len(open_cells), supply, ", ".join(open_cells[:3])))


def check_thresholds(check, design):
    counts = {}
    for component in design.components.values():
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if flavour and not component["master"].startswith(UNPLACED_CELLS):
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    total = sum(counts.values())
    share = counts.get("SL", 0) / total if total else 0.0
    check.expect(share <= SLVT_SHARE, "SLVT is %.1f%% of %d cells, the limit %.0f%%" % (100 * share, total, 100 * SLVT_SHARE))


def check_chains(check, plan, chains):
    if chains is None:
        check.expect(False, "no chain description was given")
        return
    check.expect(len(chains) == plan["chains"], "%d scan chains, the plan %d" % (len(chains), plan["chains"]))
    lengths = [chain["flops"] for chain in chains]
    if not lengths or min(lengths) == 0:
        check.expect(False, "an empty scan chain")
        return
    spread = max(lengths) / min(lengths) - 1
    check.expect(spread <= CHAIN_SPREAD, "scan chains of %d to %d flops, %.1f%% apart, the plan allows %.0f%%" % (
        min(lengths), max(lengths), 100 * spread, 100 * CHAIN_SPREAD))


def spare_groups(check, design):
    groups = {}
    unread = []
    for name in design.components:
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            unread.append(name)
            continue
        group, tie, kind, index = match.groups()
        groups.setdefault(group, {})[tie or "%s_%s" % (kind, index)] = name
    check.expect(groups, "no spare cells (spare_g*) in the layout")
    check.expect(not unread, "%d spare cells without a group, kind and index in their name, such as %s" % (
        len(unread), ", ".join(unread[:3])))
    return groups


def spare_slots():
    slots = {}
    for kind, master, count, tie in SPARE_MIX:
        for index in range(count):
            slots["%s_%d" % (kind, index)] = (kind, master + SPARE_FLAVOUR, tie)
    for slot, (master, tie) in SPARE_TIES.items():
        slots[slot] = (slot, master + SPARE_FLAVOUR, tie)
    return slots


def check_spare_mix(check, design, groups):
    slots = spare_slots()
    wrong = []
    for group, cells in sorted(groups.items()):
        problems = ["no %s" % slot for slot in slots if slot not in cells]
        problems += ["an extra %s" % slot for slot in cells if slot not in slots]
        problems += ["%s is %s" % (slot, design.components[name]["master"]) for slot, name in cells.items()
                     if slot in slots and design.components[name]["master"] != slots[slot][1]]
        if problems:
            wrong.append("%s (%s)" % (group, ", ".join(problems[:3])))
    check.expect(not wrong, "%d spare groups off the planned mix, such as %s" % (len(wrong), "; ".join(wrong[:2])))


def check_spare_pins(check, design, groups, pins):
    slots = spare_slots()
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst.startswith("spare_g"):
                net_of[(inst, pin)] = net
    unread = set()
    driven = []
    tied = []
    for group, cells in sorted(groups.items()):
        for slot, name in sorted(cells.items()):
            if slot not in slots:
                continue
            kind, _, tie = slots[slot]
            master = design.components[name]["master"]
            if master not in pins:
                unread.add(master)
                continue
            for pin, info in sorted(pins[master].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if slot in SPARE_TIES or info["direction"] != "OUTPUT":
                    want = SPARE_CLOCK.get((kind, pin), "%s_%s" % (group, tie))
                    if net != want:
                        tied.append("%s/%s on %s, not %s" % (name, pin, net or "no net", want))
                elif net is not None and len(design.nets[net]) > 1:
                    driven.append("%s/%s on %s" % (name, pin, net))
        for tie in ("lo", "hi"):
            net = "%s_%s" % (group, tie)
            strays = [inst for inst, _ in design.nets.get(net, []) if not inst.startswith(group + "_")]
            if strays:
                tied.append("%s also reaches %s" % (net, strays[0]))
    check.expect(not unread, "no LEF pins for the spare masters %s" % ", ".join(sorted(unread)))
    check.expect(not driven, "%d spare outputs connected, such as %s" % (len(driven), ", ".join(driven[:3])))
    check.expect(not tied, "%d spare pins off their tie or clock net, such as %s" % (len(tied), ", ".join(tied[:3])))


def check_spare_chains(check, groups, chains):
    if chains is None:
        check.expect(False, "no chain description, so the spare cells were not looked for in the chains")
        return
    chained = []
    for chain in chains:
        for cell in chain["cells"]:
            if cell["name"].startswith("spare_g"):
                chained.append("%s in the chain from %s" % (cell["name"], chain["scan_in"]))
    check.expect(not chained, "%d spare cells in scan chains, such as %s" % (len(chained), ", ".join(chained[:3])))


def row_samples(check, rows, unread, sizes):
    check.expect(rows, "no rows in the layout")
    check.expect(not unread, "%d ROW statements not read, such as %s" % (len(unread), unread[0] if unread else ""))
    points = set()
    for name, site, x, y, count_x, count_y, step_x, step_y in rows:
        # the clock row under the clk pin holds only the pin buffer and fixed decap, so no spare can go there
        if name.startswith("clock_"):
            continue
        if "site:" + site not in sizes:
            check.expect(False, "no LEF size for the row site %s" % site)
            continue
        site_width, site_height, _ = sizes["site:" + site]
        x1 = x + (count_x - 1) * step_x + site_width
        y1 = y + (count_y - 1) * step_y + site_height
        steps_x = max(1, math.ceil((x1 - x) / SAMPLE_STEP))
        steps_y = max(1, math.ceil((y1 - y) / SAMPLE_STEP))
        for i in range(steps_x + 1):
            for j in range(steps_y + 1):
                points.add((round(x + (x1 - x) * i / steps_x, 3), round(y + (y1 - y) * j / steps_y, 3)))
    return points


def farthest_point(points, centres, bucket):
    buckets = {}
    for x, y in centres:
        buckets.setdefault((math.floor(x / bucket), math.floor(y / bucket)), []).append((x, y))
    farthest, where = 0.0, None
    for x, y in sorted(points):
        column, line = math.floor(x / bucket), math.floor(y / bucket)
        near = [centre for i in (-1, 0, 1) for j in (-1, 0, 1) for centre in buckets.get((column + i, line + j), ())]
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in near), default=math.inf)
        # a centre beyond the nine buckets is farther than one bucket, so only then is the full list needed
        if distance > bucket:
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > farthest:
            farthest, where = distance, (x, y)
    return farthest, where


def check_spares(check, plan, design, sizes, pins, chains, rows, level):
    groups = spare_groups(check, design)
    if not groups:
        return
    check_spare_mix(check, design, groups)
    check_spare_pins(check, design, groups, pins)
    check_spare_chains(check, groups, chains)

    # group centres, as the centroid of their cell area
    centres = []
    unplaced = []
    spare_area = 0.0
    for group, cells in sorted(groups.items()):
        area = moment_x = moment_y = 0.0
        for name in cells.values():
            component = design.components[name]
            if component["master"] not in sizes:
                unplaced.append("%s (no LEF size for %s)" % (name, component["master"]))
                continue
            if component["location"] is None:
                unplaced.append(name)
                continue
            x0, y0, x1, y1 = rectangle(component, sizes)
            cell_area = (x1 - x0) * (y1 - y0)
            area += cell_area
            moment_x += cell_area * (x0 + x1) / 2
            moment_y += cell_area * (y0 + y1) / 2
        spare_area += area
        if area:
            centres.append((moment_x / area, moment_y / area))
    check.expect(not unplaced, "%d spare cells not placed, such as %s" % (len(unplaced), ", ".join(unplaced[:3])))

    # reach over the rows
    reach = plan["spare_reach_um"]
    points = row_samples(check, rows[0], rows[1], sizes)
    farthest, where = farthest_point(points, centres, reach) if points and centres else (math.inf, None)
    at = " at (%.1f, %.1f)" % where if where else ""
    check.expect(farthest <= reach, "the row point%s is %.1f um from the nearest spare group, the plan allows %.0f" % (
        at, farthest, reach))

    # area against the logic cells: placed standard cells but spares, fill, decap, taps and ties
    logic_area = 0.0
    for name, component in design.components.items():
        if name.startswith("spare_g") or component["location"] is None or component["master"].startswith(NOT_LOGIC):
            continue
        width, height, kind = sizes.get(component["master"], (0, 0, ""))
        if kind == "CORE":
            logic_area += width * height
    low, high = plan["spare_share"]
    share = spare_area / logic_area if logic_area else math.inf
    check.expect(low <= share <= high, "spare cells are %.2f%% of the logic cell area, the plan %.0f%% to %.0f%%" % (
        100 * share, 100 * low, 100 * high))

    print("%s: %d spare groups, %.1f um2 of spares, %.2f%% of %.1f um2 of logic cells" % (
        level, len(groups), spare_area, 100 * share, logic_area))
    print("%s: farthest row point from a spare group centre %.1f um%s" % (level, farthest, at))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(PLAN), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="the level's flow settings; a speed grade's file after the one that it includes")
    parser.add_argument("--chains", help="chain description of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beside the platform's")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    plan = PLAN[args.level]
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + args.lef
    sizes = read_lef_sizes(lefs)
    if not sizes:
        print("check_floorplan: no LEF was read from %s" % args.platform, file=sys.stderr)
        return 1
    pins = read_lef_pins(lefs, {master + SPARE_FLAVOUR for _, master, _, _ in SPARE_MIX}
                         | {master + SPARE_FLAVOUR for master, _ in SPARE_TIES.values()})
    design = Def(args.def_file)
    rows = read_rows(args.def_file, design.units)
    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    chains = read_chains(args.chains)

    check = Check()
    check_outline(check, plan, design, settings, sizes, args.level)
    boxes = check_macros(check, plan, design, settings, sizes)
    if args.level == "top":
        check_channels(check, plan, design, sizes, boxes)
    check_pins(check, plan, design, args.level)
    check_layers(check, plan, design, settings)
    check_supplies(check, design)
    check_thresholds(check, design)
    check_chains(check, plan, chains)
    check_spares(check, plan, design, sizes, pins, chains, rows, args.level)

    for failure in check.failures:
        print("FAIL %s" % failure)
    print("%s: %d checks passed, %d failed" % (args.level, check.passes, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
