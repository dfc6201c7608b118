#!/usr/bin/env python3
"""Write the tester's scan and memory BIST descriptions of the block, and their appendix, from the final layouts."""

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "checks", "scan_shift"))
from write_chains import Def, pass_cell  # noqa: E402
from scan_shift import HELD as SHIFT_HELD  # noqa: E402

MARCH_C_MINUS = ["any(w0)", "up(r0,w1)", "up(r1,w0)", "down(r0,w1)", "down(r1,w0)", "any(r0)"]
TEST_CONTROLS = ("test_mode", "scan_en")
TAP_PERIOD_NS = 40.0
CLOCK_GATE_PREFIX = "ICG"
DOC_COMMAND = "make test-descriptions"


class InputError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("%s %s can't be read: %s" % (what, path, error))


def load_def(path):
    try:
        return Def(path)
    except (OSError, ValueError) as error:
        raise InputError("layout %s can't be read: %s" % (path, error))


def not_older(path, layouts):
    for layout in layouts:
        if os.path.getmtime(path) < os.path.getmtime(layout):
            raise InputError("%s is older than its layout %s" % (path, layout))


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# connectivity
class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        self.pins_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                self.pins_of.setdefault(inst, {})[pin] = net

    def master(self, inst):
        component = self.design.components.get(inst)
        return component["master"] if component else None

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") != "OUTPUT":
                    return inst, pin
                continue
            master = self.master(inst) or ""
            if pin in ("Y", "GCLK", "Q", "QN", "Z") and not master.startswith("dsu_"):
                return inst, pin
        return None

    def root(self, net):
        """The port or clock gate that drives a net through buffers and inverters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = self.driver(net)
            if found is None:
                return "undriven net %s" % net
            inst, pin = found
            if inst == "PIN":
                return "port %s" % pin
            master = self.master(inst)
            if master.startswith(CLOCK_GATE_PREFIX):
                return "clock gate %s" % inst
            if pass_cell(master) is None and not master.startswith("CKINV"):
                return "%s/%s" % (inst, pin)
            net = self.pins_of.get(inst, {}).get("A")
        return "loop at %s" % net

    def clock_of(self, inst, pin="CLK"):
        net = self.net_of.get((inst, pin))
        if net is None:
            raise InputError("%s has no net on %s in the layout" % (inst, pin))
        return net


def clock_gates(netlist, level):
    gates = []
    for name, component in sorted(netlist.design.components.items()):
        if component["master"].startswith(CLOCK_GATE_PREFIX):
            test_enable = netlist.net_of.get((name, "SE"))
            gates.append({
                "level": level,
                "instance": name,
                "clock": netlist.root(netlist.net_of.get((name, "CLK"))),
                "test_enable": netlist.root(test_enable) if test_enable else "unconnected",
            })
    return gates


# scan chains
def flop_cell(netlist, name, position, length, inverted, path):
    master = netlist.master(name)
    if master is None or not master.startswith("SDF"):
        raise InputError("%s is not a scan flop in the layout (%s)" % (path, master))
    return {"position": position, "unload_shift": length - 1 - position, "kind": "flop", "name": path,
            "master": master, "inverted": bool(inverted)}


def latch_side(netlist, name, prefix=""):
    net = netlist.clock_of(name)
    return {"cell": prefix + name, "clock_net": prefix + net, "clock_root": netlist.root(net)}


def describe_lockup(netlist, cells, index, prefix, entry):
    name = cells[index]["name"]
    master = netlist.master(name)
    if master is None or not master.startswith("DLL"):
        raise InputError("lockup %s is not a low-transparent latch in the layout (%s)" % (name, master))
    before = [cell for cell in cells[:index] if cell["kind"] == "flop"]
    if not before:
        raise InputError("lockup %s has no flop ahead of it" % name)
    launch = latch_side(netlist, before[-1]["name"], prefix)
    latch = latch_side(netlist, name, prefix)
    if index + 1 < len(cells) and cells[index + 1]["kind"] == "flop":
        capture = latch_side(netlist, cells[index + 1]["name"], prefix)
    elif index + 1 < len(cells) and cells[index + 1]["kind"] == "block":
        capture = entry(cells[index + 1])
    else:
        raise InputError("lockup %s is not followed by a flop or a block" % name)
    return {
        "name": prefix + name,
        "master": master,
        "launch": dict(launch, edge="rising"),
        "latch": dict(latch, transparent="clock low"),
        "capture": dict(capture, edge="next rising"),
    }


def describe_chains(top_chains, bank_chains, top, bank):
    if top_chains.get("design") != "dsu_top" or bank_chains.get("design") != "dsu_bank":
        raise InputError("the chain descriptions name %s and %s, not dsu_top and dsu_bank" % (
            top_chains.get("design"), bank_chains.get("design")))
    inner = {chain["scan_in"]: chain for chain in bank_chains["chains"]}
    width = sum(1 for name in top.design.pins if re.match(r"scan_in\[\d+\]$", name))
    chains = top_chains["chains"]
    if sorted(port_index(chain["scan_in"]) for chain in chains) != list(range(width)) or width == 0:
        raise InputError("the top has %d scan inputs and its description numbers chains %s" % (
            width, sorted(port_index(chain["scan_in"]) for chain in chains)))

    def bank_entry(cell):
        bank_chain = inner.get(cell["chain"])
        if bank_chain is None:
            raise InputError("%s is entered at %s, which the bank does not describe" % (cell["name"], cell["chain"]))
        first = next(item for item in bank_chain["cells"] if item["kind"] == "flop")
        side = latch_side(bank, first["name"], cell["name"] + "/")
        side["bank_pin"] = "%s/clk" % cell["name"]
        side["bank_pin_net"] = top.clock_of(cell["name"], "clk")
        return side

    described = []
    lockups = []
    for chain in sorted(chains, key=lambda item: port_index(item["scan_in"])):
        index = port_index(chain["scan_in"])
        if port_index(chain["scan_out"]) != index:
            raise InputError("chain %s ends at %s" % (chain["scan_in"], chain["scan_out"]))
        length = chain["flops"]
        cells = []
        segments = []
        position = 0
        for number, cell in enumerate(chain["cells"]):
            if cell["kind"] == "flop":
                cells.append(flop_cell(top, cell["name"], position, length, cell["inverted"], cell["name"]))
                position += 1
            elif cell["kind"] == "lockup":
                lockup = describe_lockup(top, chain["cells"], number, "", bank_entry)
                lockup.update(chain=index, after_flops=position)
                lockups.append(lockup)
                cells.append({"position": None, "kind": "lockup", "name": cell["name"]})
            elif cell["kind"] == "block":
                bank_chain = inner.get(cell["chain"])
                if bank_chain is None:
                    raise InputError("chain %d enters %s at %s, which the bank does not describe" % (
                        index, cell["name"], cell["chain"]))
                if bank_chain["flops"] != cell["flops"]:
                    raise InputError("chain %d counts %d flops in %s %s, the bank describes %d" % (
                        index, cell["flops"], cell["name"], cell["chain"], bank_chain["flops"]))
                entry_parity = bool(chain["inverted"]) ^ bool(bank_chain["inverted"])
                segments.append({"block": cell["name"], "chain": cell["chain"], "first": position,
                                 "flops": bank_chain["flops"]})
                prefix = cell["name"] + "/"
                for inner_number, item in enumerate(bank_chain["cells"]):
                    if item["kind"] == "flop":
                        cells.append(flop_cell(bank, item["name"], position, length,
                                               entry_parity ^ bool(item["inverted"]), prefix + item["name"]))
                        position += 1
                    elif item["kind"] == "lockup":
                        lockup = describe_lockup(bank, bank_chain["cells"], inner_number, prefix, None)
                        lockup.update(chain=index, after_flops=position)
                        lockups.append(lockup)
                        cells.append({"position": None, "kind": "lockup", "name": prefix + item["name"]})
                    else:
                        raise InputError("the bank chain %s holds a %s" % (cell["chain"], item["kind"]))
            else:
                raise InputError("chain %d holds a cell of kind %s" % (index, cell["kind"]))
        if position != length:
            raise InputError("chain %d lists %d flops and counts %d" % (index, position, length))
        top_flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        described.append({
            "chain": index,
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": length,
            "top_flops": top_flops,
            "banks": segments,
            "lockups": sum(1 for cell in cells if cell["kind"] == "lockup"),
            "inverted": bool(chain["inverted"]),
            "cells": cells,
        })
    return described, lockups


# test settings
def mode_settings(constraints, mode):
    path = os.path.join(constraints, mode + ".sdc")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("constraints %s can't be read: %s" % (path, error))
    period = re.search(r"^\s*set\s+core_period\s+(\d+(?:\.\d+)?)", text, re.M)
    if not period:
        raise InputError("%s sets no core_period" % path)
    settings = {"mode": mode, "clk_period_ps": float(period.group(1))}
    for port in TEST_CONTROLS:
        case = re.search(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+%s\]" % port, text, re.M)
        if not case:
            raise InputError("%s holds no case analysis on %s" % (path, port))
        settings[port] = int(case.group(1))
    return settings


# memory bist
def describe_bist(bist, top, bank, constraints):
    if bist.get("algorithm") != "March C-" or bist.get("elements") != MARCH_C_MINUS:
        raise InputError("the BIST description gives %s %s, not March C-" % (bist.get("algorithm"), bist.get("elements")))
    memories = bist.get("memories", [])
    bits = sorted(entry["result_bit"] for entry in memories)
    if not memories or bits != list(range(len(memories))):
        raise InputError("the BIST description numbers its result bits %s" % bits)
    rows = []
    per_bank = {}
    for entry in memories:
        match = re.fullmatch(r"(u_bank(\d+))/(.+)", entry["instance"])
        if not match:
            raise InputError("memory %s is not inside a bank" % entry["instance"])
        bank_name, bank_index, inside = match.group(1), int(match.group(2)), match.group(3)
        if top.master(bank_name) != "dsu_bank":
            raise InputError("the top layout has no bank %s" % bank_name)
        if bank.master(inside) != entry["master"]:
            raise InputError("the bank layout has %s as %s, the description %s" % (
                inside, bank.master(inside), entry["master"]))
        per_bank.setdefault(bank_index, []).append(inside)
        place = len(per_bank[bank_index]) - 1
        rows.append((bank_index, place, entry))
    layouts = [tuple(names) for names in per_bank.values()]
    if len(set(layouts)) != 1:
        raise InputError("the banks do not hold the same memories in the same order")
    count = len(layouts[0])

    described = []
    for bank_index, place, entry in rows:
        if entry["result_bit"] != count * bank_index + place:
            raise InputError("%s has result bit %d, not %d" % (
                entry["instance"], entry["result_bit"], count * bank_index + place))
        bit = entry["result_bit"]
        register = ("BIST_FAIL_LO", bit) if bit < 32 else ("BIST_FAIL_HI", bit - 32)
        described.append({
            "result_bit": bit,
            "tap_bit": bit + 1,
            "axi_register": register[0],
            "axi_bit": register[1],
            "bank": bank_index,
            "position": place,
            "instance": entry["instance"],
            "master": entry["master"],
            "use": entry["use"],
            "words": entry["words"],
            "bits": entry["bits"],
            "bank_location_um": entry["bank_location_um"],
            "bank_orient": entry["bank_orient"],
            "location_in_bank_um": entry["location_in_bank_um"],
            "orient_in_bank": entry["orient_in_bank"],
        })

    words = max(entry["words"] for entry in memories)
    cycles = bist["operations_per_word"] * words + 1
    if cycles != bist["cycles"]:
        raise InputError("the BIST description gives %d cycles, %d words need %d" % (bist["cycles"], words, cycles))
    mbist = mode_settings(constraints, "mbist")
    elements = []
    for element in MARCH_C_MINUS:
        operations = element[element.index("(") + 1:-1].split(",")
        elements.append({"element": element, "order": element.split("(")[0], "operations": operations,
                         "cycles": len(operations) * words})
    return {
        "algorithm": bist["algorithm"],
        "elements": elements,
        "backgrounds": bist["backgrounds"],
        "words": words,
        "cycles": cycles,
        "clk_period_ps": mbist["clk_period_ps"],
        "run_ns": cycles * mbist["clk_period_ps"] / 1000.0,
        "mode": mbist,
        "start": bist["start"],
        "result": dict(bist["result"], length=len(memories) + 1),
        "memories": described,
    }


# appendix
def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: %s" % " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for column, value in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(value))
    return lines + [""]


def short_root(root):
    return root.replace("port ", "``").replace("clock gate ", "gate ``") + "``"


def write_doc(path, scan, bist):
    chains = scan["chains"]
    lines = [
        "Test descriptions",
        "=================",
        "",
        "This appendix is generated by ``%s`` (``flow/scripts/write_test_descriptions.py``) from the final "
        "layouts of both levels, their chain descriptions and the block's BIST description. It is rewritten with "
        "the tester's descriptions and is not edited by hand." % DOC_COMMAND,
        "",
        "Scan chains",
        "-----------",
        "",
        "Every chain starts with flops of the spine, passes a lockup latch and ends with one chain of a bank. "
        "Position 0 is the flop next to ``scan_in``, and the flop at position p reaches ``scan_out`` after "
        "length - 1 - p shift edges. A chain is inverted when the bit at ``scan_out`` is the complement of the bit "
        "shifted in. The full order of cells, with the polarity of each flop, is in the chain description.",
        "",
    ]
    rows = []
    for chain in chains:
        banks = ", ".join("``%s`` %s" % (segment["block"], segment["chain"]) for segment in chain["banks"])
        rows.append(["%d" % chain["chain"], "``%s``" % chain["scan_in"], "``%s``" % chain["scan_out"],
                     "{:,}".format(chain["length"]), "%d" % chain["top_flops"], banks, "%d" % chain["lockups"],
                     "yes" if chain["inverted"] else "no"])
    lines += table(["chain", "scan in", "scan out", "flops", "spine flops", "bank chain", "lockups", "inverted"],
                   [6, 14, 14, 10, 10, 20, 10, 10], rows)
    lengths = [chain["length"] for chain in chains]
    lines += [
        "The %d chains hold %s flops, %s to %s a chain." % (len(chains), "{:,}".format(sum(lengths)),
                                                           "{:,}".format(min(lengths)), "{:,}".format(max(lengths))),
        "",
        "Lockup latches",
        "--------------",
        "",
        "Each lockup latch is a latch transparent while its clock is low, clocked like the flop ahead of it. That "
        "flop launches on a rising edge of ``clk``, the latch passes the bit after the falling edge, and the next "
        "element captures it at the next rising edge on its own clock branch, so the crossing has half a cycle of "
        "hold margin. Clock nets are those of the final layout, and every one of them is driven from the root given.",
        "",
    ]
    rows = []
    for lockup in sorted(scan["lockups"], key=lambda item: (item["chain"], item["after_flops"])):
        capture = lockup["capture"]
        rows.append(["%d" % lockup["chain"], "%d" % lockup["after_flops"], "``%s``" % lockup["name"],
                     "``%s`` (%s)" % (lockup["launch"]["clock_net"], short_root(lockup["launch"]["clock_root"])),
                     "``%s``" % lockup["latch"]["clock_net"],
                     "``%s`` (%s)" % (capture["clock_net"], short_root(capture["clock_root"]))])
    lines += table(["chain", "after flops", "latch", "launch clock", "latch clock", "capture clock"],
                   [6, 8, 26, 22, 16, 22], rows)
    lines += [
        "Test settings",
        "-------------",
        "",
        "The test controls of each mode are the case analysis of its constraints. In shift and capture the "
        "register-interface clock gate is opened by ``test_mode``. The bank's clock gates take ``scan_en`` as their "
        "test enable, so they are open in shift and follow their functional enables in capture.",
        "",
    ]
    rows = []
    for settings in scan["modes"]:
        rows.append(["``%s``" % settings["mode"], "%d" % settings["test_mode"], "%d" % settings["scan_en"],
                     "%g" % settings["clk_period_ps"], "%g" % (1e6 / settings["clk_period_ps"])])
    lines += table(["mode", "test_mode", "scan_en", "clk period (ps)", "clk (MHz)"], [16, 14, 14, 28, 28], rows)
    held = ", ".join("``%s`` %d" % (port, value) for port, value in sorted(scan["shift_inputs"].items())
                     if port not in TEST_CONTROLS)
    lines += [
        "In the shift simulation of the final netlists, %s are held, and every other input is low." % held,
        "",
    ]
    rows = []
    for gate in scan["clock_gates"]:
        rows.append([gate["level"], "``%s``" % gate["instance"], short_root(gate["clock"]),
                     short_root(gate["test_enable"])])
    lines += table(["level", "clock gate", "clock", "test enable"], [10, 50, 20, 20], rows)

    lines += [
        "Memory BIST",
        "-----------",
        "",
        "%s runs on all %d memories at once, one operation a cycle, with %s backgrounds. The %d-word memories "
        "set the run length: %d cycles of ``clk`` at %g ps, or %.2f ns. Memories with fewer words take part only "
        "while the address is below their size." % (
            bist["algorithm"], len(bist["memories"]), " and ".join(bist["backgrounds"]), bist["words"],
            bist["cycles"], bist["clk_period_ps"], bist["run_ns"]),
        "",
    ]
    rows = [["``%s``" % element["element"], element["order"], ", ".join(element["operations"]),
             "%d" % element["cycles"]] for element in bist["elements"]]
    rows.append(["result compare", "", "", "1"])
    lines += table(["element", "order", "operations", "cycles"], [24, 16, 30, 30], rows)
    lines += [
        "Result bit r of a memory is bit r + 1 of ``BIST_RESULT``, whose bit 0 is the done flag, and bit r of the "
        "register pair ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. Locations are the lower left corners, in um, of the "
        "bank in the block and of the memory in the bank.",
        "",
    ]
    rows = []
    for memory in bist["memories"]:
        rows.append(["%d" % memory["result_bit"], "%d" % memory["tap_bit"],
                     "``%s[%d]``" % (memory["axi_register"], memory["axi_bit"]), "%d" % memory["bank"],
                     "%d" % memory["position"], "``%s``" % memory["instance"].split("/", 1)[1], memory["use"],
                     "``%s``" % memory["master"],
                     "%.3f, %.3f %s" % (memory["bank_location_um"][0], memory["bank_location_um"][1],
                                        memory["bank_orient"]),
                     "%.3f, %.3f %s" % (memory["location_in_bank_um"][0], memory["location_in_bank_um"][1],
                                        memory["orient_in_bank"])])
    lines += table(["bit", "TAP bit", "register bit", "bank", "place", "memory", "content", "macro", "bank at",
                    "memory in bank"], [5, 5, 14, 5, 5, 14, 16, 14, 11, 11], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def write_json(path, data, listed):
    """One cell a line, so that the file stays readable at some 40,000 cells."""
    with open(path, "w") as handle:
        handle.write("{\n")
        keys = list(data)
        for number, key in enumerate(keys):
            end = ",\n" if number + 1 < len(keys) else "\n"
            if key == listed:
                handle.write(' "%s": [\n' % key)
                for item_number, item in enumerate(data[key]):
                    body = {name: value for name, value in item.items() if name != "cells"}
                    handle.write("  " + json.dumps(body)[:-1] + ', "cells": [\n')
                    cells = item.get("cells", [])
                    handle.write(",\n".join("   " + json.dumps(cell) for cell in cells))
                    handle.write("\n  ]}" + ("," if item_number + 1 < len(data[key]) else "") + "\n")
                handle.write(" ]" + end)
            else:
                handle.write(' "%s": %s%s' % (key, json.dumps(data[key]), end))
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--bank-chains", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bist", required=True, help="BIST description of the block")
    parser.add_argument("--constraints", required=True, help="the top's mode constraints")
    parser.add_argument("--scan-out", required=True, help="scan description to write")
    parser.add_argument("--bist-out", required=True, help="BIST description to write")
    parser.add_argument("--doc", required=True, help="reST appendix to write")
    args = parser.parse_args()

    try:
        for path in (args.top_chains, args.bank_chains, args.top_def, args.bank_def, args.bist):
            if not os.path.isfile(path):
                raise InputError("%s is missing" % path)
        not_older(args.top_chains, [args.top_def, args.bank_chains])
        not_older(args.bank_chains, [args.bank_def])
        not_older(args.bist, [args.top_def, args.bank_def])
        top = Netlist(load_def(args.top_def))
        bank = Netlist(load_def(args.bank_def))
        chains, lockups = describe_chains(load_json(args.top_chains, "chain description"),
                                          load_json(args.bank_chains, "chain description"), top, bank)
        modes = [mode_settings(args.constraints, mode) for mode in ("shift", "capture")]
        if [(mode["test_mode"], mode["scan_en"]) for mode in modes] != [(1, 1), (1, 0)]:
            raise InputError("shift and capture hold test_mode and scan_en at %s, not 1 1 and 1 0" % (
                ["%d %d" % (mode["test_mode"], mode["scan_en"]) for mode in modes]))
        scan = {
            "design": "dsu_top",
            "generated_by": "flow/scripts/write_test_descriptions.py",
            "modes": modes,
            "shift_inputs": {port: int(value[-1]) for port, value in SHIFT_HELD.items()},
            "clock_gates": clock_gates(top, "top") + clock_gates(bank, "bank"),
            "lockups": lockups,
            "chains": chains,
        }
        bist = describe_bist(load_json(args.bist, "BIST description"), top, bank, args.constraints)
        bist = dict({"design": "dsu_top", "generated_by": "flow/scripts/write_test_descriptions.py"}, **bist)
    except (InputError, KeyError, TypeError, StopIteration) as error:
        print("FAIL write_test_descriptions: %s" % (error if isinstance(error, InputError) else
                                                   "malformed input: %r" % (error,)), file=sys.stderr)
        return 1

    for path in (args.scan_out, args.bist_out, args.doc):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    write_json(args.scan_out, scan, "chains")
    with open(args.bist_out, "w") as handle:
        json.dump(bist, handle, indent=1)
        handle.write("\n")
    write_doc(args.doc, scan, bist)
    lengths = [chain["length"] for chain in chains]
    print("test descriptions: %d chains of %d to %d flops, %d lockup latches; %d memories, %d BIST cycles" % (
        len(chains), min(lengths), max(lengths), len(lockups), len(bist["memories"]), bist["cycles"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
