#!/usr/bin/env python3
"""Flat timing of a level with its hardened instances, in every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SCRIPT = os.path.join(HERE, "flat_timing.tcl")

# the kit's libraries of each corner, as the flow takes them
CORNER_CODES = {"slow": "SS", "fast": "FF"}
GROUPS = ("AO_{vt}_{code}_nldm_211120.lib.gz", "INVBUF_{vt}_{code}_nldm_220122.lib.gz", "OA_{vt}_{code}_nldm_211120.lib.gz",
          "SEQ_{vt}_{code}_nldm_220123.lib", "SIMPLE_{vt}_{code}_nldm_211120.lib.gz")
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46")
BANKS = ["u_bank%d" % index for index in range(8)]


class CheckError(Exception):
    pass


def platform_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def libraries(corner):
    folder = os.path.join(platform_dir(), "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt, code=CORNER_CODES[corner]))
             for group in GROUPS for vt in ("RVT", "LVT", "SLVT")]
    files += [os.path.join(folder, macro + ".lib") for macro in MACROS]
    return files


def lefs():
    folder = os.path.join(platform_dir(), "lef")
    files = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    files += [os.path.join(folder, macro + ".lef") for macro in MACROS]
    return files


def level_inputs(build, level, corner):
    """Final netlist and parasitics of a level at a corner.

    Sign-off's own export and extraction are taken where they exist and are not older
    than the flow's final netlist, since their net names belong together.
    """
    netlist = os.path.join(build, "dsu_" + level, "final.v")
    spef = os.path.join(build, "dsu_" + level, "results", "asap7", "dsu_" + level, "base", "6_final.spef")
    exported = os.path.join(build, "signoff", "dsu_" + level, "layout", "final.v")
    extracted = os.path.join(build, "signoff", "dsu_" + level, "parasitics", CORNER_CODES[corner] + ".spef")
    if os.path.isfile(exported) and os.path.isfile(extracted) and os.path.isfile(netlist) \
            and os.path.getmtime(exported) >= os.path.getmtime(netlist):
        netlist, spef = exported, extracted
    for path, what in ((netlist, "final netlist"), (spef, "parasitics")):
        if not os.path.isfile(path):
            raise CheckError("the %s of dsu_%s is missing (%s): the level has no final layout" % (what, level, path))
    return netlist, spef


def modes(constraints, level, chosen):
    folder = os.path.join(constraints, "dsu_" + level)
    found = sorted(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(folder, "*.sdc")))
    found = [mode for mode in found if mode not in ("flow", "ports", "async")]
    if chosen:
        missing = [mode for mode in chosen if mode not in found]
        if missing:
            raise CheckError("no constraints for mode %s in %s" % (", ".join(missing), folder))
        return chosen
    if not found:
        raise CheckError("no mode constraints in %s" % folder)
    return found


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def read_endpoints(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            try:
                rows.append((words[0], float(words[1]), float(words[2])))
            except (IndexError, ValueError):
                raise CheckError("%s: unreadable endpoint line: %s" % (path, line.strip()))
    return rows


def run_one(engine, work, level, mode, corner, build, constraints, endpoints=""):
    netlists = []
    blocks = []
    if level == "top":
        bank_netlist, bank_spef = level_inputs(build, "bank", corner)
        netlists.append(bank_netlist)
        for instance in BANKS:
            blocks += [instance, bank_spef]
    netlist, spef = level_inputs(build, level, corner)
    netlists.append(netlist)

    name = "%s_%s" % (mode, corner)
    driver = os.path.join(work, name + ".tcl")
    report = os.path.join(work, name + ".paths")
    with open(driver, "w") as handle:
        handle.write("set top dsu_%s\n" % level)
        handle.write("set mode %s\nset corner %s\n" % (mode, corner))
        handle.write("set sdc {%s}\n" % os.path.join(constraints, "dsu_" + level, mode + ".sdc"))
        handle.write("set lefs %s\n" % tcl_list(lefs()))
        handle.write("set libraries %s\n" % tcl_list(libraries(corner)))
        handle.write("set netlists %s\n" % tcl_list(netlists))
        handle.write("set spef {%s}\n" % spef)
        handle.write("set blocks %s\n" % tcl_list(blocks))
        handle.write("set report {%s}\n" % report)
        handle.write("set endpoints {%s}\n" % endpoints)
        handle.write("set endpoint_report {%s}\n" % os.path.join(work, name + ".endpoints"))
        handle.write("source {%s}\n" % SCRIPT)
    log = os.path.join(work, name + ".log")
    command = shlex.split(engine) + ["-exit", "-no_init", "-threads", "1", driver]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        text = handle.read()
    setup = re.search(r"^worst slack max (\S+)", text, re.M)
    hold = re.search(r"^worst slack min (\S+)", text, re.M)
    tns = re.search(r"^tns max (\S+)", text, re.M)
    mean = re.search(r"^mean arrival all (\S+) \d+ own (\S+) \d+", text, re.M)
    if result.returncode != 0 or "FLAT_DONE" not in text or not (setup and hold and tns and mean):
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise CheckError("%s at %s: the timing run failed (exit %d, log %s) %s" % (
            mode, corner, result.returncode, log, " ".join(errors[:2])))
    row = {"mode": mode, "corner": corner, "setup": float(setup.group(1)), "hold": float(hold.group(1)),
           "tns": float(tns.group(1)), "spef": spef, "mean_all": float(mean.group(1)), "mean_own": float(mean.group(2))}
    if endpoints:
        row["endpoints"] = read_endpoints(os.path.join(work, name + ".endpoints"))
        if not row["endpoints"]:
            raise CheckError("%s at %s: no register matches %s" % (mode, corner, endpoints))
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="constraints folder")
    parser.add_argument("--mode", action="append", default=[], help="one mode; every mode without it")
    parser.add_argument("--corner", action="append", default=[], choices=sorted(CORNER_CODES))
    parser.add_argument("--engine", default=os.environ.get("OPENROAD_EXE", "openroad"), help="timing engine")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--result", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--endpoints", default="", help="registers whose data and scan pins' slacks are reported, patterns")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.work = os.path.abspath(args.work)

    start = time.time()
    rows = []
    failures = []
    try:
        corners = args.corner or ["slow", "fast"]
        for corner in corners:
            level_inputs(args.build, args.level, corner)
            if args.level == "top":
                level_inputs(args.build, "bank", corner)
        mode_list = modes(os.path.abspath(args.constraints), args.level, args.mode)
        for path in libraries("slow") + libraries("fast") + lefs():
            if not os.path.isfile(path):
                raise CheckError("kit file %s is missing" % path)
        os.makedirs(args.work, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            runs = [pool.submit(run_one, args.engine, args.work, args.level, mode, corner, args.build,
                                 os.path.abspath(args.constraints), args.endpoints)
                    for mode in mode_list for corner in corners]
            for run in runs:
                try:
                    rows.append(run.result())
                except (CheckError, OSError) as error:
                    failures.append("cannot run: %s" % error)
    except (CheckError, OSError) as error:
        failures.append("cannot run: %s" % error)

    for row in rows:
        if row["setup"] < 0:
            failures.append("%s at %s: setup slack %.1f ps, TNS %.1f ps" % (row["mode"], row["corner"], row["setup"], row["tns"]))
        if row["hold"] < 0:
            failures.append("%s at %s: hold slack %.1f ps" % (row["mode"], row["corner"], row["hold"]))

    label = "dsu_top with eight dsu_bank instances" if args.level == "top" else "dsu_bank"
    text = ["flat timing of %s, %.0f s" % (label, time.time() - start)]
    if rows:
        text.append("%-8s %-6s %12s %12s %14s %16s %16s  %s" % (
            "mode", "corner", "setup (ps)", "hold (ps)", "setup TNS (ps)", "mean clk, all", "mean clk, own", "parasitics"))
        for row in rows:
            text.append("%-8s %-6s %12.1f %12.1f %14.1f %16.1f %16.1f  %s" % (
                row["mode"], row["corner"], row["setup"], row["hold"], row["tns"], row["mean_all"], row["mean_own"],
                os.path.relpath(row["spef"], args.build)))
    for row in rows:
        if "endpoints" in row:
            setup = min(row["endpoints"], key=lambda item: item[1])
            hold = min(row["endpoints"], key=lambda item: item[2])
            text.append("%s at %s: %d data and scan pins of %s, worst setup %.1f ps at %s, worst hold %.1f ps at %s" % (
                row["mode"], row["corner"], len(row["endpoints"]), args.endpoints, setup[1], setup[0], hold[2], hold[0]))
    text += failures
    if rows and not failures:
        verdict = "PASS flat_timing %s: worst setup %.1f ps, worst hold %.1f ps over %d runs" % (
            args.level, min(row["setup"] for row in rows), min(row["hold"] for row in rows), len(rows))
    else:
        verdict = "FAIL flat_timing %s: %s" % (args.level, failures[0] if failures else "nothing was timed")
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
