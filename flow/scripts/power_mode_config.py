#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

TABLE = re.compile(r"^\s*\[")
KEY = re.compile(r"^\s*([A-Za-z0-9_.\"-]+)\s*=")


def toml_value(value):
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    return repr(value)


def key_of(line):
    match = KEY.match(line)
    return match.group(1).strip('"') if match else None


def power_span(lines):
    start = None
    for index, line in enumerate(lines):
        if line.strip() == "[power]":
            start = index
        elif start is not None and TABLE.match(line):
            return start, index
    if start is None:
        raise ValueError("the configuration has no [power] table")
    return start, len(lines)


def retarget(text, name, settings):
    lines = text.splitlines(keepends=True)
    start, end = power_span(lines)

    # power keys, in place or at the head of the table
    body = lines[start + 1:end]
    pending = dict(settings)
    for index, line in enumerate(body):
        key = key_of(line)
        if key in pending:
            body[index] = f"{key} = {toml_value(pending.pop(key))}\n"
    for key in reversed([key for key in settings if pending.get(key) is not None]):
        body.insert(0, f"{key} = {toml_value(pending[key])}\n")
    # a window that is not given is removed, so the copy never keeps the source's window
    body = [line for line in body if not (key_of(line) in settings and settings[key_of(line)] is None)]
    lines[start + 1:end] = body

    # top-level name, before the first table
    first_table = next(index for index, line in enumerate(lines) if TABLE.match(line))
    for index in range(first_table):
        if key_of(lines[index]) == "name":
            lines[index] = f"name = {toml_value(name)}\n"
            break
    else:
        include = next((index for index in range(first_table) if key_of(lines[index]) == "include"), -1)
        lines.insert(include + 1, f"name = {toml_value(name)}\n")

    result = "".join(lines)
    check_only_power_changed(text, result)
    return result


def check_only_power_changed(before, after):
    old = tomllib.loads(before)
    new = tomllib.loads(after)
    old.pop("name", None)
    new.pop("name", None)
    old_power = old.pop("power")
    new_power = new.pop("power")
    if old != new:
        raise ValueError("a table other than [power] changed")
    for key in set(old_power) | set(new_power):
        if key not in ("mode", "workload", "from_ns", "to_ns") and old_power.get(key) != new_power.get(key):
            raise ValueError(f"power.{key} changed")


def window_value(text):
    if text is None:
        return None
    try:
        return float(text) if "." in text else int(text)
    except ValueError:
        return text


def main():
    parser = argparse.ArgumentParser(description="Copy a sign-off configuration with another power mode and workload.")
    parser.add_argument("config", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--from-ns", help="start of the window, in ns or as a FIGURE name")
    parser.add_argument("--to-ns", help="end of the window, in ns or as a FIGURE name")
    arguments = parser.parse_args()

    settings = {
        "mode": arguments.mode,
        "workload": arguments.workload,
        "from_ns": window_value(arguments.from_ns),
        "to_ns": window_value(arguments.to_ns),
    }
    try:
        text = retarget(arguments.config.read_text(), arguments.name, settings)
    except ValueError as error:
        sys.exit(f"{arguments.config}: {error}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
