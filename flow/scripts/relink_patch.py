#!/usr/bin/env python3
"""Metal-only patch of release 1.3: every saturation flag of release 1.2 that joined its scan chain across a
clock branch joins it again at a link on its own branch.

Release 1.2 put each counter's saturation flag, a spare flip-flop on a clk leaf, into the nearest link
W -> X between two scan flip-flops, chosen by distance alone. Where W or X is on another clock branch than
the flag, the chain crosses a branch without a lockup latch (checks manual, Lockup latches). For each such
flag this script takes the flag out of W -> X, so that X's scan input takes W's output again as in release
1.1, and puts it into the link C -> D that passes nearest to it among the links whose two flip-flops are
on the flag's own branch: the flag's scan input takes C's output and D's scan input the flag's output.
Only scan inputs are rewired; no cell is added, moved or resized, and the flag keeps its scan enable.

Branches are traced as the lockup check traces them, through the clock tree's buffers and inverters to
the clock root, a clock gate's output or a generated clock's source.
"""
import argparse
import math
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks", "lockup"))
import lockup  # noqa: E402


def read_places(path):
    places = {}
    pattern = r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, open(path).read(), re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        sys.exit(f"{path}: no placed components")
    return places


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def scan_driver(netlist, net):
    """The scan flip-flop whose QN drives a net directly, or None."""
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "PORT" or driver[1] != "QN":
        return None
    return driver[0] if netlist.master(driver[0]).startswith("SDFH") else None


def scan_loads(netlist, net):
    return [inst for inst, pin in netlist.loads.get(net, [])
            if inst != "PORT" and pin == "SI" and netlist.master(inst).startswith("SDFH")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="release 1.2 final netlist of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.2 final DEF of the block")
    parser.add_argument("-o", "--output", required=True, help="patch")
    parser.add_argument("--table", required=True, help="links per flag, CSV")
    args = parser.parse_args()

    try:
        netlist = lockup.Netlist(args.netlist)
    except lockup.CheckError as error:
        sys.exit(str(error))
    level = lockup.Level(netlist, {})
    places = read_places(args.def_file)

    def branch(inst):
        return level.branch(netlist.pin(inst, "CLK"))

    flags = {}
    for inst, (master, pins) in netlist.instances.items():
        match = re.match(r"eco_counter(\d+)_saturated_next$", pins.get("D", ""))
        if inst.startswith("spare_") and master.startswith("SDFH") and match:
            flags[inst] = int(match.group(1))
    if len(flags) != 8:
        sys.exit(f"{args.netlist}: {len(flags)} saturation flags, expected 8")
    flag_names = set(flags)

    # links between two of the block's scan flip-flops, W's QN straight into X's SI
    links = []
    for inst, (master, pins) in netlist.instances.items():
        if not master.startswith("SDFH") or inst in flag_names or "SI" not in pins:
            continue
        before = scan_driver(netlist, pins["SI"])
        if before is None or before in flag_names or before not in places or inst not in places:
            continue
        links.append((before, inst))

    lines = [
        "# Release 1.3: each saturation flag of release 1.2 whose chain link crosses a clock branch joins its chain",
        "# again at the nearest link on its own branch; only scan inputs are rewired.",
        "# Written by flow/scripts/relink_patch.py from the release 1.2 netlist and DEF; not edited by hand.",
    ]
    table = ["counter,flag,flag_branch,old_before,old_before_branch,old_after,old_after_branch,old_detour_um,"
             "new_before,new_before_branch,new_after,new_after_branch,new_detour_um,moved"]
    taken = set()
    moved = 0
    for flag in sorted(flags, key=lambda name: flags[name]):
        counter = flags[flag]
        own = branch(flag)
        in_net = netlist.pin(flag, "SI")
        out_net = netlist.pin(flag, "QN")
        before = scan_driver(netlist, in_net)
        after = scan_loads(netlist, out_net)
        if before is None or len(after) != 1:
            sys.exit(f"{flag}: not between two scan flip-flops ({before}, {after})")
        after = after[0]
        point = places[flag]
        old_detour = math.dist(places[before], point) + math.dist(point, places[after]) \
            - math.dist(places[before], places[after])
        row = [str(counter), flag, own, before, branch(before), after, branch(after), f"{old_detour:.1f}"]
        if branch(before) == own and branch(after) == own:
            table.append(",".join(row + ["", "", "", "", "", "no"]))
            taken.update((before, after))
            continue
        best = None
        for link in links:
            if link[0] in taken or link[1] in taken or branch(link[0]) != own or branch(link[1]) != own:
                continue
            cost = math.dist(places[link[0]], point) + math.dist(point, places[link[1]]) \
                - math.dist(places[link[0]], places[link[1]])
            if best is None or cost < best[0]:
                best = (cost, link)
        if best is None:
            sys.exit(f"{flag}: no link on {own}")
        cost, (new_before, new_after) = best
        taken.update((new_before, new_after))
        moved += 1
        lines += [
            "",
            f"# counter {counter}: {flag} on {own} leaves {before} ({branch(before)}) -> {after} ({branch(after)}),",
            f"# {old_detour:.1f} um of detour, for {new_before} -> {new_after} ({own}), {cost:.1f} um of detour",
            f"connect {escape(after)} SI {escape(in_net)}",
            f"connect {escape(flag)} SI {escape(netlist.pin(new_after, 'SI'))}",
            f"connect {escape(new_after)} SI {escape(out_net)}",
        ]
        table.append(",".join(row + [new_before, own, new_after, own, f"{cost:.1f}", "yes"]))
    if not moved:
        sys.exit("no flag crosses a clock branch: nothing to patch")
    open(args.output, "w").write("\n".join(lines) + "\n")
    open(args.table, "w").write("\n".join(table) + "\n")
    print(f"relink: {moved} of {len(flags)} flags move")


if __name__ == "__main__":
    main()
