#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and compare it with the chain description."""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import cells  # noqa: E402
from scan import HELD, CheckError, check_netlists, connections, flop_positions, load_chains, scan_ports, simulate  # noqa: E402

# bits shifted beyond the longest chain, so that every flop passes a run of both values
EXTRA_BITS = 96


def write_bench(path, top, ports, chains, cycles):
    width = scan_ports(ports, top, chains)

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (width - 1),
        "  wire [%d:0] scan_out;" % (width - 1),
        "  logic [%d:0] stimulus [0:%d];" % (width - 1, cycles - 1),
        "",
        "  %s dut (" % top,
        "    " + ",\n    ".join(connections(ports, ("clk", "scan_in", "scan_out"), HELD)),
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
        check_netlists(args.netlist)
        top, chains = load_chains(args.chains)
        ports = cells.module_ports(args.netlist[0], top)

        os.makedirs(args.work, exist_ok=True)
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

        output, returncode, log = simulate(args.simulator, args.netlist + [bench], "scan_shift_tb", args.work, "SHIFT DONE")
        rows, failures = judge(chains, stream, output, cycles)
        if returncode != 0:
            failures.append("the simulator exited with %d (log %s)" % (returncode, log))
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
