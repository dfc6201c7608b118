"""Chain descriptions, bench ports and simulator runs shared by the scan checks."""

import json
import os
import re
import shlex
import subprocess

import cells

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
MEMORY_MODELS = [os.path.join(ROOT, "sim", "macros", name)
                 for name in ("fakeram7_64x256.sv", "fakeregfile_64x64.sv", "fakeregfile_32x46.sv")]

# ports held during shift; every other input is tied low
HELD = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "trst_n": "1'b0", "tck": "1'b0"}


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


def block_segments(chain):
    """(first position, block instance, block chain's scan_in, flops) for each hardened block in a chain."""
    position = 0
    segments = []
    for cell in chain["cells"]:
        if cell["kind"] == "flop":
            position += 1
        elif cell["kind"] == "block":
            segments.append((position, cell["name"], cell.get("chain", ""), int(cell["flops"])))
            position += int(cell["flops"])
    return segments


def scan_ports(ports, top, chains):
    """The width of the scan ports, once they are found to match the description."""
    if "scan_in" not in ports or "scan_out" not in ports or "clk" not in ports:
        raise CheckError("%s has no clk, scan_in or scan_out port" % top)
    width = ports["scan_in"][1]
    if width != len(chains):
        raise CheckError("%s has %d scan inputs and the description %d chains" % (top, width, len(chains)))
    return width


def connections(ports, driven, held):
    """Port connections of the design under test: driven ports by name, the held ones at their value, other inputs low."""
    listed = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in driven:
            listed.append(".%s(%s)" % (name, name))
        elif direction == "input":
            listed.append(".%s(%s)" % (name, held.get(name, "'0")))
        else:
            listed.append(".%s()" % name)
    return listed


def check_netlists(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("netlist %s is missing" % path)


def simulate(simulator, files, top, work, marker):
    """Compile and run a bench with the kit's cells and the memory models; the output once the marker is seen."""
    os.makedirs(work, exist_ok=True)
    library = os.path.join(work, "cells.v")
    cells.write_cell_models(library)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([library] + MEMORY_MODELS + [os.path.abspath(path) for path in files]) + "\n")
    command = shlex.split(simulator) + ["-f", file_list, "--top", top]
    log = os.path.join(work, "simulation.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    except OSError as error:
        raise CheckError("the simulator can't be started (%s): %s" % (command[0], error))
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 and marker not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise CheckError("the simulation failed (exit %d, log %s):\n%s" % (result.returncode, log, tail))
    return result.stdout, result.returncode, log
