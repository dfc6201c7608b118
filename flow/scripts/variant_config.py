#!/usr/bin/env python3
"""Sign-off configuration of a metal-only variant: the level's own, with the variant's layout files and name,
and a [frozen] table that compares it with the start layout."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

TABLE = re.compile(r"^\s*\[")
KEY = re.compile(r"^\s*([A-Za-z0-9_.\"-]+)\s*=")


def quoted(value):
    return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'


def variant(text, name, files, frozen):
    lines = text.splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.strip() == "[files]"), None)
    if start is None:
        raise ValueError("the configuration has no [files] table")
    end = next((index for index in range(start + 1, len(lines)) if TABLE.match(lines[index])), len(lines))
    pending = dict(files)
    for index in range(start + 1, end):
        match = KEY.match(lines[index])
        if match and match.group(1) in pending:
            lines[index] = f"{match.group(1)} = {quoted(pending.pop(match.group(1)))}\n"
    if pending:
        raise ValueError("[files] has no " + ", ".join(sorted(pending)))

    first_table = next(index for index, line in enumerate(lines) if TABLE.match(line))
    if any(KEY.match(line) and KEY.match(line).group(1) == "name" for line in lines[:first_table]):
        raise ValueError("the configuration already sets a name")
    lines.insert(0, f"name = {quoted(name)}\n")
    if "[frozen]" in (line.strip() for line in lines):
        raise ValueError("the configuration already has a [frozen] table")

    lines.append("\n[frozen]\n")
    lines.append(f"start = {quoted(frozen['start'])}\n")
    lines.append("keep = [" + ", ".join(quoted(item) for item in frozen["keep"]) + "]\n")
    lines.append(f"reason = {quoted(frozen['reason'])}\n")
    result = "".join(lines)

    old = tomllib.loads(text)
    new = tomllib.loads(result)
    new.pop("name")
    new.pop("frozen")
    old_files = old.pop("files")
    new_files = new.pop("files")
    if old != new or set(old_files) != set(new_files):
        raise ValueError("a table other than [files] changed")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("output")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--start", required=True, help="routed database of the start layout")
    parser.add_argument("--keep", default="base_layers,pins,outline")
    parser.add_argument("--reason", required=True)
    args = parser.parse_args()
    try:
        text = variant(Path(args.config).read_text(), args.name, {"def": args.def_file, "gds": args.gds},
                       {"start": args.start, "keep": args.keep.split(","), "reason": args.reason})
    except ValueError as error:
        sys.exit(f"{args.config}: {error}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
