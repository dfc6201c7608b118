#!/usr/bin/env python3
"""Four-state run from unknown state through reset: no control output may stay unknown."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
import cells  # noqa: E402

ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BENCH = os.path.join(HERE, "reset_x_tb.sv")
MEMORY_MODELS = [os.path.join(ROOT, "sim", "macros", name)
                 for name in ("fakeram7_64x256.sv", "fakeregfile_64x64.sv", "fakeregfile_32x46.sv")]


class CheckError(Exception):
    pass


def design_files(args):
    if args.netlist:
        for path in args.netlist:
            if not os.path.isfile(path):
                raise CheckError("netlist %s is missing" % path)
        cells.module_ports(args.netlist[0], "dsu_top")
        return [os.path.abspath(path) for path in args.netlist]
    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("design description %s can't be read: %s" % (args.design, error))
    files = [os.path.join(ROOT, path) for path in files]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError("design file %s is missing" % path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="netlist, the top first; the RTL without it")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "dsu_top.json"), help="RTL file list")
    parser.add_argument("--name", required=True, help="name of the result")
    parser.add_argument("--result", required=True, help="result file")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""), help="run command of the simulator")
    parser.add_argument("--bench", default=BENCH, help=argparse.SUPPRESS)
    args = parser.parse_args()

    start = time.time()
    lines = []
    verdict = "FAIL"
    try:
        if not args.simulator.strip():
            raise CheckError("no simulator command (SIM_RUN is not set)")
        files = design_files(args)
        os.makedirs(args.work, exist_ok=True)
        library = os.path.join(args.work, "cells.v")
        cells.write_cell_models(library)
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join([library] + MEMORY_MODELS + files + [args.bench]) + "\n")

        command = shlex.split(args.simulator) + ["-f", file_list, "--top", "reset_x_tb"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.work)
        log = os.path.join(args.work, "simulation.log")
        with open(log, "w") as handle:
            handle.write(result.stdout)
        lines = [line for line in result.stdout.splitlines()
                 if line.startswith(("UNKNOWN", "TAP", "SAMPLES", "RESET_X"))]
        ended = [line for line in lines if line.startswith("RESET_X")]
        if not ended:
            tail = "\n".join(result.stdout.splitlines()[-5:])
            raise CheckError("the simulation ended without a verdict (exit %d, log %s):\n%s" % (result.returncode, log, tail))
        if ended[-1] == "RESET_X PASS" and result.returncode == 0:
            verdict = "PASS"
        elif result.returncode != 0:
            lines.append("the simulator exited with %d (log %s)" % (result.returncode, log))
        message = "%s reset_x %s: %s" % (verdict, args.name, ended[-1].split(":", 1)[-1].strip()
                                         if verdict == "FAIL" else "no control output unknown after reset")
    except (CheckError, ValueError, OSError, RuntimeError) as error:
        lines = []
        message = "FAIL reset_x %s: cannot run: %s" % (args.name, error)
        verdict = "ERROR"

    text = ["four-state reset run of %s, %.0f s" % (args.name, time.time() - start)] + lines + [message]
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for line in lines:
        if not line.startswith(("SAMPLES", "RESET_X")):
            print(line)
    print(message)
    return {"PASS": 0, "FAIL": 1}.get(verdict, 2)


if __name__ == "__main__":
    sys.exit(main())
