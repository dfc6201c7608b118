#!/usr/bin/env python3
"""Shift-mode slack of the chain links that the release 1.3 patch touches, before and after.

Reads the links table that flow/scripts/relink_patch.py writes and the endpoint reports of two flat timing
runs in shift mode at SS and FF (checks/flat_timing/flat_timing.py --mode shift --endpoints), one on the
release 1.2 block and one on the release 1.3 block. For each moved flag, the scan inputs that change
driver are the flag's own, the old next flop's (X) and the new next flop's (D). Writes a table in
reStructuredText.
"""
import argparse
import csv
import os
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))


def read(folder, corner):
    path = os.path.join(folder, f"shift_{corner}.endpoints")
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


def ps(value):
    """The timer reports in the constraints' unit, ps; an unconstrained pin has an infinite slack."""
    return f"{value:+.1f}" if abs(value) < 1e6 else "unconstrained"


def patterns(links):
    """Timer patterns of the flag and both next flops of each moved flag: brackets, which a glob reads as a
    class, match as single characters."""
    cells = []
    for link in csv.DictReader(open(links)):
        if link["moved"] == "yes":
            cells += [link["flag"], link["old_after"], link["new_after"]]
    if not cells:
        sys.exit(f"{links}: no moved flag")
    return [cell.replace("[", "?").replace("]", "?") for cell in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--links", required=True, help="links table of relink_patch.py")
    parser.add_argument("--before", help="flat timing work folder of release 1.2")
    parser.add_argument("--after", help="flat timing work folder of release 1.3")
    parser.add_argument("-o", "--output")
    parser.add_argument("--patterns", action="store_true",
                        help="print the timer's patterns for the cells whose scan inputs change, and stop")
    args = parser.parse_args()
    if args.patterns:
        print(" ".join(patterns(args.links)))
        return
    if not (args.before and args.after and args.output):
        parser.error("--before, --after and -o are needed without --patterns")

    before = {corner: read(args.before, corner) for corner, _ in CORNERS}
    after = {corner: read(args.after, corner) for corner, _ in CORNERS}
    rows = []
    for link in csv.DictReader(open(args.links)):
        if link["moved"] != "yes":
            continue
        flag = link["flag"]
        endpoints = [
            (flag, f"{link['old_before']} -> flag", f"{link['new_before']} -> flag"),
            (link["old_after"], f"flag -> {link['old_after']}", f"{link['old_before']} -> {link['old_after']}"),
            (link["new_after"], f"{link['new_before']} -> {link['new_after']}", f"flag -> {link['new_after']}"),
        ]
        for cell, old, new in endpoints:
            pin = f"{cell}/SI"
            cells = [f"``{pin}``", old, new]
            for corner, code in CORNERS:
                if pin not in before[corner] or pin not in after[corner]:
                    sys.exit(f"{pin}: not in the endpoint reports at {code}")
                for index in (0, 1):
                    cells.append(f"{ps(before[corner][pin][index])} / {ps(after[corner][pin][index])}")
            rows.append((link["counter"], cells))
    if not rows:
        sys.exit(f"{args.links}: no moved flag")
    lines = [
        "Written by flow/scripts/relink_slack_table.py from the flat timing of the block with its banks in shift mode;",
        "each slack cell gives release 1.2 / release 1.3 in ps.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - counter",
        "     - scan input",
        "     - link in 1.2",
        "     - link in 1.3",
        "     - setup at SS",
        "     - hold at SS",
        "     - setup at FF",
        "     - hold at FF",
    ]
    for counter, cells in rows:
        lines.append(f"   * - {counter}")
        lines += [f"     - {cell}" for cell in cells]
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
