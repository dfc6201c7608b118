#!/usr/bin/env python3
"""Scan capture of the block against a reference netlist, with the event counters judged by their specification."""

import argparse
import concurrent.futures
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import cells  # noqa: E402
from scan import (HELD, CheckError, block_segments, check_netlists, connections, flop_positions,  # noqa: E402
                  load_chains, scan_ports, simulate)

COUNTERS = "u_control.u_event_counters."
CLEAR_TOGGLE = "u_control.u_axi_regs.clear_toggle"
CLEAR_SEEN = COUNTERS + "clear_seen"

# the register behind each bit of the counters' events input, from bit 0 up
EVENTS = ("event_halfwave", "event_partition", "event_record", "u_miss_arbiter.event_resource_miss",
          "u_miss_arbiter.event_sampler_miss", "u_fill_path.returned", "event_fill_drop", "event_stall")

# tck edges with trst_n low before the first shift, so that the tap sits in Test-Logic-Reset
TAP_RESET_EDGES = 4


def register_name(instance):
    """The register that synthesis named a flop after, without the suffix of its cell type."""
    return re.sub(r"\$_[A-Z0-9_]*_$", "", instance)


class Chains:
    """Chain, position and parity at SI of every flop on a netlist's chains, the hardened blocks' flops included."""

    def __init__(self, chains, block_chains, path):
        self.path = path
        self.chains = sorted(chains, key=lambda chain: chain["index"])
        self.longest = max(chain["flops"] for chain in self.chains)
        self.registers = {}
        for chain in self.chains:
            index = chain["index"]
            listed = flop_positions(chain)
            for position, name, parity in listed:
                self.add(register_name(name), index, position, int(parity))
            for first, block, block_scan_in, flops in block_segments(chain):
                if block_chains is None:
                    raise CheckError("%s passes through %s, so the block's chain description is needed" % (path, block))
                inner = [item for item in block_chains if item["scan_in"] == block_scan_in]
                if len(inner) != 1 or inner[0]["flops"] != flops:
                    raise CheckError("the block description has no chain %s of %d flops for %s" % (block_scan_in, flops, block))

                # the block's own cells are not described at this level, so the parity at its scan input
                # is that of the next flop, or of scan_out, less the inversion through the block
                after = [parity for position, name, parity in listed if position >= first + flops]
                entry = int(after[0] if after else bool(chain["inverted"])) ^ int(bool(inner[0]["inverted"]))
                for position, name, parity in flop_positions(inner[0]):
                    self.add("%s.%s" % (block, register_name(name)), index, first + position, entry ^ int(parity))

    def add(self, register, index, position, parity):
        if register in self.registers:
            raise CheckError("%s names register %s twice" % (self.path, register))
        self.registers[register] = (index, position, parity)

    def register(self, name):
        if name not in self.registers:
            raise CheckError("%s names no flop of register %s" % (self.path, name))
        return self.registers[name]


class Counters:
    def __init__(self, chains):
        found = {"low": {}, "high": {}, "low_full": {}}
        pattern = re.compile(re.escape(COUNTERS) + r"(low|high|low_full)\[(\d+)\]$")
        for register in chains.registers:
            match = pattern.match(register)
            if match:
                found[match.group(1)][int(match.group(2))] = register
        self.count = len(found["low_full"])
        if not self.count or self.count > len(EVENTS):
            raise CheckError("%s names %d low_full registers in %s" % (chains.path, self.count, COUNTERS))
        self.width = len(found["low"]) // self.count
        for kind, size in (("low", self.count * self.width), ("high", self.count * self.width), ("low_full", self.count)):
            if sorted(found[kind]) != list(range(size)):
                raise CheckError("%s names %d %s registers in %s, not %d" % (chains.path, len(found[kind]), kind, COUNTERS, size))
        self.low = found["low"]
        self.high = found["high"]
        self.full = found["low_full"]
        self.registers = set(self.low.values()) | set(self.high.values()) | set(self.full.values())
        self.events = EVENTS[:self.count]
        for name in self.events + (CLEAR_TOGGLE, CLEAR_SEEN):
            chains.register(name)
        self.top = (1 << self.width) - 1

        # counters whose RTL keeps the saturation in a register of its own, on both netlists' chains
        self.flags = {}
        own = re.compile(re.escape(COUNTERS) + r"saturated\[(\d+)\]$")
        for register in chains.registers:
            match = own.match(register)
            if match:
                self.flags[int(match.group(1))] = register
        if self.flags and sorted(self.flags) != list(range(self.count)):
            raise CheckError("%s names saturated registers for counters %s of %d" % (chains.path, sorted(self.flags), self.count))
        self.own_flags = bool(self.flags)
        self.registers |= set(self.flags.values())

    def text(self, high, low):
        digits = (self.width + 3) // 4
        return "0x%0*X_%0*X" % (digits, high, digits, low)

    def step(self, state, event, clear, saturate):
        high, low, full = state
        if clear:
            return 0, 0, 0
        if not event or (saturate and full and high == self.top):
            return state
        return (high + full) & self.top, (low + 1) & self.top, int(low == self.top - 1)

    def saturated(self, state):
        return int(state[0] == self.top and state[1] == self.top)

    def assign(self, stored, counter, high, low):
        for bit in range(self.width):
            stored[self.low[counter * self.width + bit]] = (low >> bit) & 1
            stored[self.high[counter * self.width + bit]] = (high >> bit) & 1

        # as the counters keep them in operation
        stored[self.full[counter]] = int(low == self.top)
        if counter in self.flags:
            stored[self.flags[counter]] = self.saturated((high, low))

    def read(self, bit, counter):
        """(high, low, low_full) of one counter through a function that gives a register's bit, or None if one is unknown."""
        names = ([self.high[counter * self.width + position] for position in range(self.width)],
                 [self.low[counter * self.width + position] for position in range(self.width)],
                 [self.full[counter]])
        values = []
        for registers in names:
            levels = [bit(register) for register in registers]
            if any(level not in (0, 1) for level in levels):
                return None
            values.append(sum(level << position for position, level in enumerate(levels)))
        return tuple(values)


def make_patterns(counters, generator, randoms):
    """(label, counter values or None, events or None, clear or None) of each pattern; None is drawn at random."""
    top = counters.top
    edges = [(top, top), (top, top - 1), (0, top), (top - 1, top)]
    count = counters.count
    high = [1] * count
    in_turn = [edges[index % 4] for index in range(count)]
    from_third = [edges[(index + 2) % 4] for index in range(count)]

    def listing(first):
        texts = [counters.text(*edges[(first + index) % 4]) for index in range(4)]
        return ", ".join(texts[:-1]) + " and " + texts[-1]

    # counter n with bit 2n or 2n + 1 of its high half clear, so that each bit of the flags' all-ones term is tried once
    def short(odd, low):
        return [(top ^ (1 << ((2 * index + odd) % counters.width)), low) for index in range(count)]

    patterns = [
        ("every counter at %s, events high" % counters.text(*edges[0]), [edges[0]] * count, high, False),
        ("every counter at %s, events high, clear" % counters.text(*edges[0]), [edges[0]] * count, high, True),
        ("every counter at %s, events high" % counters.text(*edges[1]), [edges[1]] * count, high, False),
        ("every counter at %s, events high" % counters.text(*edges[2]), [edges[2]] * count, high, False),
        ("every counter at %s, events high" % counters.text(*edges[3]), [edges[3]] * count, high, False),
        ("every counter at %s, events low" % counters.text(*edges[0]), [edges[0]] * count, [0] * count, False),
        ("counters in turn at %s, events high, clear" % listing(0), in_turn, high, True),
        ("counters in turn at %s, events of the even counters high" % listing(2), from_third,
         [1 - index % 2 for index in range(count)], False),
        ("counters in turn at %s less an even bit of the high half, events low" % counters.text(top, top), short(0, top),
         [0] * count, False),
        ("counters in turn at %s less an odd bit of the high half, events high" % counters.text(top, top - 1),
         short(1, top - 1), high, False),
    ]
    for number in range(randoms):
        values = []
        for counter in range(count):
            if generator.random() < 0.25:
                values.append(generator.choice(edges))
            else:
                values.append((generator.randint(0, top), generator.randint(0, top)))
        patterns.append(("random state %d" % (number + 1), values, None, None))
    return patterns


def identification_patterns(counters):
    """One state per counter, that counter one event short of 0xFFFF_FFFF and the others two, every event high."""
    top = counters.top
    patterns = []
    for counter in range(counters.count):
        values = [(top, top - 2)] * counters.count
        values[counter] = (top, top - 1)
        patterns.append(("counter %d at %s" % (counter, counters.text(top, top - 1)), values, [1] * counters.count, False))
    return patterns


def load_state(registers, counters, pattern, generator, extra):
    """The stored value of every register: the pattern's counters, events and clear, and random bits elsewhere.

    Only the reference's registers draw bits, so that every netlist sees the same states. The netlist's own
    flops start low and the flags among them then follow their counters.
    """
    values, events, clear = pattern[1:]
    stored = {register: generator.randint(0, 1) for register in registers}
    for register in extra:
        stored[register] = 0
    for counter, (high, low) in enumerate(values):
        counters.assign(stored, counter, high, low)
    if events is not None:
        for name, level in zip(counters.events, events):
            stored[name] = level
    if clear is not None:
        stored[CLEAR_SEEN] = stored[CLEAR_TOGGLE] ^ int(clear)
    return stored


def shifted(chains, stored):
    """The bits shifted into each chain; the bit of load cycle n ends in the flop n positions before the last."""
    streams = {chain["index"]: [0] * chains.longest for chain in chains.chains}
    for register, (index, position, parity) in chains.registers.items():
        streams[index][chains.longest - 1 - position] = stored[register] ^ parity
    return streams


def write_stimulus(path, chains, loads):
    """One line per clock, scan_en first: each load, a capture with scan_en low, and the last unload."""
    width = len(chains.chains)
    lines = []
    for streams in loads:
        for cycle in range(chains.longest):
            word = "".join(str(streams[index][cycle]) for index in reversed(range(width)))
            lines.append("1" + word)
        lines.append("0" * (width + 1))
    lines += ["1" + "0" * width] * chains.longest
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def write_bench(path, top, ports, chains, cycles, stimulus):
    width = scan_ports(ports, top, chains.chains)
    if "scan_en" not in ports:
        raise CheckError("%s has no scan_en port" % top)
    driven = ("clk", "tck", "scan_en", "scan_in", "scan_out")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_capture_tb;",
        "  logic clk = 1'b0;",
        "  logic tck = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic [%d:0] scan_in = '0;" % (width - 1),
        "  wire [%d:0] scan_out;" % (width - 1),
        "  logic [%d:0] stimulus [0:%d];" % (width, cycles - 1),
        "",
        "  %s dut (" % top,
        "    " + ",\n    ".join(connections(ports, driven, HELD)),
        "  );",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  initial begin",
        '    $readmemb("%s", stimulus);' % stimulus,
        "    repeat (%d) begin" % TAP_RESET_EDGES,
        "      #2 tck = 1'b1;",
        "      #2 tck = 1'b0;",
        "    end",
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      {scan_en, scan_in} = stimulus[cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        '      $display("OUT %0d %b", cycle, scan_out);',
        "    end",
        '    $display("CAPTURE DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def scan_outputs(output, width, cycles, name):
    received = {}
    done = False
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            received[int(words[1])] = words[2][::-1]
        elif line.strip() == "CAPTURE DONE":
            done = True
    if not done:
        raise CheckError("the simulation of the %s stopped before the end of the last unload" % name)
    if sorted(received) != list(range(cycles)) or any(len(bits) != width for bits in received.values()):
        raise CheckError("the simulation of the %s printed %d of %d cycles" % (name, len(received), cycles))
    return received


def captured(chains, received, number):
    """The value that every flop captured in a pattern, from the bit that the unload brings to scan_out, or that bit if unknown."""
    capture = number * (chains.longest + 1) - 1
    values = {}
    for register, (index, position, parity) in chains.registers.items():
        chain = chains.chains[index]
        bit = received[capture + chain["flops"] - 1 - position][index]
        values[register] = int(bit) ^ parity ^ int(bool(chain["inverted"])) if bit in "01" else bit
    return values


def run_patterns(simulator, side, chains, top, ports, netlists, loads, work):
    """Every load, capture and unload on one netlist: the captured values of each pattern, the clocks and a failure if any."""
    folder = os.path.join(work, side.replace(" ", "_"))
    os.makedirs(folder, exist_ok=True)
    stimulus = os.path.abspath(os.path.join(folder, "stimulus.mem"))
    cycles = write_stimulus(stimulus, chains, [shifted(chains, stored) for stored in loads])
    bench = os.path.join(folder, "scan_capture_tb.sv")
    write_bench(bench, top, ports, chains, cycles, stimulus)
    output, returncode, log = simulate(simulator, netlists + [bench], "scan_capture_tb", folder, "CAPTURE DONE")
    received = scan_outputs(output, len(chains.chains), cycles, side)
    failure = "the simulation of the %s exited with %d (log %s)" % (side, returncode, log) if returncode else None
    return [captured(chains, received, number) for number in range(1, len(loads) + 1)], cycles, failure


def identify_flags(counters, extra, values):
    """The counter of each flop that only the netlist's chains hold, whose flag captures 1 in that counter's pattern alone."""
    failures = []
    for register in extra:
        seen = [pattern[register] for pattern in values]
        ones = [counter for counter, bit in enumerate(seen) if bit == 1]
        if len(ones) != 1 or any(bit not in (0, 1) for bit in seen):
            failures.append("%s is on the netlist's chains only and follows no counter's saturation (it captures %s in the flag patterns)"
                            % (register, "".join(str(bit) for bit in seen)))
        elif ones[0] in counters.flags:
            failures.append("%s and %s both follow the saturation of counter %d" % (counters.flags[ones[0]], register, ones[0]))
        else:
            counters.flags[ones[0]] = register
    return failures


def judge(netlist, reference, counters, number, label, stored, seen, seen_reference, reference_saturates):
    failures = []
    compared = 0
    unknown = []
    differ = []
    flags = set(counters.flags.values())
    for register in sorted(netlist.registers, key=netlist.registers.get):
        value = seen[register]
        if register in reference.registers:
            other = seen_reference[register]
            if value not in (0, 1) or other not in (0, 1):
                unknown.append("%s (netlist %s, reference %s)" % (register, value, other))
            elif register not in counters.registers:
                compared += 1
                if value != other:
                    differ.append("%s captures %d, the reference %d" % (register, value, other))
        elif register in flags and value not in (0, 1):
            unknown.append("%s (netlist %s)" % (register, value))
    failures += ["unknown: " + text for text in unknown]
    failures += ["differs from the reference: " + text for text in differ]

    clear_requested = stored[CLEAR_TOGGLE] ^ stored[CLEAR_SEEN]
    wraps = 0
    specified = 0
    flagged = 0
    for counter in range(counters.count):
        state = counters.read(stored.get, counter)
        event = stored[counters.events[counter]]
        expected = counters.step(state, event, clear_requested, True)
        expected_reference = counters.step(state, event, clear_requested, reference_saturates)
        wraps += expected != expected_reference
        context = "counter %d (%s): loaded %s, event %d, clear %d" % (
            counter, counters.events[counter], counters.text(state[0], state[1]), event, clear_requested)
        value = counters.read(seen.get, counter)
        value_reference = counters.read(seen_reference.get, counter)
        specified += value == expected
        for side, side_value, wanted in (("the netlist", value, expected), ("the reference", value_reference, expected_reference)):
            if side_value is not None and side_value != wanted:
                failures.append("%s: %s captures %s low_full %d, the specification gives %s low_full %d" % (
                    context, side, counters.text(side_value[0], side_value[1]), side_value[2],
                    counters.text(wanted[0], wanted[1]), wanted[2]))
        if counter in counters.flags:
            flag = counters.flags[counter]
            wanted = counters.saturated(expected)
            if seen[flag] == wanted:
                flagged += 1
            elif seen[flag] in (0, 1):
                failures.append("%s: the flag %s captures %d, the specification's next count gives %d" % (
                    context, flag, seen[flag], wanted))

    verdict = "FAIL" if failures else "PASS"
    judged = "%d of %d counters" % (specified, counters.count)
    if counters.flags:
        judged += " and %d of %d flags" % (flagged, len(counters.flags))
    line = "%s pattern %d, %s: %d of %d flops as the reference, %s as specified, %d where the reference %s" % (
        verdict, number, label, compared - len(differ), compared, judged, wraps, "differs" if reference_saturates else "wraps")
    return line, failures, wraps, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--reference", required=True, help="netlist of the block that the capture is compared with")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, read with both")
    parser.add_argument("--chains", required=True, help="chain description of the netlist")
    parser.add_argument("--reference-chains", required=True, help="chain description of the reference")
    parser.add_argument("--block-chains", help="chain description of the hardened block, needed where the chains pass through it")
    parser.add_argument("--reference-counters", choices=("wrap", "saturate"), default="wrap",
                        help="how the reference's counters pass 0xFFFF_FFFF (release 1.1 wraps)")
    parser.add_argument("--name", required=True, help="name of the result")
    parser.add_argument("--result", required=True, help="result file")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""), help="run command of the simulator")
    parser.add_argument("--random", type=int, default=4, help="patterns with a random state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="simulations side by side")
    args = parser.parse_args()

    start = time.time()
    failures = []
    try:
        if not args.simulator.strip():
            raise CheckError("no simulator command (SIM_RUN is not set)")
        if not args.reference.strip():
            raise CheckError("no reference netlist given (CAPTURE_REFERENCE is not set)")
        if not args.reference_chains.strip():
            raise CheckError("no chain description of the reference given (CAPTURE_REFERENCE_CHAINS is not set)")
        check_netlists([args.netlist, args.reference] + args.block)
        top, described = load_chains(args.chains)
        reference_top, reference_described = load_chains(args.reference_chains)
        if reference_top != top:
            raise CheckError("the reference's chains describe %s and the netlist's %s" % (reference_top, top))
        block_chains = load_chains(args.block_chains)[1] if args.block_chains else None
        netlist = Chains(described, block_chains, args.chains)
        reference = Chains(reference_described, block_chains, args.reference_chains)
        counters = Counters(netlist)
        if Counters(reference).registers != counters.registers:
            raise CheckError("the two chain descriptions name other counter registers")
        ports = cells.module_ports(args.netlist, top)
        if cells.module_ports(args.reference, top) != ports:
            raise CheckError("the reference's %s has other ports than the netlist's" % top)
        extra = [register for register in netlist.registers if register not in reference.registers]
        missing = [register for register in reference.registers if register not in netlist.registers]
        os.makedirs(args.work, exist_ok=True)

        # flags first, since every later state loads each flag with its count
        flag_cycles = 0
        if extra:
            generator = random.Random(args.seed)
            loads = [load_state(reference.registers, counters, pattern, generator, extra)
                     for pattern in identification_patterns(counters)]
            values, flag_cycles, failure = run_patterns(args.simulator, "flag patterns", netlist, top, ports,
                                                        [args.netlist] + args.block, loads, args.work)
            failures += [failure] if failure else []
            failures += identify_flags(counters, extra, values)
        failures += ["%s is on the reference's chains only" % register for register in missing]

        generator = random.Random(args.seed)
        patterns = make_patterns(counters, generator, args.random)
        loads = [load_state(reference.registers, counters, pattern, generator, extra) for pattern in patterns]
        sides = {"netlist": (netlist, args.netlist), "reference": (reference, args.reference)}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {side: pool.submit(run_patterns, args.simulator, side, chains, top, ports, [path] + args.block, loads, args.work)
                       for side, (chains, path) in sides.items()}
            results = {side: future.result() for side, future in futures.items()}
    except (CheckError, ValueError, OSError, RuntimeError) as error:
        message = "FAIL scan_capture %s: cannot run: %s" % (args.name, error)
        os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
        with open(args.result, "w") as handle:
            handle.write(message + "\n")
        print(message)
        return 2

    found = ["saturation flags of %s: %s" % ("both netlists' counters" if counters.own_flags else "the netlist only", ", ".join(
        "counter %d %s" % (counter, register) for counter, register in sorted(counters.flags.items())) or "none")]
    print(found[0])
    lines = []
    failed = 0
    wraps = 0
    compared = 0
    failures += [failure for values, cycles, failure in results.values() if failure]
    for number, (pattern, stored) in enumerate(zip(patterns, loads), 1):
        line, missed, wrapped, flops = judge(netlist, reference, counters, number, pattern[0], stored,
                                             results["netlist"][0][number - 1], results["reference"][0][number - 1],
                                             args.reference_counters == "saturate")
        wraps += wrapped
        compared = max(compared, flops)
        lines.append(line)
        print(line)
        if missed:
            failed += 1
            shown = missed[:10]
            if len(missed) > 10:
                shown.append("%d more" % (len(missed) - 10))
            for text in shown:
                print("  " + text)
            failures += ["pattern %d: %s" % (number, text) for text in shown]

    seconds = time.time() - start
    verdict = "FAIL" if failures else "PASS"
    reference_word = "differs" if args.reference_counters == "saturate" else "wraps"
    if failed:
        summary = "%s scan_capture %s: %d of %d patterns miss" % (verdict, args.name, failed, len(patterns))
    elif failures:
        summary = "%s scan_capture %s: every pattern passes, %d misses besides" % (verdict, args.name, len(failures))
    else:
        summary = "%s scan_capture %s: %d patterns, %d flops as the reference, %d saturation flags, %d counter steps where the reference %s" % (
            verdict, args.name, len(patterns), compared, len(counters.flags), wraps, reference_word)
    text = ["scan capture of %s: %s (%d flops) against %s (%d flops), %d chains, %d patterns, %d clocks, %.0f s" % (
        args.name, os.path.abspath(args.netlist), len(netlist.registers), os.path.abspath(args.reference),
        len(reference.registers), len(netlist.chains), len(patterns),
        flag_cycles + results["netlist"][1] + results["reference"][1], seconds)]
    text += found + lines + failures + [summary]
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for message in failures:
        if not message.startswith("pattern"):
            print(message)
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
