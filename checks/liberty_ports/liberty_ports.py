#!/usr/bin/env python3
"""Port slack of the block's Liberty model in a wrapper against that of the flat block, side by side."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SCRIPT = os.path.join(HERE, "liberty_ports.tcl")
sys.path.insert(0, os.path.join(ROOT, "checks", "flat_timing"))

from flat_timing import BANKS, CheckError, level_inputs, libraries, tcl_list  # noqa: E402

# two to five ports of each interface, both directions where it has them
SAMPLES = {
    "top": ("hw_valid", "hw_tag[0]", "hw_resource[319]", "hw_ready",
            "rec_ready", "rec_valid", "rec_data[0]", "rec_data[281]",
            "miss_ready", "miss_valid", "miss_addr[47]", "fill_valid", "fill_data[0]", "fill_data[255]", "fill_credit",
            "axi_awvalid", "axi_wdata[31]", "axi_arvalid", "axi_rvalid", "axi_rdata[0]"),
    "bank": ("req_valid", "req_tag[0]", "req_resource[19]", "req_credit",
             "rec_take", "rec_announce", "rec_data[0]", "rec_data[281]",
             "miss_credit", "miss_valid", "miss_handle[19]", "miss_index[0]",
             "fill_valid", "fill_index[1]", "fill_data[0]", "fill_data[255]", "fill_dropped",
             "inv_clear", "inv_idle",
             "bist_start", "bist_busy", "bist_fail[4]",
             "scan_en", "scan_in[0]", "scan_out[1]"),
}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def module_ports(netlist, module):
    """[(name, direction, width or None)] of a module's declarations, in order."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise CheckError("%s holds no module %s" % (netlist, module))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, high, low, name in DECLARATION.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else None
        ports.append((name, direction, width, (int(high), int(low)) if high else None))
    if not ports:
        raise CheckError("module %s in %s declares no ports" % (module, netlist))
    return ports


def write_wrapper(path, module, ports):
    lines = ["module %s_wrapper (%s);" % (module, ", ".join(name for name, _, _, _ in ports))]
    for name, direction, _, bounds in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:%d] " % bounds if bounds else "", name))
    lines.append("  %s u_block (%s);" % (module, ", ".join(".%s(%s)" % (name, name) for name, _, _, _ in ports)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def sample(ports, chosen):
    directions = {}
    for name, direction, width, bounds in ports:
        if bounds:
            for bit in range(min(bounds), max(bounds) + 1):
                directions["%s[%d]" % (name, bit)] = direction
        else:
            directions[name] = direction
    missing = [port for port in chosen if port not in directions]
    if missing:
        raise CheckError("the block has no port %s" % ", ".join(missing))
    return [(port, "in" if directions[port] == "input" else "out") for port in chosen]


def group_body(text, start):
    """The text of the group whose brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise CheckError("unbalanced braces after character %d" % start)


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\\\"]+", text) if value]


def clock_insertion(library):
    """{pin: {index, min, max}} of the rising clock_tree_path arcs that a Liberty model states for its clock pins."""
    with open(library) as handle:
        text = handle.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        found = re.search(r"index_1\s*\(([^)]*)\)", group_body(text, match.end()))
        if found:
            templates[match.group(1)] = numbers(found.group(1))
    insertion = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text):
        pin = group_body(text, match.end())
        if "clock_tree_path" not in pin:
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)", pin):
            body = group_body(pin, timing.end())
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", body)
            table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", body)
            if not kind or not table:
                continue
            group = group_body(body, table.end())
            values = numbers(re.search(r"values\s*\(([^)]*)\)", group).group(1))
            index = re.search(r"index_1\s*\(([^)]*)\)", group)
            index = numbers(index.group(1)) if index else templates.get(table.group(1), [0.0])
            if len(index) != len(values):
                raise CheckError("%s: the %s_clock_tree_path of pin %s has %d values for %d slews" % (
                    library, kind.group(1), match.group(1), len(values), len(index)))
            entry = insertion.setdefault(match.group(1), {"index": index})
            if entry["index"] != index:
                raise CheckError("%s: the clock tree paths of pin %s differ in their slews" % (library, match.group(1)))
            entry[kind.group(1)] = values
    for pin, entry in insertion.items():
        if "min" not in entry or "max" not in entry:
            raise CheckError("%s: pin %s states only a %s_clock_tree_path" % (
                library, pin, "min" if "min" in entry else "max"))
    return insertion


def run_one(engine, work, name, top, libs, netlists, spef, blocks, sdc, ports, insertion=None, reference=None, groups="all"):
    driver = os.path.join(work, name + ".tcl")
    with open(driver, "w") as handle:
        handle.write("set name %s\n" % name)
        handle.write("set groups %s\n" % groups)
        handle.write("set top %s\n" % top)
        if reference is not None:
            handle.write("set block_instance u_block\n")
            handle.write("set model_reference {%s}\n" % " ".join("{%s} {%s}" % (port, " ".join(
                "{%s} {%r %r}" % (clock, early, late) for clock, (early, late) in sorted(clocks.items())))
                for port, clocks in sorted(reference.items())))
            handle.write("set insertion {%s}\n" % " ".join("{%s} {index {%s} min {%s} max {%s}}" % (
                pin, " ".join(map(str, entry["index"])), " ".join(map(str, entry["min"])), " ".join(map(str, entry["max"])))
                for pin, entry in sorted(insertion.items())))
        handle.write("set libraries %s\n" % tcl_list(libs))
        handle.write("set netlists %s\n" % tcl_list(netlists))
        handle.write("set spef {%s}\n" % spef)
        handle.write("set blocks %s\n" % tcl_list(blocks))
        handle.write("set sdc {%s}\n" % sdc)
        handle.write("set ports {%s}\n" % " ".join("{%s} %s" % pair for pair in ports))
        handle.write("source {%s}\n" % SCRIPT)
    log = os.path.join(work, name + ".log")
    command = shlex.split(engine) + ["-exit", "-no_init", "-threads", "1", driver]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "PORTS_DONE" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise CheckError("%s: the timing run failed (exit %d, log %s) %s" % (name, result.returncode, log, " ".join(errors[:2])))
    slack = {}
    for port, side, group, value in re.findall(r"^PATH (\S+) (max|min) (\S+) (\S+)$", text, re.M):
        entry = slack.setdefault((port, group), [None, None])
        index = 0 if side == "max" else 1
        entry[index] = float(value) if entry[index] is None else min(entry[index], float(value))
    clocks = {clock: {"mean": float(mean)} for clock, mean in re.findall(r"^MEAN (\S+) (\S+)$", text, re.M)}
    pattern = r"^INSERTION (\S+) pin (\S+) (\S+) stated (\S+) (\S+)$"
    for clock, first, last, early, late in re.findall(pattern, text, re.M):
        clocks.setdefault(clock, {}).update(pin=(float(first), float(last)), stated=(float(early), float(late)))
    pins = {pin: (float(early), float(late)) for pin, early, late in re.findall(r"^REFERENCE (\S+) (\S+) (\S+)$", text, re.M)}
    reference = {}
    for port, clock, pin in re.findall(r"^PORTREF (\S+) (\S+) (\S+)$", text, re.M):
        if pin not in pins:
            raise CheckError("%s: port %s counts from %s, whose arrival was not printed (log %s)" % (name, port, pin, log))
        reference.setdefault(port, {})[clock] = pins[pin]
        clocks.setdefault(clock, {}).setdefault("reference", {})[pin] = pins[pin]
    return slack, clocks, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder")
    parser.add_argument("--views", help="folder of dsu_LEVEL_CORNER.lib; the level's hand-off folder without it")
    parser.add_argument("--level", choices=("bank", "top"), default="top")
    parser.add_argument("--sdc", help="constraints of both runs; the level's flow constraints without it")
    parser.add_argument("--port", action="append", default=[], help="one port; the built-in sample without it")
    parser.add_argument("--all-ports", action="store_true", help="every port bit of the level instead of the sample")
    parser.add_argument("--corner", action="append", default=[], choices=("slow", "fast"))
    parser.add_argument("--limit", type=float, default=10.0, help="ps by which the model may be more optimistic")
    parser.add_argument("--engine", default=os.environ.get("OPENROAD_EXE", "openroad"), help="timing engine")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--result", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    work = os.path.abspath(args.work)
    top = "dsu_" + args.level
    views = os.path.abspath(args.views or os.path.join(build, "handoff", top))
    sdc = os.path.abspath(args.sdc or os.path.join(ROOT, "constraints", top, "flow.sdc"))
    corners = args.corner or ["slow", "fast"]
    flat_label = "flat block" if args.level == "top" else "flat bank"

    start = time.time()
    rows = []
    clocks = []
    failures = []
    try:
        for path in [sdc] + [os.path.join(views, "%s_%s.lib" % (top, corner)) for corner in corners]:
            if not os.path.isfile(path):
                raise CheckError("%s is missing" % path)
        os.makedirs(work, exist_ok=True)
        netlist = level_inputs(build, args.level, corners[0])[0]
        ports = module_ports(netlist, top)
        if args.all_ports:
            every = []
            for name, _, _, bounds in ports:
                every += ["%s[%d]" % (name, bit) for bit in range(min(bounds), max(bounds) + 1)] if bounds else [name]
            chosen = sample(ports, every)
        else:
            chosen = sample(ports, args.port or SAMPLES[args.level])
        wrapper = os.path.join(work, top + "_wrapper.v")
        write_wrapper(wrapper, top, ports)

        # The flat run first: the model's run takes the arrivals of the registers that the flat delays count from.
        flat_jobs, model_jobs = {}, {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for corner in corners:
                netlists, blocks = [], []
                if args.level == "top":
                    bank_netlist, bank_spef = level_inputs(build, "bank", corner)
                    netlists.append(bank_netlist)
                    for instance in BANKS:
                        blocks += [instance, bank_spef]
                level_netlist, level_spef = level_inputs(build, args.level, corner)
                netlists.append(level_netlist)
                flat_jobs[corner] = pool.submit(run_one, args.engine, work, "flat_" + corner, top,
                                                libraries(corner), netlists, level_spef, blocks, sdc, chosen)
            flat = {corner: job.result() for corner, job in flat_jobs.items()}
            for corner in corners:
                model = os.path.join(views, "%s_%s.lib" % (top, corner))
                insertion = clock_insertion(model)
                if not insertion:
                    raise CheckError("%s states no clock_tree_path arcs" % model)
                # Clocked paths with the delays moved, and the bounds that ignore clock latency without.
                model_jobs[corner] = pool.submit(run_one, args.engine, work, "model_" + corner, top + "_wrapper",
                                                 libraries(corner) + [model], [wrapper], "", [], sdc, chosen,
                                                 insertion, flat[corner][2], "clock")
                model_jobs[corner, "other"] = pool.submit(run_one, args.engine, work, "model_%s_other" % corner,
                                                          top + "_wrapper", libraries(corner) + [model], [wrapper], "",
                                                          [], sdc, chosen, groups="other")
            models = {key: job.result() for key, job in model_jobs.items()}
        for corner in corners:
            model_slack = dict(models[corner][0])
            model_slack.update(models[corner, "other"][0])
            for port, direction in chosen:
                groups = sorted({group for (name, group) in list(model_slack) + list(flat[corner][0]) if name == port})
                for group in groups:
                    rows.append((corner, port, direction, group, tuple(model_slack.get((port, group), (None, None))),
                                 tuple(flat[corner][0].get((port, group), (None, None)))))
            model_clocks = models[corner][1]
            flat_clocks = flat[corner][1]
            for clock in sorted(flat_clocks):
                for pin, (early, late) in sorted(flat_clocks[clock].get("reference", {}).items()):
                    clocks.append((corner, clock, pin, early, late, flat_clocks[clock].get("mean"),
                                   model_clocks.get(clock, {}).get("pin"), model_clocks.get(clock, {}).get("stated")))
    except (CheckError, OSError) as error:
        failures.append("cannot run: %s" % error)

    worst = None
    for corner, port, direction, group, model, flat in rows:
        for index, check in enumerate(("setup", "hold")):
            if model[index] is None or flat[index] is None:
                if model[index] != flat[index]:
                    failures.append("%s %s (%s) at %s: %s slack only in the %s" % (
                        check, port, group, corner, check, "model" if flat[index] is None else flat_label))
                continue
            difference = model[index] - flat[index]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, check, "%s (%s)" % (port, group), corner)
            if difference > args.limit:
                failures.append("%s %s (%s) at %s: the model is %.1f ps more optimistic than the %s" % (
                    check, port, group, corner, difference, flat_label))

    def show(value):
        return "%10.1f" % value if value is not None else "%10s" % "-"

    text = ["Liberty model of %s against the %s, %s, %.0f s" % (top, flat_label, os.path.relpath(sdc, ROOT), time.time() - start)]
    if rows:
        text.append("%-6s %-18s %-4s %-10s %10s %10s %10s %10s %10s %10s" % (
            "corner", "port", "dir", "group", "setup lib", "setup flat", "diff", "hold lib", "hold flat", "diff"))
        for corner, port, direction, group, model, flat in rows:
            differences = [model[index] - flat[index] if None not in (model[index], flat[index]) else None for index in (0, 1)]
            text.append("%-6s %-18s %-4s %-10s %s %s %s %s %s %s" % (
                corner, port, direction, group, show(model[0]), show(flat[0]), show(differences[0]),
                show(model[1]), show(flat[1]), show(differences[1])))
    if clocks:
        text.append("port delays count from these registers in both runs: their early and late arrival and the mean of "
                    "the clock's registers in the flat run; the model's clock pin arrival and the clock tree paths it states")
        text.append("%-6s %-6s %9s %9s %9s %15s %15s  %s" % (
            "corner", "clock", "early", "late", "mean", "model pin", "stated tree", "register"))
        for corner, clock, pin, early, late, mean, at_pin, stated in clocks:
            def pair(values):
                return "%7.1f/%-7.1f" % values if values else "%15s" % "-"
            text.append("%-6s %-6s %9.1f %9.1f %9s %15s %15s  %s" % (
                corner, clock, early, late, "%.1f" % mean if mean is not None else "-", pair(at_pin), pair(stated), pin))
    if worst:
        text.append("largest difference: %s of %s at %s, model minus flat %.1f ps" % (worst[1], worst[2], worst[3], worst[0]))
    text += failures
    if rows and not failures:
        verdict = "PASS liberty_ports %s: %d ports, %d port paths, the model at most %.1f ps more optimistic than the %s" % (
            args.level, len(chosen), len(rows), args.limit, flat_label)
    else:
        verdict = "FAIL liberty_ports %s: %s" % (args.level, failures[0] if failures else "nothing was timed")
    text.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if any(failure.startswith("cannot run") for failure in failures) or not rows:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
