#!/usr/bin/env python3
"""Constraints of a signed-off level for the hand-off, one file a mode and corner that a timer reads alone."""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
GROUPS = ("AO_{vt}_{code}_nldm_211120.lib.gz", "INVBUF_{vt}_{code}_nldm_220122.lib.gz", "OA_{vt}_{code}_nldm_211120.lib.gz",
          "SEQ_{vt}_{code}_nldm_220123.lib", "SIMPLE_{vt}_{code}_nldm_211120.lib.gz")
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46")
ENGINE_LINES = re.compile(r"^# (generated-by|libraries):")
TROUBLE = re.compile(r"warning|error", re.I)

# Sign-off wrote its files with the command units in ns, and read_sdc scales by the command units
# while set_units only compares, so the file is read in ns and written back in ps.
CONVERT = r'''
fconfigure stdout -buffering line
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $top

set_cmd_units -time ns -capacitance fF -resistance kohm
puts "read_sdc begin"
if {[catch {read_sdc $effective} message]} {
  puts "read_sdc error: $message"
  exit 1
}
puts "read_sdc end"

set_cmd_units -time ps -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $written
puts "handoff_sdc done"
'''


class HandoffError(Exception):
    pass


def libraries(platform, code, patterns):
    folder = os.path.join(platform, "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt, code=code))
             for group in GROUPS for vt in ("RVT", "LVT", "SLVT")]
    files += [os.path.join(folder, macro + ".lib") for macro in MACROS]
    files += [pattern.format(corner=CORNERS[code]) for pattern in patterns]
    return files


def last_module(netlist):
    with open(netlist) as handle:
        names = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", handle.read(), re.M)
    if not names:
        raise HandoffError("%s declares no module" % netlist)
    return names[-1]


def sessions(run):
    """Every mode and corner that sign-off timed, with the file it wrote."""
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        raise HandoffError("%s has no timing folder: sign-off has not timed this layout" % run)
    layout = os.path.join(run, "layout", "final.v")
    if not os.path.isfile(layout):
        raise HandoffError("%s is missing: sign-off has not exported this layout" % layout)
    found = []
    for mode in sorted(os.listdir(timing)):
        folder = os.path.join(timing, mode)
        if not os.path.isdir(folder):
            continue
        corners = [code for code in CORNERS if os.path.isdir(os.path.join(folder, code))]
        written = [code for code in corners if os.path.isfile(os.path.join(folder, code, "effective.sdc"))]
        if not written:
            raise HandoffError("mode %s has no effective.sdc in %s: its timing did not finish" % (mode, folder))
        for code in corners:
            effective = os.path.join(folder, code, "effective.sdc")
            if code not in written:
                raise HandoffError("%s is missing: the %s session of mode %s did not finish" % (effective, code, mode))
            if os.path.getmtime(effective) < os.path.getmtime(layout):
                raise HandoffError("%s is older than %s: the layout was exported again after it was timed" % (effective, layout))
            found.append((mode, code, effective))
    if not found:
        raise HandoffError("%s holds no mode" % timing)
    return found


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def convert(engine, work, top, netlist, libs, mode, code, effective):
    name = "%s_%s" % (mode, CORNERS[code])
    driver = os.path.join(work, name + ".tcl")
    written = os.path.join(work, name + ".written.sdc")
    if os.path.exists(written):
        os.remove(written)
    with open(driver, "w") as handle:
        handle.write("set libraries %s\n" % tcl_list(libs))
        handle.write("set netlist {%s}\nset top %s\n" % (netlist, top))
        handle.write("set effective {%s}\nset written {%s}\n" % (effective, written))
        handle.write(CONVERT)
    log = os.path.join(work, name + ".log")
    command = shlex.split(engine) + ["-exit", "-no_init", "-threads", "1", driver]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        lines = handle.read().splitlines()

    # warnings while the link is made (no LEF, undeclared wires) belong to the netlist, not to the constraints
    begin = lines.index("read_sdc begin") if "read_sdc begin" in lines else len(lines)
    trouble = [line for line in lines[begin:] if TROUBLE.search(line)]
    if trouble:
        raise HandoffError("%s at %s: the timer reported %d warnings or errors on %s (log %s), first: %s" % (
            mode, code, len(trouble), effective, log, trouble[0]))
    if result.returncode != 0 or "handoff_sdc done" not in lines or not os.path.isfile(written):
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        raise HandoffError("%s at %s: the timer failed (exit %d, log %s) %s" % (
            mode, code, result.returncode, log, " ".join(errors[:2])))

    with open(written) as handle:
        body = [line for line in handle.read().splitlines() if not ENGINE_LINES.match(line)]
    if not any(line.startswith("create_clock") for line in body):
        raise HandoffError("%s at %s: the timer wrote no clock (%s)" % (mode, code, written))
    return name, body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder, build/signoff/NAME")
    parser.add_argument("--netlist", required=True, help="the level's netlist, sign-off's layout/final.v")
    parser.add_argument("--top", help="the level's module; the netlist's last module without it")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty of a hardened block, {corner} standing for slow, typical or fast")
    parser.add_argument("--out", required=True, help="folder for MODE_CORNER.sdc")
    parser.add_argument("--engine", default=os.environ.get("OPENROAD_EXE", "openroad"), help="timing engine")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--work", help="scratch folder")
    args = parser.parse_args()
    run = os.path.abspath(args.run.rstrip("/"))
    level = os.path.basename(run)
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "work", "handoff_sdc", level))

    try:
        if not os.path.isfile(args.netlist):
            raise HandoffError("the netlist %s is missing" % args.netlist)
        netlist = os.path.abspath(args.netlist)
        top = args.top or last_module(netlist)
        found = sessions(run)
        for code in sorted({code for _, code, _ in found}):
            for path in libraries(args.platform, code, args.liberty):
                if not os.path.isfile(path):
                    raise HandoffError("Liberty %s is missing" % path)
        os.makedirs(work, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            runs = [pool.submit(convert, args.engine, work, top, netlist,
                                [os.path.abspath(path) for path in libraries(args.platform, code, args.liberty)],
                                mode, code, effective)
                    for mode, code, effective in found]
            converted = [job.result() for job in runs]
    except (HandoffError, OSError) as error:
        print("handoff_sdc: %s" % error, file=sys.stderr)
        return 2

    # every file is written in the scratch folder first, so a failed level leaves none of its files behind
    os.makedirs(args.out, exist_ok=True)
    for (mode, code, effective), (name, body) in zip(found, converted):
        source = os.path.relpath(os.path.dirname(effective), os.path.dirname(os.path.dirname(run)))
        staged = os.path.join(work, name + ".sdc")
        with open(staged, "w") as handle:
            handle.write("# %s, mode %s, corner %s: the constraints that sign-off's timing session of this layout held "
                         "(%s), times in ps, capacitance in fF\n" % (level, mode, CORNERS[code], source))
            handle.write("set_units -time ps -capacitance fF\n")
            handle.write("\n".join(body) + "\n")
    for name, _ in converted:
        shutil.copyfile(os.path.join(work, name + ".sdc"), os.path.join(args.out, name + ".sdc"))
    print("handoff_sdc %s: %d files in %s (%s)" % (level, len(converted), args.out, ", ".join(name for name, _ in converted)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
