#!/usr/bin/env python3
"""Digests of a build's final layouts, to show that a rebuild equals a release.

With --variant NAME, the layouts are those of the block's flow variant NAME, a metal-only change, in
place of both levels' base layouts.

The DEF is digested as it is. A GDS records the time of its writing in the header of the library and of
every structure, so those dates are left out of its digest and every other record is taken whole.
"""
import argparse
import hashlib
import os
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR
LAYOUTS = [
    ("dsu_bank", "def", "dsu_bank/final.def"),
    ("dsu_bank", "gds", "dsu_bank/results/asap7/dsu_bank/base/6_final.gds"),
    ("dsu_top", "def", "dsu_top/final.def"),
    ("dsu_top", "gds", "dsu_top/results/asap7/dsu_top/base/6_final.gds"),
]


def gds_digest(path):
    return gds_digest_bytes(open(path, "rb").read(), path)


def gds_digest_bytes(data, path="GDS"):
    digest = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2:offset + 4]
        if length == 0 and ended:
            break
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        digest.update(data[offset:offset + 4])
        if kind not in DATED:
            digest.update(data[offset + 4:offset + length])
        ended = kind == b"\x04\x00"  # ENDLIB; the writer may pad the file with zeros after it
        offset += length
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    return digest.hexdigest()


def def_digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def variant_layouts(name):
    return [("dsu_top", "def", f"dsu_top/{name}/final.def"),
            ("dsu_top", "gds", f"dsu_top/results/asap7/dsu_top/{name}/6_final.gds")]


def digests(build, layouts=LAYOUTS):
    rows = []
    for level, kind, path in layouts:
        full = os.path.join(build, path)
        if not os.path.isfile(full):
            raise ValueError(f"{full}: missing")
        rows.append((level, kind, gds_digest(full) if kind == "gds" else def_digest(full)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with dsu_bank and dsu_top")
    parser.add_argument("--write", help="write the digests to this file")
    parser.add_argument("--check", help="compare with the digests in this file")
    parser.add_argument("--title", default="", help="first comment line of a written file")
    parser.add_argument("--variant", help="the block's flow variant, in place of both levels' base layouts")
    args = parser.parse_args()
    if not args.write and not args.check:
        parser.error("--write or --check")
    try:
        rows = digests(args.build, variant_layouts(args.variant) if args.variant else LAYOUTS)
    except ValueError as error:
        sys.exit(f"FAIL {error}")
    if args.write:
        lines = [f"# {args.title}"] if args.title else []
        lines.append("# written by flow/scripts/layout_digest.py; a GDS digest leaves out the dates of its headers")
        lines += [f"{level} {kind} {digest}" for level, kind, digest in rows]
        open(args.write, "w").write("\n".join(lines) + "\n")
    if args.check:
        wanted = {}
        for line in open(args.check):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                sys.exit(f"FAIL {args.check}: unreadable line: {line.strip()}")
            wanted[(words[0], words[1])] = words[2]
        if set(wanted) != {(level, kind) for level, kind, _ in rows}:
            sys.exit(f"FAIL {args.check}: names {sorted(wanted)}, expected {sorted((level, kind) for level, kind, _ in rows)}")
        failed = 0
        for level, kind, digest in rows:
            same = wanted[(level, kind)] == digest
            failed += not same
            print(f"{'PASS' if same else 'FAIL'} {level} {kind} {digest[:16]}"
                  + ("" if same else f", expected {wanted[(level, kind)][:16]}"))
        if failed:
            sys.exit(f"FAIL {failed} of {len(rows)} layouts differ from {args.check}")
        print(f"PASS {len(rows)} layouts equal {args.check}")


if __name__ == "__main__":
    main()
