#!/usr/bin/env python3
"""Slack of the endpoints that the release 1.2 patch touches, before and after, per counter.

Reads the endpoint reports of two flat timing runs (checks/flat_timing/flat_timing.py --endpoints), one on
the base layout and one on the variant, and the patch for the flag flip-flops and the chain links that it
changed. Writes a table in reStructuredText.
"""
import argparse
import os
import re
import sys

PREFIX = "u_control.u_event_counters."


def read(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.endpoints")
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing")
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"{path}: unreadable line: {line.strip()}")
        slacks[words[0]] = (float(words[1]), float(words[2]))
    if not slacks:
        sys.exit(f"{path}: empty")
    return slacks


def counter_of(pin):
    match = re.match(re.escape(PREFIX) + r"(low|high)\[(\d+)\]", pin)
    if match:
        return int(match.group(2)) // 16
    match = re.match(re.escape(PREFIX) + r"low_full\[(\d+)\]", pin)
    return int(match.group(1)) if match else None


def read_patch(path):
    flags = {}
    links = {}
    counter = None
    for line in open(path):
        match = re.match(r"# counter (\d+):", line)
        if match:
            counter = int(match.group(1))
        match = re.match(r"connect (spare_g\d+_sdf_\d+) D ", line)
        if match:
            flags[counter] = match.group(1)
        match = re.match(r"# scan: between (\S+) and (\S+),", line)
        if match:
            links[counter] = match.group(2)
    if len(flags) != 8 or len(links) != 8:
        sys.exit(f"{path}: {len(flags)} flags and {len(links)} chain links, expected 8 of each")
    return flags, links


def worst(slacks, pins, index):
    values = [slacks[pin][index] for pin in pins if pin in slacks]
    if not values:
        return None
    return min(values)


def cell(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="work folder of the flat timing run on the base")
    parser.add_argument("--after", required=True, help="work folder of the flat timing run on the variant")
    parser.add_argument("--patch", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    flags, links = read_patch(args.patch)

    runs = {}
    for label, folder in (("before", args.before), ("after", args.after)):
        for mode, corner in (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")):
            runs[(label, mode, corner)] = read(folder, mode, corner)

    lines = ["Slack in ps of the counter's 33 registers (data pins), its flag (after only) and the chain link that the flag",
             "joined (the scan pin of the flip-flop after it, in shift mode), at SS for setup and FF for hold.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - counter"]
    for heading in ("registers, setup at SS", "registers, hold at FF", "flag, setup at SS", "flag, hold at FF",
                    "chain link, setup at SS", "chain link, hold at FF"):
        lines.append(f"     - {heading}")
    for counter in range(8):
        row = []
        for index, corner in ((0, "slow"), (1, "fast")):
            pins = {label: [pin for pin in runs[(label, "func", corner)] if pin.endswith("/D")
                            and counter_of(pin) == counter] for label in ("before", "after")}
            if len(pins["before"]) != 33 or len(pins["after"]) != 33:
                sys.exit(f"counter {counter}: {len(pins['before'])} and {len(pins['after'])} register pins, expected 33")
            row.append(f"{cell(worst(runs[('before', 'func', corner)], pins['before'], index))} to "
                       f"{cell(worst(runs[('after', 'func', corner)], pins['after'], index))}")
        for index, corner in ((0, "slow"), (1, "fast")):
            flag = worst(runs[("after", "func", corner)], [flags[counter] + "/D"], index)
            if flag is None:
                sys.exit(f"counter {counter}: no slack for {flags[counter]}/D")
            row.append(cell(flag))
        for index, corner in ((0, "slow"), (1, "fast")):
            pin = links[counter] + "/SI"
            before = worst(runs[("before", "shift", corner)], [pin], index)
            after = worst(runs[("after", "shift", corner)], [pin], index)
            if before is None or after is None:
                sys.exit(f"counter {counter}: no slack for {pin}")
            row.append(f"{cell(before)} to {cell(after)}")
        lines.append(f"   * - {counter}")
        lines += [f"     - {value}" for value in row]
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
