#!/usr/bin/env python3
"""Metal-only patch of release 1.2: the event counters of the release 1.1 block saturate at 0xFFFF_FFFF.

Each counter gets its saturation flag on a spare flip-flop, and its event is gated by the flag. The flag's
flip-flop joins the scan chain at the nearest link between two of the block's flip-flops, so that scan
loads and unloads it like any other register. The
flag's next state is the low_full register's next state (the net at its D pin) with the high half all
ones, built from nets that the 1.1 netlist already has: the registers' outputs and the inverted AND of
high bits 13 to 0 that the high half's incrementer forms. Nets are found by their function, by
simulating each counter's input cones on patterns around the all-ones state. Every load of the event
inside the counter moves to the gated net; the event's other loads, scan inputs among them, stay.
"""
import argparse
import collections
import glob
import gzip
import math
import random
import re
import sys

PREFIX = "u_control.u_event_counters."
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")
SPARE = re.compile(r"spare_g(\d+)_")

# one spare group a counter:
#   flag = AND2(NOR2(!high15, !high14), NOR2(!and13, INV(low_full_next))) into a spare flip-flop; the
#   registers' own outputs are taken for the high bits, since the inverters after them are too weak for
#   the wire to a spare group (0.60 ns of slew at SS on the first try)
#   event_gated_n = NAND2(INV(!event), !flag_q), and event_gated = INV(event_gated_n) where a load needs it
#   the flip-flop between two chain neighbours W and X: its scan input takes W's output, X's scan input
#   takes the flag's output, and its scan enable is X's
CELLS = [("nor2", 2), ("and2", 1), ("inv2", 2), ("inv4", 1), ("nand2", 1), ("sdf", 1)]


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no instances read")
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, loads, drivers


def read_functions(platform):
    functions = {}
    files = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_TT_*.lib*")
    if not files:
        sys.exit(f"{platform}: no Liberty files")
    for path in files:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[pin.end(): pin.end() + 3000].split("pin (")[0]
                function = re.search(r'function\s*:\s*"([^"]+)"', segment)
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def read_places(path):
    places = {}
    pattern = r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, open(path).read(), re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def sequential(cell):
    return cell.startswith(SEQUENTIAL)


class Netlist:
    def __init__(self, path, platform):
        self.instances, self.loads, self.drivers = read_netlist(path)
        self.functions = read_functions(platform)

    def register(self, kind, index):
        key = f"{PREFIX}{kind}[{index}]$"
        names = [name for name in self.instances if name.startswith(key)]
        if len(names) != 1:
            sys.exit(f"register {kind}[{index}]: {len(names)} instances")
        return names[0]

    def output(self, name):
        cell, pins = self.instances[name]
        return pins["QN"] if "QN" in pins else pins["Q"]

    def cone(self, nets):
        order = []
        seen = set()
        stack = [(net, False) for net in reversed(nets)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            driver = self.drivers.get(net)
            if driver and not sequential(self.instances[driver[0]][0]):
                for pin, source in self.instances[driver[0]][1].items():
                    if pin not in OUTPUTS:
                        stack.append((source, False))
        return order

    def simulate(self, order, values, width):
        mask = (1 << width) - 1
        values = dict(values)
        for net in order:
            if net in values:
                continue
            driver = self.drivers.get(net)
            if not driver or sequential(self.instances[driver[0]][0]):
                values[net] = random.getrandbits(width)
                continue
            cell, pins = self.instances[driver[0]]
            expression = self.functions[cell][driver[1]]
            expression = re.sub(r"!(\w+)", r"(~\1)", expression).replace("!(", "~(")
            expression = expression.replace("*", "&").replace("+", "|")
            inputs = {pin: values[source] for pin, source in pins.items() if pin not in OUTPUTS}
            values[net] = eval(expression, {}, inputs) & mask
        return values

    def fanout(self, name):
        """Registers reached from an instance through logic, and whether a port or open net is reached."""
        registers = set()
        other = False
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell, pins = self.instances[current]
            if sequential(cell):
                registers.add(current)
                continue
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    if not self.loads[net]:
                        other = True
                    stack.extend(load for load, _ in self.loads[net])
        return registers, other


def counter_nets(netlist, counter, width=1024):
    """The counter's registers and the nets the patch reads, found by function."""
    high = [netlist.register("high", 16 * counter + bit) for bit in range(16)]
    low = [netlist.register("low", 16 * counter + bit) for bit in range(16)]
    full = netlist.register("low_full", counter)
    high_n = [netlist.output(name) for name in high]
    full_n = netlist.output(full)

    # high half all ones, with at most one bit cleared, so that each AND of low bits has a signature of its own
    cleared = [0] * 16
    for pattern in range(width):
        position = random.randrange(18)
        for bit in range(16):
            if bit == position or (position == 17 and random.random() < 0.3):
                cleared[bit] |= 1 << pattern
    mask = (1 << width) - 1
    values = {high_n[bit]: cleared[bit] for bit in range(16)}
    values[full_n] = random.getrandbits(width)
    data = [netlist.instances[name][1]["D"] for name in high + low + [full]]
    order = netlist.cone(data)
    values = netlist.simulate(order, values, width)

    and13 = mask
    for bit in range(14):
        and13 &= mask ^ cleared[bit]
    found = {}
    for name, wanted in (("and13_n", mask ^ and13),):
        nets = [net for net in order if values[net] == wanted and netlist.drivers.get(net)
                and not sequential(netlist.instances[netlist.drivers[net][0]][0])]
        if not nets:
            sys.exit(f"counter {counter}: no net carries {name}")
        found[name] = sorted(nets, key=lambda net: len(netlist.loads[net]))[0]
    found.update(full_n=full_n, high15_n=high_n[15], high14_n=high_n[14],
                 full_next=netlist.instances[full][1]["D"])

    # the event is the one register outside the counter that low bit 0 reads, other than clear and reset
    leaves = set()
    for net in netlist.cone([netlist.instances[low[0]][1]["D"]]):
        driver = netlist.drivers.get(net)
        if driver and sequential(netlist.instances[driver[0]][0]) and not driver[0].startswith(PREFIX):
            leaves.add(driver[0])
    events = [name for name in leaves if "clear_toggle" not in name and "reset" not in name]
    if len(events) != 1:
        sys.exit(f"counter {counter}: event register not found among {sorted(leaves)}")
    found["event_register"] = events[0]
    found["event_n"] = netlist.output(events[0])
    found["registers"] = high + low + [full]
    return found


def moves(netlist, counter, nets):
    """Load pins of the event's net and its buffers that feed only this counter, with their polarity."""
    own = set(nets["registers"])
    result = []
    kept = []
    stack = [(nets["event_n"], "event_gated_n")]
    while stack:
        net, polarity = stack.pop()
        for name, pin in netlist.loads[net]:
            cell = netlist.instances[name][0]
            registers, other = netlist.fanout(name)
            if not sequential(cell) and registers and registers <= own and not other:
                result.append((name, pin, polarity))
            elif cell.startswith(("BUF", "HB")):
                stack.append((netlist.instances[name][1]["Y"], polarity))
            elif cell.startswith("INV"):
                flipped = "event_gated" if polarity == "event_gated_n" else "event_gated_n"
                stack.append((netlist.instances[name][1]["Y"], flipped))
            else:
                kept.append((name, pin))
    if not result:
        sys.exit(f"counter {counter}: no load of the event to move")
    return result, kept


def spare_groups(places, instances):
    groups = collections.defaultdict(dict)
    for name in instances:
        match = SPARE.match(name)
        if match and name in places:
            kind = name[match.end():].rsplit("_", 1)[0]
            groups[int(match.group(1))].setdefault(kind, []).append(name)
    return groups


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def assign(counters, groups, places):
    """A group of its own to each counter, the nearest to the counter's pins; the farthest counters choose first."""
    free = {group: kinds for group, kinds in groups.items()
            if all(len(kinds.get(kind, [])) >= count for kind, count in CELLS)}
    def distance(group, point):
        return math.dist(centre([places[name] for names in groups[group].values() for name in names]), point)
    order = sorted(counters, key=lambda counter: -min(distance(group, counters[counter]) for group in free))
    chosen = {}
    for counter in order:
        if not free:
            sys.exit(f"counter {counter}: no spare group left")
        group = min(free, key=lambda group: distance(group, counters[counter]))
        kinds = free.pop(group)
        chosen[counter] = (group, {kind: kinds[kind][:count] for kind, count in CELLS})
    return chosen


def chain_link(netlist, places, point, taken):
    """The chain link W -> X between two of the block's scan flip-flops that passes nearest to a point."""
    best = None
    for name, (cell, pins) in netlist.instances.items():
        if not cell.startswith("SDFH") or "SI" not in pins or name.startswith("spare_") or name in taken:
            continue
        driver = netlist.drivers.get(pins["SI"])
        if not driver or driver[1] != "QN" or not netlist.instances[driver[0]][0].startswith("SDFH") \
                or driver[0].startswith("spare_") or name not in places or driver[0] not in places:
            continue
        cost = math.dist(places[driver[0]], point) + math.dist(point, places[name]) \
            - math.dist(places[driver[0]], places[name])
        if best is None or cost < best[0]:
            best = (cost, driver[0], name)
    if best is None:
        sys.exit("no scan chain link found")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="release 1.1 final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.1 final DEF")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True, help="patch")
    parser.add_argument("--table", required=True, help="spare cells used, per counter")
    args = parser.parse_args()
    random.seed(args.seed)

    netlist = Netlist(args.netlist, args.platform)
    places = read_places(args.def_file)
    found = {}
    moved = {}
    kept = {}
    points = {}
    for counter in range(8):
        found[counter] = counter_nets(netlist, counter)
        moved[counter], kept[counter] = moves(netlist, counter, found[counter])
        pins = [netlist.drivers[found[counter][key]][0] for key in
                ("and13_n", "high15_n", "full_next", "high14_n", "event_n")]
        pins += [name for name, _, _ in moved[counter]]
        points[counter] = centre([places[name] for name in pins])
    chosen = assign(points, spare_groups(places, netlist.instances), places)

    lines = [
        "# Release 1.2: the event counters saturate at 0xFFFF_FFFF (interface specification, Register interface).",
        "# Written by flow/scripts/counter_patch.py from the release 1.1 netlist and DEF; not edited by hand.",
        "# Each counter's saturation flag is a spare flip-flop whose next state is low_full's next state with",
        "# the high half all ones; the counter's event is gated by it, and every load of the event inside the",
        "# counter moves to the gated net.",
    ]
    table = ["counter,event,group,cell,kind,centre_um,farthest_um"]
    taken = set()
    for counter in range(8):
        nets = found[counter]
        group, cells = chosen[counter]
        name = f"eco_counter{counter}"
        registers = [places[register] for register in nets["registers"]]
        middle = centre(registers)
        high, low = cells["nor2"]
        both = cells["and2"][0]
        inverter, event = cells["inv2"]
        restore = cells["inv4"][0]
        gate = cells["nand2"][0]
        flop = cells["sdf"][0]
        polarities = {polarity for _, _, polarity in moved[counter]}
        lines.append("")
        lines.append(f"# counter {counter}: event {nets['event_register']} ({nets['event_n']} inverted), "
                     f"!high15 {nets['high15_n']}, !high14 {nets['high14_n']}, !and13 {nets['and13_n']}, "
                     f"low_full next {nets['full_next']}, spare group {group}")
        lines += [f"net {name}_full_next_n", f"net {name}_high15_high14", f"net {name}_and13_full_next",
                  f"net {name}_saturated_next", f"net {name}_saturated_n", f"net {name}_event",
                  f"net {name}_event_gated_n",
                  f"connect {inverter} A {nets['full_next']}", f"connect {inverter} Y {name}_full_next_n",
                  f"connect {high} A {nets['high15_n']}", f"connect {high} B {nets['high14_n']}",
                  f"connect {high} Y {name}_high15_high14",
                  f"connect {low} A {nets['and13_n']}", f"connect {low} B {name}_full_next_n",
                  f"connect {low} Y {name}_and13_full_next",
                  f"connect {both} A {name}_high15_high14", f"connect {both} B {name}_and13_full_next",
                  f"connect {both} Y {name}_saturated_next",
                  f"connect {flop} D {name}_saturated_next", f"connect {flop} QN {name}_saturated_n",
                  f"connect {event} A {nets['event_n']}", f"connect {event} Y {name}_event",
                  f"connect {gate} A {name}_event", f"connect {gate} B {name}_saturated_n",
                  f"connect {gate} Y {name}_event_gated_n"]
        used = [(inverter, "INV"), (high, "NOR2"), (low, "NOR2"), (both, "AND2"), (flop, "SDFH"), (event, "INV"),
                (gate, "NAND2")]
        cost, before, after = chain_link(netlist, places, places[flop], taken)
        taken.add(after)
        after_pins = netlist.instances[after][1]
        escaped_after = re.sub(r"([\[\]])", r"\\\1", after)
        lines += [f"# scan: between {before} and {after}, {cost:.1f} um of detour",
                  f"connect {flop} SI {after_pins['SI']}", f"connect {flop} SE {after_pins['SE']}",
                  f"connect {escaped_after} SI {name}_saturated_n"]
        if "event_gated" in polarities:
            lines += [f"net {name}_event_gated", f"connect {restore} A {name}_event_gated_n",
                      f"connect {restore} Y {name}_event_gated"]
            used.append((restore, "INV"))
        for load, pin, polarity in sorted(moved[counter]):
            escaped = re.sub(r"([\[\]])", r"\\\1", load)
            lines.append(f"connect {escaped} {pin} {name}_{polarity}")
        for load, pin in kept[counter]:
            lines.append(f"# kept on the event: {load} {pin}")
        for cell, kind in used:
            table.append(f"{counter},{nets['event_register'].split('$')[0]},{group},{cell},{kind},"
                         f"{math.dist(places[cell], middle):.1f},"
                         f"{max(math.dist(places[cell], point) for point in registers):.1f}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    open(args.table, "w").write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
