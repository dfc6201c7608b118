#!/usr/bin/env python3
"""The hand-off's constraints of a level, each read alone, against what sign-off's timing sessions held."""

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "handoff_sdc.tcl")

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = ("AO_{vt}_{code}_nldm_211120.lib.gz", "INVBUF_{vt}_{code}_nldm_220122.lib.gz", "OA_{vt}_{code}_nldm_211120.lib.gz",
          "SEQ_{vt}_{code}_nldm_220123.lib", "SIMPLE_{vt}_{code}_nldm_211120.lib.gz")
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46")
FILE_NAME = re.compile(r"^(\w+)_(slow|typical|fast)\.sdc$")
TROUBLE = re.compile(r"warning|error", re.I)

# sign-off writes its files with the command units in ns, the hand-off is in ps
SIGNOFF_SCALE = 1000.0

SDC_COMMANDS = {
    "current_design", "set_units", "set_hierarchy_separator", "create_clock", "create_generated_clock", "group_path",
    "set_clock_groups", "set_clock_latency", "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_data_check", "set_disable_timing", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_load", "set_port_fanout_number", "set_driving_cell", "set_drive",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_min_capacitance", "set_max_fanout",
    "set_fanout_load", "set_timing_derate", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
    "set_wire_load_selection_group", "set_max_area", "set_min_pulse_width", "set_max_time_borrow",
    "set_clock_gating_check", "set_resistance", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_voltage", "set_disable_inferred_clock_gating", "set_max_dynamic_power", "set_max_leakage_power",
}
GETTERS = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_nets": "net", "get_clocks": "clock",
           "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin", "get_libs": "lib"}
COLLECTIONS = {"all_inputs", "all_outputs", "all_clocks", "all_registers"}
OBJECT_COMMANDS = set(GETTERS) | COLLECTIONS | {"list", "current_design"}

# options that take a value; every other option is a flag
VALUE_OPTIONS = {
    "-clock", "-reference_pin", "-name", "-period", "-waveform", "-source", "-edges", "-edge_shift", "-divide_by",
    "-multiply_by", "-duty_cycle", "-master_clock", "-lib_cell", "-library", "-pin", "-from_pin",
    "-input_transition_rise", "-input_transition_fall", "-from", "-to", "-through", "-rise_from", "-rise_to",
    "-fall_from", "-fall_to", "-rise_through", "-fall_through", "-group", "-comment",
}
FLAG_OPTIONS = {"set_timing_derate": {"-clock"}}
TIME_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_latency", "set_clock_uncertainty", "set_clock_transition",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_data_check", "set_input_transition",
    "set_max_transition", "set_min_pulse_width", "set_max_time_borrow", "set_clock_gating_check",
}
UNITLESS_OPTIONS = {"-divide_by", "-multiply_by", "-edges", "-duty_cycle"}
FILE_ENDINGS = (".sdc", ".tcl", ".lib", ".lib.gz", ".spef", ".lef", ".def", ".json", ".gz")


class CheckError(Exception):
    pass


class SyntaxFault(Exception):
    pass


# Tcl words, as far as SDC needs them

def brace_end(text, index):
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise SyntaxFault("a brace is not closed")


def bracket_end(text, index):
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            index = brace_end(text, index)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise SyntaxFault("a bracket is not closed")


def read_word(text, index):
    start = index
    if text.startswith("{*}", index) and index + 3 < len(text) and text[index + 3] not in " \t\r\n;":
        (kind, rest), end = read_word(text, index + 3)
        return ("bare", "{*}" + rest), end
    if text[index] == "{":
        end = brace_end(text, index)
        if end < len(text) and text[end] not in " \t\r\n;":
            raise SyntaxFault("extra characters after a closing brace")
        return ("brace", text[start + 1:end - 1]), end
    if text[index] == '"':
        index += 1
        while index < len(text) and text[index] != '"':
            if text[index] == "\\":
                index += 2
            elif text[index] == "[":
                index = bracket_end(text, index)
            else:
                index += 1
        if index >= len(text):
            raise SyntaxFault("a quote is not closed")
        return ("quote", text[start + 1:index]), index + 1
    while index < len(text) and text[index] not in " \t\r\n;" and not text.startswith("\\\n", index):
        if text[index] == "\\":
            index += 2
        elif text[index] == "[":
            index = bracket_end(text, index)
        else:
            index += 1
    return ("bare", text[start:index]), index


def commands(text):
    """Commands of a script as (line, words), each word a (kind, text) pair."""
    found = []
    index = 0
    line = 1
    while index < len(text):
        char = text[index]
        if text.startswith("\\\n", index):
            index += 2
            line += 1
            continue
        if char == "\n":
            line += 1
            index += 1
            continue
        if char in " \t\r;":
            index += 1
            continue
        if char == "#":
            while index < len(text) and text[index] != "\n":
                if text.startswith("\\\n", index):
                    index += 1
                    line += 1
                index += 1
            continue
        first = line
        words = []
        while index < len(text) and text[index] not in "\n;":
            if text.startswith("\\\n", index):
                index += 2
                line += 1
                continue
            if text[index] in " \t\r":
                index += 1
                continue
            word, end = read_word(text, index)
            line += text.count("\n", index, end)
            words.append(word)
            index = end
        found.append((first, words))
    return found


# what a file that stands alone must not hold

def looks_like_path(item):
    return (item.startswith(("/", "~", "./", "../")) or "/../" in item
            or any(item.endswith(ending) for ending in FILE_ENDINGS))


def outside_brackets(text):
    kept = []
    index = 0
    while index < len(text):
        if text[index] == "\\":
            kept.append(text[index:index + 2])
            index += 2
        elif text[index] == "[":
            index = bracket_end(text, index)
            kept.append(" ")
        else:
            kept.append(text[index])
            index += 1
    return "".join(kept)


def substitutions(line, text):
    faults = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "$" and index + 1 < len(text) and re.match(r"[\w:{(]", text[index + 1]):
            name = re.match(r"\$(\{[^}]*\}|[\w:]+)", text[index:])
            faults.append("line %d: variable reference %s" % (line, name.group(0) if name else "$"))
        if char == "[":
            end = bracket_end(text, index)
            for _, words in commands(text[index + 1:end - 1]):
                faults += refuse(line, words, OBJECT_COMMANDS)
            index = end
            continue
        index += 1
    return faults


def refuse(line, words, allowed):
    if not words:
        return []
    kind, name = words[0]
    name = name[2:] if kind == "bare" and name.startswith("::") else name
    faults = []
    if kind != "bare" or not re.fullmatch(r"[A-Za-z_][\w:]*", name):
        faults.append("line %d: the command name %s is substituted" % (line, name))
    elif name == "source":
        faults.append("line %d: sources another file" % line)
    elif name == "package":
        faults.append("line %d: loads a package" % line)
    elif name == "proc":
        faults.append("line %d: defines a proc" % line)
    elif name not in allowed:
        faults.append("line %d: %s is not an SDC command" % (line, name))
    for kind, text in words[1:]:
        if text.startswith("{*}"):
            faults.append("line %d: argument expansion %s" % (line, text))
        literal = text if kind == "brace" else outside_brackets(text)
        for item in literal.split():
            if looks_like_path(item):
                faults.append("line %d: path %s" % (line, item))
        if kind != "brace":
            faults += substitutions(line, text)
    return faults


def refusals(text):
    faults = []
    try:
        found = commands(text)
        for line, words in found:
            faults += refuse(line, words, SDC_COMMANDS)
    except SyntaxFault as error:
        return ["cannot be parsed: %s" % error]
    faults.sort(key=lambda fault: 0 if fault.endswith(("sources another file", "loads a package", "defines a proc")) else 1)
    units = [line for line, words in found if words and words[0][1] == "set_units"
             and {"-time", "-capacitance"} <= {word[1] for word in words[1:]}]
    constrained = [line for line, words in found if words and words[0][1] not in ("current_design", "set_units")]
    if not units:
        faults.append("states no time and capacitance unit (set_units -time ... -capacitance ...)")
    elif constrained and constrained[0] < units[0]:
        faults.append("line %d: a constraint ahead of set_units" % constrained[0])
    return faults


# what the timer holds, from its write_sdc, with times in ps

def is_number(text):
    try:
        float(text)
    except (TypeError, ValueError):
        return False
    return True


def evaluate(word):
    kind, text = word
    if kind == "bare" and text.startswith("[") and bracket_end(text, 0) == len(text):
        inner = commands(text[1:-1])
        if len(inner) != 1:
            raise SyntaxFault("a bracket holds %d commands" % len(inner))
        return objects(inner[0][1])
    return text


# A flat netlist names a register of a former submodule with an escaped divider (u_out_queue\/out_record),
# which sign-off's database gives without the escape, so names are compared with the escape taken off.
def objects(words):
    name = words[0][1]
    if name == "list":
        found = set()
        for word in words[1:]:
            value = evaluate(word)
            found |= set(value[1]) if isinstance(value, tuple) else {("name", value)}
        return ("objects", tuple(sorted(found)))
    if name in GETTERS:
        names = []
        for kind, text in words[1:]:
            if kind == "bare" and text.startswith("-"):
                names.append(("option", text))
            else:
                names += [(GETTERS[name], item.replace("\\/", "/")) for item in text.split()]
        return ("objects", tuple(sorted(names)))
    if name in COLLECTIONS or name == "current_design":
        return ("objects", ((name, "*"),))
    raise SyntaxFault("%s in brackets" % name)


def is_time(command, option):
    if command == "set_driving_cell":
        return option in ("-input_transition_rise", "-input_transition_fall")
    return command in TIME_COMMANDS and option not in UNITLESS_OPTIONS


def quantity(command, option, value, scale):
    if isinstance(value, tuple):
        return value
    factor = scale if is_time(command, option) else 1.0
    digits = 3 if is_time(command, option) else 6
    items = value.split()
    if items and all(is_number(item) for item in items):
        numbers = tuple(round(float(item) * factor, digits) + 0.0 for item in items)
        return numbers[0] if len(numbers) == 1 and value.strip() == items[0] else numbers
    return value


def canonical(words, scale):
    name = words[0][1]
    values = [evaluate(word) for word in words[1:]]
    options = []
    positional = []
    index = 0
    while index < len(values):
        value = values[index]
        if isinstance(value, str) and value.startswith("-") and not is_number(value):
            if value in VALUE_OPTIONS and value not in FLAG_OPTIONS.get(name, ()) and index + 1 < len(values):
                options.append((value, quantity(name, value, values[index + 1], scale)))
                index += 2
            else:
                options.append((value, None))
                index += 1
            continue
        positional.append(quantity(name, None, value, scale))
        index += 1
    return (name, tuple(sorted(options, key=repr)), tuple(positional))


def read_constraints(path, scale):
    with open(path) as handle:
        text = handle.read()
    try:
        return [canonical(words, scale) for _, words in commands(text) if words]
    except SyntaxFault as error:
        raise CheckError("%s cannot be parsed: %s" % (path, error))


def show(constraint):
    name, options, positional = constraint

    def text(value):
        if isinstance(value, tuple) and value and value[0] == "objects":
            shown = ["%s:%s" % item for item in value[1][:3]]
            if len(value[1]) > 3:
                shown.append("and %d more" % (len(value[1]) - 3))
            return "{%s}" % " ".join(shown)
        if isinstance(value, tuple):
            return "{%s}" % " ".join("%g" % item for item in value)
        if isinstance(value, float):
            return "%g" % value
        return str(value)

    parts = [name]
    for option, value in options:
        parts += [option] if value is None else [option, text(value)]
    parts += [text(value) for value in positional]
    return " ".join(parts)


def option_values(options):
    flags = {option for option, value in options if value is None}
    values = {option: value for option, value in options if value is not None}
    return flags, values


def names(value, kind):
    if isinstance(value, tuple) and value and value[0] == "objects":
        return [name for found, name in value[1] if found == kind]
    return [value] if isinstance(value, str) else []


def clocks(constraints):
    found = {}
    for constraint in constraints:
        command, options, positional = constraint
        if command not in ("create_clock", "create_generated_clock"):
            continue
        values = option_values(options)[1]
        sources = names(positional[-1], "port") + names(positional[-1], "pin") if positional else []
        name = values.get("-name") or (sources[0] if sources else "?")
        found[name] = {"period": values.get("-period"), "constraint": constraint,
                       "ports": names(positional[-1], "port") if positional else []}
    return found


def delays(constraints):
    """{(direction, port, clock, edge of the clock, min or max, rise or fall): (delay, reference pin, flags)}"""
    found = {}
    for command, options, positional in constraints:
        if command not in ("set_input_delay", "set_output_delay") or len(positional) < 2:
            continue
        flags, values = option_values(options)
        clock = (names(values["-clock"], "clock") or [None])[0] if "-clock" in values else None
        reference = (names(values["-reference_pin"], "pin") or [None])[0] if "-reference_pin" in values else None
        bounds = [bound for bound in ("min", "max") if "-" + bound in flags] or ["min", "max"]
        edges = [edge for edge in ("rise", "fall") if "-" + edge in flags] or ["rise", "fall"]
        clock_edge = "fall" if "-clock_fall" in flags else "rise"
        rest = tuple(sorted(flags - {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall"}))
        direction = command[4:-6]
        for port in names(positional[-1], "port"):
            for bound in bounds:
                for edge in edges:
                    found[(direction, port, clock, clock_edge, bound, edge)] = (positional[0], reference, rest)
    return found


def others(constraints):
    return collections.Counter(constraint for constraint in constraints
                               if constraint[0] not in ("create_clock", "create_generated_clock", "set_input_delay",
                                                        "set_output_delay", "set_units"))


def counted(faults, label, items, limit=3):
    if items:
        faults.append("%s: %d, first %s" % (label, len(items), "; ".join(items[:limit])))


def coverage(constraints, ports):
    faults = []
    held = delays(constraints)
    clock_ports = {port for clock in clocks(constraints).values() for port in clock["ports"]}
    cased = {port for command, _, positional in constraints if command == "set_case_analysis"
             for port in names(positional[-1], "port")}
    for direction in ("input", "output"):
        missing = []
        for port in ports[direction]:
            if direction == "input" and (port in clock_ports or port in cased):
                continue
            found = {(bound, edge) for (side, name, clock, _, bound, edge) in held
                     if side == direction and name == port and clock is not None}
            lacking = [bound for bound in ("min", "max") if not {(bound, "rise"), (bound, "fall")} <= found]
            if lacking:
                missing.append("%s without %s" % (port, " and ".join("-" + bound for bound in lacking)))
        counted(faults, "%s ports without a -min and a -max %s delay against a clock" % (direction, direction), missing)
    return faults


def compare(handoff, signoff):
    faults = []
    ours, theirs = clocks(handoff), clocks(signoff)
    for name in sorted(set(theirs) - set(ours)):
        faults.append("clock %s of sign-off is missing" % name)
    for name in sorted(set(ours) - set(theirs)):
        faults.append("clock %s is not sign-off's" % name)
    for name in sorted(set(ours) & set(theirs)):
        if ours[name]["period"] != theirs[name]["period"]:
            faults.append("clock %s: period %s ps, sign-off %s ps" % (name, ours[name]["period"], theirs[name]["period"]))
        elif ours[name]["constraint"] != theirs[name]["constraint"]:
            faults.append("clock %s: %s, sign-off %s" % (name, show(ours[name]["constraint"]), show(theirs[name]["constraint"])))

    ours, theirs = delays(handoff), delays(signoff)

    def label(key):
        direction, port, clock, clock_edge, bound, edge = key
        return "%s %s %s %s from %s%s" % (direction, port, bound, edge, clock, "" if clock_edge == "rise" else " falling")

    counted(faults, "port delays of sign-off missing", [label(key) for key in sorted(set(theirs) - set(ours), key=str)])
    counted(faults, "port delays that sign-off did not hold", [label(key) for key in sorted(set(ours) - set(theirs), key=str)])
    values, references, flags = [], [], []
    for key in sorted(set(ours) & set(theirs), key=str):
        (delay, reference, rest), (their_delay, their_reference, their_rest) = ours[key], theirs[key]
        if delay != their_delay:
            values.append("%s %s ps, sign-off %s ps" % (label(key), delay, their_delay))
        if reference != their_reference:
            references.append("%s against %s, sign-off %s" % (label(key), reference, their_reference))
        if rest != their_rest:
            flags.append("%s %s, sign-off %s" % (label(key), " ".join(rest), " ".join(their_rest)))
    counted(faults, "port delays other than sign-off's times 1000", values)
    counted(faults, "reference pins other than sign-off's", references)
    counted(faults, "port delay options other than sign-off's", flags)

    ours, theirs = others(handoff), others(signoff)
    counted(faults, "constraints of sign-off missing", [show(item) for item in sorted(theirs - ours, key=repr)], 2)
    counted(faults, "constraints that sign-off did not hold", [show(item) for item in sorted(ours - theirs, key=repr)], 2)
    return faults


# the engine's session

def libraries(platform, corner, patterns):
    folder = os.path.join(platform, "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt, code=CORNERS[corner]))
             for group in GROUPS for vt in ("RVT", "LVT", "SLVT")]
    files += [os.path.join(folder, macro + ".lib") for macro in MACROS]
    files += [os.path.abspath(pattern.format(corner=corner)) for pattern in patterns]
    return files


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def read_alone(engine, work, top, netlist, libs, sdc, name):
    """Warnings and errors of read_sdc, the timer's own write of what it read, and the ports."""
    driver = os.path.join(work, name + ".tcl")
    written = os.path.join(work, name + ".held.sdc")
    ports = os.path.join(work, name + ".ports")
    for path in (written, ports):
        if os.path.exists(path):
            os.remove(path)
    with open(driver, "w") as handle:
        handle.write("set top %s\n" % top)
        handle.write("set libraries %s\n" % tcl_list(libs))
        handle.write("set netlist {%s}\nset sdc {%s}\n" % (netlist, sdc))
        handle.write("set written {%s}\nset ports {%s}\n" % (written, ports))
        handle.write("source {%s}\n" % SCRIPT)
    log = os.path.join(work, name + ".log")
    command = shlex.split(engine) + ["-exit", "-no_init", "-threads", "1", driver]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or "handoff_sdc done" not in lines or "read_sdc end" not in lines:
        errors = [line for line in lines if TROUBLE.search(line) and "LEF" not in line]
        raise CheckError("%s: the timer failed (exit %d, log %s) %s" % (name, result.returncode, log, " ".join(errors[:2])))
    begin, end = lines.index("read_sdc begin"), lines.index("read_sdc end")
    trouble = [line for line in lines[begin + 1:end] if TROUBLE.search(line)]
    found = {"input": [], "output": []}
    with open(ports) as handle:
        for line in handle:
            direction, port = line.split(None, 1)
            found[direction].append(port.strip())
    return trouble, written, found


def judge(args, sdc, signoff_files):
    """Faults of one file; a CheckError where it can't be judged."""
    relative = os.path.relpath(sdc, args.constraints)
    with open(sdc) as handle:
        faults = refusals(handle.read())
    match = FILE_NAME.match(os.path.basename(sdc))
    row = {"file": relative, "mode": match.group(1) if match else "?", "corner": match.group(2) if match else "?"}
    if not match:
        faults.append("not named MODE_CORNER.sdc (corner slow, typical or fast), so no sign-off session matches it")
    if faults:
        shown = faults[:8] + (["%d more like these" % (len(faults) - 8)] if len(faults) > 8 else [])
        row["faults"] = shown + ["not read by the timer because of the faults above"]
        row["refused"] = True
        return row
    mode, corner = match.groups()
    reference = signoff_files.get((mode, CORNERS[corner]))
    if reference is None:
        row["faults"] = ["sign-off did not time mode %s at %s (%s)" % (mode, CORNERS[corner], corner)]
        return row

    name = relative[:-4].replace(os.sep, "_")
    trouble, written, ports = read_alone(args.engine, args.work, args.top, args.netlist,
                                         libraries(args.platform, corner, args.liberty), sdc, name)
    faults += ["read_sdc: %s" % line for line in trouble[:5]]
    if len(trouble) > 5:
        faults.append("read_sdc: %d more warnings and errors" % (len(trouble) - 5))
    held = read_constraints(written, 1.0)
    signed = read_constraints(reference, SIGNOFF_SCALE)
    faults += coverage(held, ports)
    faults += compare(held, signed)
    row.update({"faults": faults, "clocks": len(clocks(held)), "ports": len({key[:2] for key in delays(held)}), "other": sum(others(held).values())})
    return row


def signoff_sessions(run):
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        raise CheckError("%s has no timing folder: sign-off has not timed this layout" % run)
    found = {}
    for mode in sorted(os.listdir(timing)):
        folder = os.path.join(timing, mode)
        if not os.path.isdir(folder):
            continue
        corners = [code for code in CORNERS.values() if os.path.isdir(os.path.join(folder, code))]
        written = [code for code in corners if os.path.isfile(os.path.join(folder, code, "effective.sdc"))]
        if not written:
            raise CheckError("mode %s has no effective.sdc in %s: its timing did not finish" % (mode, folder))
        for code in corners:
            path = os.path.join(folder, code, "effective.sdc")
            if code not in written:
                raise CheckError("%s is missing: the %s session of mode %s did not finish" % (path, code, mode))
            found[(mode, code)] = path
    if not found:
        raise CheckError("%s holds no mode" % timing)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the level in the verdict")
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder, holding TOP.v and constraints/")
    parser.add_argument("--top", help="the level's module; the folder's name without it")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty of a hardened block, {corner} standing for slow, typical or fast")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the level, build/signoff/NAME")
    parser.add_argument("--engine", default=os.environ.get("OPENROAD_EXE", "openroad"), help="timing engine")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--result", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.handoff = os.path.abspath(args.handoff.rstrip("/"))
    args.top = args.top or os.path.basename(args.handoff)
    args.netlist = os.path.join(args.handoff, args.top + ".v")
    args.constraints = os.path.join(args.handoff, "constraints")
    args.work = os.path.abspath(args.work)

    start = time.time()
    rows = []
    failures = []
    absent = []
    files = []
    try:
        for path, what in ((args.netlist, "netlist"), (args.constraints, "constraints folder")):
            if not os.path.exists(path):
                raise CheckError("the hand-off's %s %s is missing" % (what, path))
        files = sorted(os.path.join(folder, name) for folder, _, names in os.walk(args.constraints)
                       for name in names if name.endswith(".sdc"))
        if not files:
            raise CheckError("%s holds no constraints" % args.constraints)
        signoff_files = signoff_sessions(os.path.abspath(args.signoff))
        named = [match.groups() for match in map(FILE_NAME.match, map(os.path.basename, files)) if match]
        for corner in {corner for _, corner in named}:
            for path in libraries(args.platform, corner, args.liberty):
                if not os.path.isfile(path):
                    raise CheckError("Liberty %s is missing" % path)
        os.makedirs(args.work, exist_ok=True)
        # processes rather than threads, since parsing the files takes as long as the timer's sessions
        with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            runs = [pool.submit(judge, args, path, signoff_files) for path in files]
            for run in runs:
                try:
                    rows.append(run.result())
                except (CheckError, OSError) as error:
                    failures.append("cannot run: %s" % error)
        handed = {(mode, CORNERS[corner]) for mode, corner in named}
        for mode, code in sorted(set(signoff_files) - handed):
            absent.append("sign-off timed mode %s at %s, and the hand-off has no %s_%s.sdc" % (
                mode, code, mode, {value: key for key, value in CORNERS.items()}[code]))
    except (CheckError, OSError) as error:
        failures.append("cannot run: %s" % error)

    text = ["constraints of the hand-off %s against sign-off's run %s, %d files, %.0f s" % (
        args.handoff, os.path.abspath(args.signoff), len(files), time.time() - start)]
    if rows:
        text.append("%-24s %-8s %-8s %6s %13s %6s  %s" % ("file", "mode", "corner", "clocks", "bounded ports", "other", "verdict"))
        for row in rows:
            text.append("%-24s %-8s %-8s %6s %13s %6s  %s" % (
                row["file"], row["mode"], row["corner"], row.get("clocks", "-"), row.get("ports", "-"), row.get("other", "-"),
                "refused, not read" if row.get("refused") else "%d faults" % len(row["faults"]) if row["faults"]
                else "stands alone, as sign-off held it"))
    for row in rows:
        failures += ["%s: %s" % (row["file"], fault) for fault in row["faults"]]
    failures += absent
    text += failures
    if rows and not failures:
        verdict = "PASS handoff_sdc %s: %d files read alone, every port bounded, clocks, delays and reference pins as sign-off held them" % (
            args.name, len(rows))
    else:
        verdict = "FAIL handoff_sdc %s: %s" % (args.name, failures[0] if failures else "nothing was read")
    text.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text[1:]))
    if any(failure.startswith("cannot run") for failure in failures) or not rows:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
