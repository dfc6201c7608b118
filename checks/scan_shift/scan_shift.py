#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and compare it with the chain description."""

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import cells  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
MEMORY_MODELS = [os.path.join(ROOT, "sim", "macros", name)
                 for name in ("fakeram7_64x256.sv", "fakeregfile_64x64.sv", "fakeregfile_32x46.sv")]

# ports held during shift; every other input is tied low
HELD = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "trst_n": "1'b0", "tck": "1'b0"}

# bits shifted beyond the longest chain, so that every flop passes a run of both values
EXTRA_BITS = 96


class CheckError(Exception):
    pass


def load_chains(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
        chains = data["chains"]
        for chain in chains:
            missing = [key for key in ("scan_in", "scan_out", "flops", "inverted", "cells") if key not in chain]
            if missing:
                raise KeyError(", ".join(missing))
            index = re.search(r"\[(\d+)\]", chain["scan_in"])
            chain["index"] = int(index.group(1)) if index else 0
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError("chain description %s can't be read: %s" % (path, error))
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        raise CheckError("chain description %s does not number its chains from 0 to %d" % (path, len(chains) - 1))
    return data["design"], chains


def flop_positions(chain):
    """(position from scan_in, instance, parity at SI) for the flops that the chain names itself."""
    position = 0
    listed = []
    for cell in chain["cells"]:
        if cell["kind"] == "flop":
            listed.append((position, cell["name"], bool(cell["inverted"])))
            position += 1
        elif cell["kind"] == "block":
            position += int(cell["flops"])
    if position != chain["flops"]:
        raise CheckError("chain %s lists %d flops but counts %d" % (chain["scan_in"], position, chain["flops"]))
    return listed


def write_bench(path, top, ports, chains, cycles):
    width = ports.get("scan_in", (None, 0))[1]
    if "scan_in" not in ports or "scan_out" not in ports or "clk" not in ports:
        raise CheckError("%s has no clk, scan_in or scan_out port" % top)
    if width != len(chains):
        raise CheckError("%s has %d scan inputs and the description %d chains" % (top, width, len(chains)))

    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            connections.append(".%s(%s)" % (name, HELD.get(name, "'0")))
        else:
            connections.append(".%s()" % name)

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (width - 1),
        "  wire [%d:0] scan_out;" % (width - 1),
        "  logic [%d:0] stimulus [0:%d];" % (width - 1, cycles - 1),
        "",
        "  %s dut (" % top,
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  initial begin",
        '    $readmemb("%s", stimulus);' % os.path.join(os.path.dirname(path), "stimulus.mem"),
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      scan_in = stimulus[cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        '      $display("OUT %0d %b", cycle, scan_out);',
        "    end",
    ]
    for chain in chains:
        for position, name, parity in flop_positions(chain):
            lines.append('    $display("FLOP %d %d %%b", dut.%s.QN);' % (chain["index"], position, cells.verilog_name(name)))
    lines += [
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measured_length(stream, received, inverted, longest):
    """The number of flops after which the output repeats the input, or None.

    The output is printed after each shift edge, so a chain of n flops shows the bit
    shifted in n - 1 edges before.
    """
    for length in range(1, longest + EXTRA_BITS):
        compared = 0
        for cycle in range(length - 1, len(received)):
            bit = received[cycle]
            if bit not in "01" or int(bit) != stream[cycle - length + 1] ^ inverted:
                break
            compared += 1
        else:
            if compared >= 32:
                return length
    return None


def judge(chains, stream, output, cycles):
    rows = []
    failures = []
    received = {chain["index"]: [] for chain in chains}
    flops = {}
    done = False
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            bits = words[2][::-1]
            for chain in chains:
                received[chain["index"]].append(bits[chain["index"]] if chain["index"] < len(bits) else "x")
        elif len(words) == 4 and words[0] == "FLOP":
            flops[(int(words[1]), int(words[2]))] = words[3]
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done:
        raise CheckError("the simulation stopped before the end of the shift")

    longest = max(chain["flops"] for chain in chains)
    for chain in chains:
        index = chain["index"]
        length = chain["flops"]
        inverted = int(bool(chain["inverted"]))
        bits = received[index]
        if len(bits) != cycles:
            raise CheckError("chain %d: %d of %d cycles printed" % (index, len(bits), cycles))
        wrong = 0
        for cycle in range(length - 1, cycles):
            if bits[cycle] != str(stream[index][cycle - length + 1] ^ inverted):
                wrong += 1
        measured = measured_length(stream[index], bits, inverted, longest)

        # every named flop must hold its bit after the last shift
        flop_wrong = []
        for position, name, parity in flop_positions(chain):
            value = flops.get((index, position))
            expected = str(1 - (stream[index][cycles - 1 - position] ^ int(parity)))
            if value != expected:
                flop_wrong.append("%s holds %s, not %s" % (name, value, expected))

        verdict = "pass" if wrong == 0 and measured == length and not flop_wrong else "FAIL"
        rows.append((index, chain["scan_in"], chain["scan_out"], length, measured, cycles - length + 1 - wrong,
                     cycles - length + 1, len(flop_positions(chain)) - len(flop_wrong), len(flop_positions(chain)),
                     chain.get("lockups", 0), verdict))
        if wrong:
            failures.append("chain %d: %d of %d shifted bits differ" % (index, wrong, cycles - length + 1))
        if measured is None:
            failures.append("chain %d: the output never repeats the input, described with %d flops" % (index, length))
        elif measured != length:
            failures.append("chain %d: shifts through %d flops, described with %d" % (index, measured, length))
        for text in flop_wrong[:5]:
            failures.append("chain %d: %s" % (index, text))
        if len(flop_wrong) > 5:
            failures.append("chain %d: %d more flops hold the wrong bit" % (index, len(flop_wrong) - 5))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="design netlist, the top first")
    parser.add_argument("--chains", required=True, help="chain description of the top netlist")
    parser.add_argument("--name", required=True, help="name of the result")
    parser.add_argument("--result", required=True, help="result file")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""), help="run command of the simulator")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    try:
        if not args.simulator.strip():
            raise CheckError("no simulator command (SIM_RUN is not set)")
        for path in args.netlist:
            if not os.path.isfile(path):
                raise CheckError("netlist %s is missing" % path)
        top, chains = load_chains(args.chains)
        ports = cells.module_ports(args.netlist[0], top)

        os.makedirs(args.work, exist_ok=True)
        library = os.path.join(args.work, "cells.v")
        cells.write_cell_models(library)

        cycles = max(chain["flops"] for chain in chains) + EXTRA_BITS
        generator = random.Random(args.seed)
        stream = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
        with open(os.path.join(args.work, "stimulus.mem"), "w") as handle:
            for cycle in range(cycles):
                word = ["0"] * len(chains)
                for chain in chains:
                    word[len(chains) - 1 - chain["index"]] = str(stream[chain["index"]][cycle])
                handle.write("".join(word) + "\n")
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        write_bench(bench, top, ports, chains, cycles)

        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join([library] + MEMORY_MODELS + [os.path.abspath(path) for path in args.netlist] + [bench]) + "\n")
        command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
        log = os.path.join(args.work, "simulation.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.work)
            handle.write(result.stdout)
        if result.returncode != 0 and "SHIFT DONE" not in result.stdout:
            tail = "\n".join(result.stdout.splitlines()[-5:])
            raise CheckError("the simulation failed (exit %d, log %s):\n%s" % (result.returncode, log, tail))
        rows, failures = judge(chains, stream, result.stdout, cycles)
        if result.returncode != 0:
            failures.append("the simulator exited with %d (log %s)" % (result.returncode, log))
    except (CheckError, ValueError, OSError, RuntimeError) as error:
        message = "FAIL scan_shift %s: cannot run: %s" % (args.name, error)
        os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
        with open(args.result, "w") as handle:
            handle.write(message + "\n")
        print(message)
        return 2

    seconds = time.time() - start
    header = ("chain", "scan_in", "scan_out", "described", "measured", "bits right", "bits out",
              "flops right", "flops named", "lockups", "verdict")
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    text = ["scan shift of %s: %s, %d chains, %d shift cycles, %.0f s" % (args.name, top, len(rows), cycles, seconds)]
    text += ["  ".join(value.rjust(widths[column]) for column, value in enumerate(row)) for row in table]
    text += failures
    verdict = "FAIL" if failures else "PASS"
    line = "%s scan_shift %s: %d chains of %d to %d flops" % (
        verdict, args.name, len(rows), min(row[3] for row in rows), max(row[3] for row in rows))
    text.append(line)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for message in failures[:20]:
        print(message)
    print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
