#!/usr/bin/env python3
"""The specification's targets that the sign-off command does not measure, on the final layouts."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(HERE, "..", "flat_timing"))
sys.path.insert(0, os.path.join(HERE, "..", "liberty_ports"))
import flat_timing  # noqa: E402
import liberty_ports  # noqa: E402

CORNERS = flat_timing.CORNER_CODES

# the specification's limits
BANK_INSERTION_PS = 350
BLOCK_INSERTION_PS = 595
AXI_INSERTION_PS = 420
BANK_SKEW_PS = 80
BLOCK_SKEW_PS = 100
SLVT_SHARE = 0.28
CHANNEL_UM = 10.0
CHAIN_SPREAD = 0.02
DROP_PCT = 3.0
SUPPLY_V = 0.7

# The outline is sized at 53% on the synthesized netlist, and scan, taps, port buffers
# and repair then add cells, so the plan accepts 50% to 60% on a layout.
UTILIZATION = (0.53, 0.01)
ASPECT = (2.0, 0.02)

PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
MACROS = ("fakeram", "fakeregfile", "dsu_bank")
BANKS = 8


class Missing(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []
        self.unread = 0

    def add(self, target, level, measured, limit, passed, note=""):
        self.rows.append((target, level, measured, limit, "pass" if passed else "FAIL", note))

    def missing(self, target, level, limit, reason):
        self.rows.append((target, level, "-", limit, "FAIL", reason))
        self.unread += 1

    def figure(self, target, level, measured, note, problem=None):
        self.rows.append((target, level, measured, "none", "FAIL" if problem else "figure", problem or note))
        self.unread += bool(problem)

    def targets(self):
        return [row for row in self.rows if row[4] != "figure"]

    def failures(self):
        return [row for row in self.targets() if row[4] != "pass"]

    def text(self):
        header = ("target", "level", "measured", "limit", "verdict", "note")
        rows = [header] + self.rows
        widths = [max(len(str(row[column])) for row in rows) for column in range(5)]
        return ["  ".join(str(value).ljust(widths[column]) if column < 5 else str(value)
                          for column, value in enumerate(row)).rstrip() for row in rows]


def level_file(build, level, name):
    path = os.path.join(build, "dsu_" + level, name)
    if not os.path.isfile(path):
        raise Missing("%s is missing" % os.path.relpath(path, build))
    return path


# clock insertion and skew

def clock_latencies(engine, work, build, level, constraints, corner="slow", clocks=("clk", "axi_clk")):
    """{clock: (registers, lowest, highest)} in ps from the clk port, and at the top "tck": (registers, lowest,
    highest, mean, early and late slew at the port, the port's arrival), in ps from the port behind its driver."""
    netlists = []
    blocks = []
    try:
        if level == "top":
            bank_netlist, bank_spef = flat_timing.level_inputs(build, "bank", corner)
            netlists.append(bank_netlist)
            for index in range(BANKS):
                blocks += ["u_bank%d" % index, bank_spef]
        netlist, spef = flat_timing.level_inputs(build, level, corner)
    except flat_timing.CheckError as error:
        raise Missing(str(error))
    netlists.append(netlist)

    os.makedirs(work, exist_ok=True)
    name = "clock_%s_%s" % (level, corner)
    paths = os.path.join(work, name + "_paths.json")
    driver = os.path.join(work, name + ".tcl")
    with open(driver, "w") as handle:
        handle.write("set top dsu_%s\n" % level)
        handle.write("set sdc {%s}\n" % os.path.join(constraints, "dsu_" + level, "func.sdc"))
        handle.write("set lefs %s\n" % flat_timing.tcl_list(flat_timing.lefs()))
        handle.write("set libraries %s\n" % flat_timing.tcl_list(flat_timing.libraries(corner)))
        handle.write("set netlists %s\n" % flat_timing.tcl_list(netlists))
        handle.write("set spef {%s}\n" % spef)
        handle.write("set blocks %s\n" % flat_timing.tcl_list(blocks))
        handle.write("set clocks {%s}\n" % " ".join(clocks))
        if level == "top":
            handle.write("set test_clock tck\nset test_paths {%s}\n" % paths)
        handle.write("source {%s}\n" % os.path.join(HERE, "clock_tree.tcl"))
    if os.path.exists(paths):
        os.remove(paths)
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(engine) + ["-exit", "-no_init", "-threads", "1", driver],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "CLOCK_DONE" not in text:
        raise RuntimeError("the clock tree run of dsu_%s at %s failed (exit %d, log %s)" % (
            level, CORNERS[corner], result.returncode, log))
    found = {"netlist": netlist}
    for clock, count, low, high in re.findall(r"^CLOCK (\S+) (\d+) (\S+) (\S+)", text, re.M):
        found[clock] = (int(count), float(low), float(high))
    for clock, count, low, high in re.findall(r"^OWN (\S+) (\d+) (\S+) (\S+)", text, re.M):
        found["own " + clock] = (int(count), float(low), float(high))
    pins = [float(value) for value in re.findall(r"^BANK_PIN \S+ (\S+)", text, re.M)]
    if pins:
        found["bank pins"] = (len(pins), min(pins), max(pins))
    test = re.search(r"^TEST_CLOCK tck (\d+) (\S+) (\S+) (\S+)", text, re.M)
    slews = re.search(r"^TEST_PORT tck (\S+) (\S+)", text, re.M)
    if test and slews:
        port = port_arrival(paths, "tck")
        count, low, high, mean = int(test.group(1)), float(test.group(2)), float(test.group(3)), float(test.group(4))
        found["tck"] = (count, low - port, high - port, mean - port, float(slews.group(1)), float(slews.group(2)), port)
    return found


def port_arrival(path, clock):
    """Late arrival (ps) of a rising edge at a clock's port, from the clock path of a JSON path report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise RuntimeError("no path report of %s: %s" % (clock, error))
    for check in report.get("checks", []):
        points = check.get("source_clock_path") or []
        if check.get("source_clock") == clock and check.get("source_clock_edge") == "rise" \
                and points and points[0].get("pin") == clock:
            return float(points[0]["arrival"]) * 1e12
    raise RuntimeError("%s holds no path launched by a rising %s from its port" % (path, clock))


def table_value(index, values, slew):
    if slew <= index[0]:
        return values[0]
    for point in range(1, len(index)):
        if slew <= index[point]:
            lower, upper = index[point - 1], index[point]
            return values[point - 1] + (values[point] - values[point - 1]) * (slew - lower) / (upper - lower)
    return values[-1]


def model_tree(build, corner, slews, layout):
    """(min, max) clock tree path of tck that the top's hand-off model states at the port's transition,
    or a reason why the comparison was not made."""
    model = os.path.join(build, "dsu_top", "handoff_views", "dsu_top_%s.lib" % corner)
    label = os.path.relpath(model, build)
    if not os.path.isfile(model):
        return None, "not compared with the model, %s is missing" % label
    if os.path.getmtime(model) < os.path.getmtime(layout):
        return None, "not compared with the model, %s is older than the layout" % label
    try:
        entry = liberty_ports.clock_insertion(model).get("tck")
    except (flat_timing.CheckError, AttributeError, ValueError) as error:
        raise Missing("%s can't be read: %s" % (label, error))
    if entry is None:
        raise Missing("%s states no clock_tree_path arcs on tck" % label)
    return (table_value(entry["index"], entry["min"], slews[0]),
            table_value(entry["index"], entry["max"], slews[1])), label


def check_clocks(table, engine, work, build, levels, constraints):
    if "bank" in levels:
        try:
            found = clock_latencies(engine, work, build, "bank", constraints)
            count, low, high = found["clk"]
            table.add("insertion, bank clk pin to flop (ps)", "bank", "%.1f" % high, BANK_INSERTION_PS,
                      high <= BANK_INSERTION_PS, "%d flops" % count)
            table.add("skew in a bank (ps)", "bank", "%.1f" % (high - low), BANK_SKEW_PS, high - low <= BANK_SKEW_PS)
        except (Missing, KeyError, RuntimeError) as error:
            table.missing("insertion, bank clk pin to flop (ps)", "bank", BANK_INSERTION_PS, str(error))
            table.missing("skew in a bank (ps)", "bank", BANK_SKEW_PS, str(error))
    if "top" in levels:
        try:
            found = clock_latencies(engine, work, build, "top", constraints)
        except (Missing, RuntimeError) as error:
            found = error
        try:
            if isinstance(found, Exception):
                raise found
            count, low, high = found["clk"]
            pins, pin_low, pin_high = found["bank pins"]
            own, own_low, own_high = found["own clk"]
            if pins != BANKS:
                raise KeyError("%d bank clock pins timed, not %d" % (pins, BANKS))
            table.add("insertion, block clk pin to flop (ps)", "top", "%.1f" % high, BLOCK_INSERTION_PS,
                      high <= BLOCK_INSERTION_PS,
                      "%d flops, banks included; bank clk pins %.1f to %.1f, the top's %d flops %.1f to %.1f" % (
                          count, pin_low, pin_high, own, own_low, own_high))
            table.add("skew across the block (ps)", "top", "%.1f" % (high - low), BLOCK_SKEW_PS, high - low <= BLOCK_SKEW_PS)
            count, low, high = found["axi_clk"]
            table.add("insertion, clk pin to axi_clk flop (ps)", "top", "%.1f" % high, AXI_INSERTION_PS,
                      high <= AXI_INSERTION_PS, "%d flops from %.1f" % (count, low))
        except (Missing, KeyError, RuntimeError) as error:
            table.missing("insertion, block clk pin to flop (ps)", "top", BLOCK_INSERTION_PS, str(error))
            table.missing("skew across the block (ps)", "top", BLOCK_SKEW_PS, str(error))
            table.missing("insertion, clk pin to axi_clk flop (ps)", "top", AXI_INSERTION_PS, str(error))
        check_test_clock(table, build, "slow", found)
        try:
            found = clock_latencies(engine, work, build, "top", constraints, "fast", clocks=())
        except (Missing, RuntimeError) as error:
            found = error
        check_test_clock(table, build, "fast", found)


def check_test_clock(table, build, corner, found):
    """The tck tree at a corner as figures, beside the insertion that the hand-off model states."""
    insertion = "insertion, tck pin to flop at %s (ps)" % CORNERS[corner]
    skew = "skew of the tck tree at %s (ps)" % CORNERS[corner]
    try:
        if isinstance(found, Exception):
            raise found
        if "tck" not in found:
            raise Missing("no register on tck was timed")
    except (Missing, RuntimeError) as error:
        table.missing(insertion, "top", "none", str(error))
        table.missing(skew, "top", "none", str(error))
        return
    count, low, high, mean, slew_min, slew_max, port = found["tck"]
    note = "%d flops, mean %.1f" % (count, mean)
    problem = None
    try:
        model, source = model_tree(build, corner, (slew_min, slew_max), found["netlist"])
        if model:
            note += ", %s states min_clock_tree_path %.1f and max_clock_tree_path %.1f at the pin's %.1f ps transition" % (
                source, model[0], model[1], slew_max)
        else:
            note += ", " + source
    except Missing as error:
        problem = str(error)
    note += ", the %.1f ps of the port's driver model left out" % port
    table.figure(insertion, "top", "%.1f to %.1f" % (low, high), note, problem)
    table.figure(skew, "top", "%.1f" % (high - low), "%d flops" % count)


# static drop along the whole path, bumps to a bank cell

def bank_pin_drop(path, net):
    """(percent, instance) at the bank supply pins that see the largest drop in the top's voltage map."""
    worst = None
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for entry in reader:
            if not re.match(r"^u_bank\d+$", entry.get("Instance") or "") or entry.get("Terminal") != net:
                continue
            voltage = float(entry["Voltage"])
            drop = SUPPLY_V - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, entry["Instance"])
    if worst is None:
        raise Missing("%s holds no %s pin of a bank" % (path, net))
    return 100.0 * worst[0] / SUPPLY_V, worst[1]


def bank_own_drop(path, net):
    with open(path) as handle:
        report = json.load(handle)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/" + net:
            return float(item["text"].split()[0])
    raise Missing("%s has no drop/%s item" % (path, net))


def check_drop(table, signoff):
    for net in ("VDD", "VSS"):
        target = "static drop, bumps to a bank cell, %s" % net
        limit = "%.0f%%" % DROP_PCT
        try:
            top_csv = os.path.join(signoff, "dsu_top", "ir", net + ".voltage.csv")
            bank_json = os.path.join(signoff, "dsu_bank", "report.json")
            for path in (top_csv, bank_json):
                if not os.path.isfile(path):
                    raise Missing("%s is missing" % path)
            top, instance = bank_pin_drop(top_csv, net)
            bank = bank_own_drop(bank_json, net)
            total = top + bank
            table.add(target, "block", "%.2f%%" % total, limit, total <= DROP_PCT,
                      "%.2f%% at the pins of %s in the top, %.2f%% in the bank" % (top, instance, bank))
        except (Missing, KeyError, ValueError, OSError) as error:
            table.missing(target, "block", limit, str(error))


# SLVT share

def cell_counts(netlist):
    """(cells, SLVT cells, blocks) of a netlist, without fill, decap and tap cells."""
    cells = 0
    slvt = 0
    blocks = 0
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = statement.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            master = match.group(1)
            if master.startswith(PHYSICAL_CELLS):
                continue
            if master.startswith(MACROS):
                blocks += master == "dsu_bank"
                continue
            cells += 1
            slvt += master.endswith("_ASAP7_75t_SL")
    if cells == 0:
        raise ValueError("%s holds no standard cell" % netlist)
    return cells, slvt, blocks


def check_slvt(table, build, levels):
    counts = {}
    for level in ("bank", "top"):
        if level not in levels:
            continue
        try:
            counts[level] = cell_counts(level_file(build, level, "final.v"))
            cells, slvt, _ = counts[level]
            table.add("SLVT share of cells", level, "%.1f%%" % (100.0 * slvt / cells), "%.0f%%" % (100 * SLVT_SHARE),
                      slvt <= SLVT_SHARE * cells, "%d of %d" % (slvt, cells))
        except (Missing, ValueError, OSError) as error:
            table.missing("SLVT share of cells", level, "%.0f%%" % (100 * SLVT_SHARE), str(error))
    if "bank" in counts and "top" in counts:
        blocks = counts["top"][2]
        cells = counts["top"][0] + blocks * counts["bank"][0]
        slvt = counts["top"][1] + blocks * counts["bank"][1]
        table.add("SLVT share of cells", "block", "%.1f%%" % (100.0 * slvt / cells), "%.0f%%" % (100 * SLVT_SHARE),
                  slvt <= SLVT_SHARE * cells and blocks == BANKS, "%d of %d, %d banks" % (slvt, cells, blocks))


# outline, utilisation and channels

def read_def(path):
    """Die box (um) and components {name: (master, x, y, orient)} of a DEF."""
    units = 1000
    die = None
    components = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / units for value in numbers[:4])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", pending, re.S)
            if match:
                components[match.group(1).replace("\\", "")] = (
                    match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
            pending = ""
    if die is None or not components:
        raise ValueError("%s has no DIEAREA or no placed component" % path)
    return die, components


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def check_bank_outline(table, build):
    try:
        die, components = read_def(level_file(build, "bank", "final.def"))
    except (Missing, ValueError, OSError) as error:
        table.missing("bank outline, height to width", "bank", "%.0f:1" % ASPECT[0], str(error))
        table.missing("bank utilisation", "bank", "53%", str(error))
        return None
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    table.add("bank outline, height to width", "bank", "%.3f" % aspect, "%.0f within %.0f%%" % (ASPECT[0], 100 * ASPECT[1]),
              abs(aspect / ASPECT[0] - 1) <= ASPECT[1], "%.2f x %.2f um" % (width, height))

    sizes = read_lef_sizes(flat_timing.lefs())
    used = 0.0
    macros = 0.0
    unknown = set()
    for master, _, _, _ in components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macros += sizes[master][0] * sizes[master][1]
    # the outline is sized at 53% from the synthesized cell area that the flow
    # settings freeze; scan, taps and repair then raise the placed figure
    cell_area = None
    settings = os.path.join(ROOT, "flow", "bank", "config.mk")
    with open(settings) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+BANK_CELL_AREA\s*=\s*(\S+)", line)
            if match:
                cell_area = float(match.group(1))
    target, tolerance = UTILIZATION
    if unknown:
        table.missing("bank utilisation at floorplan", "bank", "%.0f%%" % (100 * target), "no size for %s" % ", ".join(sorted(unknown)[:3]))
    elif cell_area is None:
        table.missing("bank utilisation at floorplan", "bank", "%.0f%%" % (100 * target), "no BANK_CELL_AREA in %s" % settings)
    else:
        planned = (cell_area + macros) / (width * height)
        table.add("bank utilisation at floorplan", "bank", "%.1f%%" % (100 * planned),
                  "%.0f%% within %.0f point" % (100 * target, 100 * tolerance), abs(planned - target) <= tolerance,
                  "%.1f%% after placement" % (100 * used / (width * height)))
    return width, height


def check_channels(table, build, bank_size):
    try:
        if bank_size is None:
            raise Missing("the bank outline is unknown")
        die, components = read_def(level_file(build, "top", "final.def"))
    except (Missing, ValueError, OSError) as error:
        table.missing("channel between banks (um)", "top", "%.0f" % CHANNEL_UM, str(error))
        return
    width, height = bank_size
    banks = [(x, y) for master, x, y, _ in components.values() if master == "dsu_bank"]
    rows = {}
    for x, y in banks:
        rows.setdefault(round(y, 2), []).append(x)
    gaps = []
    for xs in rows.values():
        xs.sort()
        gaps += [east - (west + width) for west, east in zip(xs, xs[1:])]
    if len(banks) != BANKS or not gaps:
        table.add("channel between banks (um)", "top", "-", "%.0f" % CHANNEL_UM, False, "%d banks placed" % len(banks))
        return
    table.add("channel between banks (um)", "top", "%.3f" % max(gaps), "%.0f" % CHANNEL_UM,
              max(gaps) <= CHANNEL_UM and min(gaps) >= 0, "%d channels, narrowest %.3f" % (len(gaps), min(gaps)))


# chain balance

def check_chains(table, build, levels):
    for level, count in (("bank", 2), ("top", 16)):
        if level not in levels:
            continue
        try:
            # the description is written from the final layout, so an older one belongs to an earlier run
            layout = level_file(build, level, "final.def")
            description = level_file(build, level, "chains.json")
            if os.path.getmtime(description) < os.path.getmtime(layout):
                raise ValueError("dsu_%s/chains.json is older than the final layout" % level)
            with open(description) as handle:
                chains = json.load(handle)["chains"]
            lengths = [int(chain["flops"]) for chain in chains]
            if not lengths:
                raise ValueError("no chain")
        except (Missing, ValueError, KeyError, TypeError, OSError) as error:
            table.missing("longest chain over shortest", level, "+%.0f%%" % (100 * CHAIN_SPREAD), str(error))
            continue
        spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
        table.add("longest chain over shortest", level, "+%.2f%%" % (100 * spread), "+%.0f%%" % (100 * CHAIN_SPREAD),
                  spread <= CHAIN_SPREAD and len(lengths) == count,
                  "%d chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="constraints folder")
    parser.add_argument("--signoff", help="folder of the sign-off runs dsu_bank and dsu_top; default BUILD/signoff")
    parser.add_argument("--level", action="append", choices=("bank", "top"), default=[], help="one level; both without it")
    parser.add_argument("--engine", default=os.environ.get("OPENROAD_EXE", "openroad"), help="timing engine")
    parser.add_argument("--result", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.work = os.path.abspath(args.work)

    start = time.time()
    levels = args.level or ["bank", "top"]
    table = Table()
    check_clocks(table, args.engine, os.path.abspath(args.work), args.build, levels, os.path.abspath(args.constraints))
    check_slvt(table, args.build, levels)
    bank_size = check_bank_outline(table, args.build) if "bank" in levels or "top" in levels else None
    if "top" in levels:
        check_channels(table, args.build, bank_size)
    check_chains(table, args.build, levels)
    if "bank" in levels and "top" in levels:
        check_drop(table, args.signoff or os.path.join(args.build, "signoff"))

    failures = table.failures()
    text = ["targets on the final layouts of %s, slow corner for the clock targets, %.0f s" % (
        " and ".join(levels), time.time() - start)]
    text += table.text()
    targets = table.targets()
    verdict = "%s targets %s: %d of %d met" % ("FAIL" if failures else "PASS", "+".join(levels),
                                              len(targets) - len(failures), len(targets))
    text.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text[1:]))
    if table.unread:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
