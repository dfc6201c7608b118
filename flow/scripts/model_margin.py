#!/usr/bin/env python3
"""Hold margin for the lumped input wires of a level's Liberty model.

A Liberty input pin holds the wire behind it as one capacitance. A driver outside the level then sees the
whole of that wire's capacitance, where the extracted network shields part of it behind the wire's resistance,
so the timer gives the driver a later output and the model more hold slack than the layout has. For every input
port this step times the specification's port driver twice at one corner, into the extracted network of the
final layout and into the model's pin, and adds the difference in the driver's early arrival, where the pin
is later, to the hold constraints of that pin in the model, rising and falling data apart. The setup side
is left as written, since the later driver makes it pessimistic. The figures go to a table beside the model.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNER_CODES = {"slow": "SS", "fast": "FF", "typical": "TT"}
GROUPS = ("AO_{vt}_{code}_nldm_211120.lib.gz", "INVBUF_{vt}_{code}_nldm_220122.lib.gz", "OA_{vt}_{code}_nldm_211120.lib.gz",
          "SEQ_{vt}_{code}_nldm_220123.lib", "SIMPLE_{vt}_{code}_nldm_211120.lib.gz")
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

MEASURE = r'''
foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design $top
if {$spef ne ""} { read_spef $spef }
create_clock -name margin_clock -period 10000
set inputs [get_ports -quiet $names]
if {[llength $inputs] != [llength $names]} {
  error "[llength $names] inputs asked for and [llength $inputs] found"
}
set_input_delay 0 -clock margin_clock $inputs
set_driving_cell -lib_cell $driver -pin $driver_pin $inputs
# the driver's output is the port's own point on the earliest path from it, rising and falling
foreach port $inputs {
  set line "ARRIVAL [get_name $port]"
  foreach edge {rise fall} {
    set found NA
    foreach path [find_timing_paths -${edge}_from $port -path_delay min -unconstrained -group_path_count 1] {
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $port]} {
          set found [format %.4f [get_property $point arrival]]
        }
      }
    }
    append line " $found"
  }
  puts $line
}
puts "ARRIVALS_DONE"
'''


class MarginError(Exception):
    pass


def libraries(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt, code=CORNER_CODES[corner]))
             for group in GROUPS for vt in ("RVT", "LVT", "SLVT")]
    return files + [os.path.join(folder, macro + ".lib") for macro in MACROS]


def module_inputs(netlist, module):
    """(declarations, input bit names) of a module in a netlist."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise MarginError("%s holds no module %s" % (netlist, module))
    body = text[start.end():text.index("endmodule", start.end())]
    declarations = DECLARATION.findall(body)
    inputs = []
    for direction, high, low, name in declarations:
        if direction != "input":
            continue
        if high:
            inputs += ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            inputs.append(name)
    return declarations, inputs


def write_wrapper(path, module, declarations):
    names = [name for _, _, _, name in declarations]
    lines = ["module %s_wrapper (%s);" % (module, ", ".join(names))]
    for direction, high, low, name in declarations:
        lines.append("  %s %s%s;" % (direction, "[%s:%s] " % (high, low) if high else "", name))
    lines.append("  %s u_block (%s);" % (module, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tcl_list(items):
    return "{%s}" % " ".join("{%s}" % item for item in items)


def measure(engine, work, name, top, libs, netlists, spef, inputs, driver):
    cell, pin = driver.split("/")
    script = os.path.join(work, name + ".tcl")
    with open(script, "w") as handle:
        handle.write("set top %s\nset libraries %s\nset netlists %s\nset spef {%s}\nset names %s\n"
                     "set driver %s\nset driver_pin %s\n" % (top, tcl_list(libs), tcl_list(netlists), spef or "",
                                                             tcl_list(inputs), cell, pin))
        handle.write(MEASURE)
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(engine) + ["-exit", "-no_init", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "ARRIVALS_DONE" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise MarginError("%s: the timing run failed (exit %d, log %s) %s" % (name, result.returncode, log, " ".join(errors[:2])))
    found = {}
    for port, rise, fall in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+)$", text, re.M):
        found[port] = None if "NA" in (rise, fall) else (float(rise), float(fall))
    missing = [port for port in inputs if port not in found]
    if missing:
        raise MarginError("%s: no arrival for %d inputs, %s first" % (name, len(missing), missing[0]))
    return found


def group_end(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise MarginError("unbalanced braces after character %d" % opening)


def add_to_values(block, margin):
    """The constraint group with margin added to every entry of its values table."""
    match = re.search(r"values\s*\(", block)
    if not match:
        raise MarginError("a hold constraint without values")
    close = block.index(");", match.end())
    table = block[match.end():close]
    raised = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: "%.4g" % (float(number.group(0)) + margin), table)
    return block[:match.end()] + raised + block[close:]


def raise_holds(text, margins):
    """The Liberty text with each pin's hold constraints raised: margins maps a pin to (rise, fall) in ps."""
    done = set()
    out = []
    position = 0
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        pin = match.group(1)
        if pin not in margins or match.start() < position:
            continue
        opening = match.end() - 1
        closing = group_end(text, opening)
        body = text[opening:closing + 1]
        rise, fall = margins[pin]
        pieces = []
        cursor = 0
        holds = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            if timing.start() < cursor:
                continue
            start = timing.end() - 1
            end = group_end(body, start)
            group = body[start:end + 1]
            if re.search(r"timing_type\s*:\s*hold_(rising|falling)\s*;", group):
                holds += 1
                for kind, margin in (("rise_constraint", rise), ("fall_constraint", fall)):
                    found = re.search(r"\b%s\s*\([^)]*\)\s*\{" % kind, group)
                    if found and margin > 0:
                        inner_start = found.end() - 1
                        inner_end = group_end(group, inner_start)
                        group = group[:inner_start] + add_to_values(group[inner_start:inner_end + 1], margin) + group[inner_end + 1:]
            pieces.append(body[cursor:start])
            pieces.append(group)
            cursor = end + 1
        pieces.append(body[cursor:])
        if holds:
            done.add(pin)
        out.append(text[position:opening])
        out.append("".join(pieces))
        position = closing + 1
    out.append(text[position:])
    return "".join(out), done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="timing engine")
    parser.add_argument("--model", required=True, help="Liberty model as written; raised in place")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--netlist", action="append", required=True, help="flat netlists, the level's last")
    parser.add_argument("--spef", required=True, help="the level's parasitics at the corner")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_CODES))
    parser.add_argument("--lib", action="append", default=[], help="further Liberty views (hardened blocks)")
    parser.add_argument("--driver", default="BUFx2_ASAP7_75t_R/Y", help="the specification's port driver, CELL/PIN")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--table", required=True, help="margins, one input a line")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        for path in [args.model, args.spef] + args.netlist + args.lib:
            if not os.path.isfile(path):
                raise MarginError("%s is missing" % path)
        os.makedirs(args.work, exist_ok=True)
        libs = libraries(args.platform, args.corner) + args.lib
        declarations, inputs = module_inputs(args.netlist[-1], args.top)
        with open(args.model) as handle:
            model_text = handle.read()
        clocks = set(re.findall(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*true', model_text))
        inputs = [port for port in inputs if port not in clocks]
        if not inputs:
            raise MarginError("the model has no data inputs")
        wrapper = os.path.join(args.work, args.top + "_wrapper.v")
        write_wrapper(wrapper, args.top, declarations)
        flat = measure(args.engine, args.work, "flat_" + args.corner, args.top, libs, args.netlist, args.spef, inputs, args.driver)
        lumped = measure(args.engine, args.work, "model_" + args.corner, args.top + "_wrapper", libs + [args.model], [wrapper],
                         "", inputs, args.driver)
        margins = {}
        rows = []
        unread = [port for port in inputs if flat[port] is None and lumped[port] is None]
        for port in inputs:
            if port in unread:
                continue
            if flat[port] is None or lumped[port] is None:
                raise MarginError("input %s has a path only in the %s" % (port, "model" if flat[port] is None else "layout"))
            rise, fall = (max(0.0, round(lumped[port][index] - flat[port][index], 1)) for index in (0, 1))
            rows.append((port, flat[port], lumped[port], rise, fall))
            if rise > 0 or fall > 0:
                margins[port] = (rise, fall)
        raised, done = raise_holds(model_text, margins)
        without = sorted(set(margins) - done)
        header = ("/* Hold constraints of %d inputs raised by the lumped wire margin at this corner (%s, driver %s); "
                  "table %s. */\n" % (len(done), args.corner, args.driver, os.path.basename(args.table)))
        with open(args.model, "w") as handle:
            handle.write(header + raised)
        with open(args.table, "w") as handle:
            handle.write("# %s %s: early arrival of %s at each input, into the extracted network and into the model's pin "
                         "(rise and fall, ps), and the hold margin added to the pin's constraints\n" % (args.top, args.corner, args.driver))
            handle.write("# %d inputs, %d raised, largest %.1f ps; inputs with a margin but no hold constraint: %s; "
                         "inputs that reach nothing in either: %s\n" % (
                             len(rows), len(done), max([max(row[3], row[4]) for row in rows] or [0.0]),
                             " ".join(without) or "none", " ".join(unread) or "none"))
            for port, at_flat, at_model, rise, fall in rows:
                handle.write("%s %.1f %.1f %.1f %.1f %.1f %.1f\n" % (port, at_flat[0], at_flat[1], at_model[0], at_model[1], rise, fall))
        print("%s %s: %d inputs, hold raised on %d, largest %.1f ps (%s)" % (
            args.top, args.corner, len(rows), len(done), max([max(row[3], row[4]) for row in rows] or [0.0]), args.table))
    except (MarginError, OSError) as error:
        print("model_margin: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
