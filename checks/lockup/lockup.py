#!/usr/bin/env python3
"""Lockup latches at every clock-branch crossing of the scan chains, on a level's final netlist.

Every chain is walked from its scan_in port to its scan_out port through buffers, inverters, lockup
latches and the scan ports of hardened blocks. Each flip-flop's clock branch is the net at its clock pin
traced back through the clock tree's buffers and inverters to the clock root port, a clock gate's output
or any other driver (a generated clock's source): the net by which scan stitching grouped the flops. The
rule (checks manual, Lockup latches):

* two consecutive flip-flops on different branches need a lockup latch between them;
* the entry into a hardened block's chain needs a lockup latch ahead of the block's scan input;
* a lockup latch is transparent while its clock is low (DLL cells) and is clocked on the branch of the
  flip-flop ahead of it.

A crossing without a latch, a latch of the wrong kind or on another branch than the flip-flop ahead of it,
a chain that forks or ends anywhere but at a scan_out port, and a netlist that can't be read all fail.
"""
import argparse
import os
import re
import sys

# cells that a scan path or a clock path passes through, and whether they invert
PASS_CELLS = (("BUF", False), ("HB", False), ("INV", True), ("CKINVDC", True))
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "Z")


class CheckError(Exception):
    pass


def pass_cell(master):
    for prefix, inverts in PASS_CELLS:
        if master.startswith(prefix):
            return inverts
    return None


class Netlist:
    """A flat structural Verilog netlist: instances with their pin connections, ports and assigns."""

    INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    KEYWORDS = ("module", "input", "output", "wire", "assign", "inout", "endmodule", "reg")

    def __init__(self, path, module=None):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError("%s can't be read: %s" % (path, error))
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M)
        if not modules:
            raise CheckError("%s holds no module" % path)
        if module is None:
            name, body = modules[-1]
        else:
            found = [item for item in modules if item[0] == module]
            if not found:
                raise CheckError("%s has no module %s" % (path, module))
            name, body = found[0]
        self.name = name
        self.path = path
        self.instances = {}
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
            for port in names.split(","):
                port = port.strip()
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (port, bit)] = direction
                else:
                    self.ports[port] = direction
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.alias[self.net(left)] = self.net(right)
        for match in self.INSTANCE.finditer(body):
            master, inst, pins = match.groups()
            if master in self.KEYWORDS or master.startswith("//"):
                continue
            connections = {}
            for pin, net in self.PIN.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    # a bus pin, most significant bit first
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections["%s[%d]" % (pin, index)] = self.net(bit)
                elif net:
                    connections[pin] = self.net(net)
            self.instances[self.net(inst)] = (master, connections)
        if not self.instances:
            raise CheckError("%s: module %s has no instances" % (path, name))
        self.loads = {}
        self.driver = {}
        for inst, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        # a port that an assign drives from a net: the net's loads include the port
        for port, net in self.alias.items():
            self.loads.setdefault(net, []).append(("PORT", port))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("PORT", port))
            else:
                self.loads.setdefault(port, []).append(("PORT", port))

    @staticmethod
    def net(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name

    def master(self, inst):
        return self.instances[inst][0]

    def pin(self, inst, pin):
        return self.instances[inst][1].get(pin)


class Level:
    """One level's netlist with the chains of the hardened blocks in it."""

    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks  # master -> {scan_in pin: (scan_out pin, flops, latches)}
        self.branches = {}

    def branch(self, net):
        """The clock branch of a clock pin's net, with the parity of the inverters on the way."""
        if net in self.branches:
            return self.branches[net]
        start = net
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise CheckError("clock path from %s loops at %s" % (start, net))
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise CheckError("clock net %s has no driver" % net)
            inst, pin = driver
            if inst == "PORT":
                label = net
                break
            label = "%s from %s/%s" % (net, inst, pin)
            inverts = pass_cell(self.netlist.master(inst))
            if inverts is None:
                break
            source = self.netlist.pin(inst, "A")
            if source is None:
                break
            inverted ^= inverts
            net = source
        result = label + (", inverted" if inverted else "")
        self.branches[start] = result
        return result

    def successors(self, net, seen):
        found = []
        for inst, pin in self.netlist.loads.get(net, []):
            if inst == "PORT":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = self.netlist.master(inst)
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith(("DLL", "DHL")) and pin == "D":
                found.append(("latch", inst))
            elif master in self.blocks and pin.startswith("scan_in"):
                found.append(("block", inst, pin))
            elif pass_cell(master) is not None and inst not in seen and pin == "A":
                seen.add(inst)
                out = self.netlist.pin(inst, "Y")
                if out is not None:
                    found.extend(self.successors(out, seen))
        return found

    def walk(self, port):
        """The elements of the chain from a scan input, in order."""
        net = self.netlist.alias.get(port, port)
        elements = []
        while True:
            found = self.successors(net, set())
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise CheckError("chain from %s forks or stops after %d elements at net %s: %s"
                                 % (port, len(elements), net, names))
            item = found[0]
            if item[0] == "port":
                return elements, item[1]
            if item[0] == "flop":
                inst = item[1]
                clock = self.netlist.pin(inst, "CLK")
                if clock is None:
                    raise CheckError("flop %s has no clock" % inst)
                elements.append({"kind": "flop", "name": inst, "branch": self.branch(clock)})
                net = self.netlist.pin(inst, "QN") or self.netlist.pin(inst, "Q")
            elif item[0] == "latch":
                inst = item[1]
                clock = self.netlist.pin(inst, "CLK")
                if clock is None:
                    raise CheckError("latch %s has no clock" % inst)
                elements.append({"kind": "latch", "name": inst, "master": self.netlist.master(inst),
                                 "branch": self.branch(clock)})
                net = self.netlist.pin(inst, "Q")
            else:
                inst, pin = item[1], item[2]
                master = self.netlist.master(inst)
                chain = self.blocks[master].get(pin)
                if chain is None:
                    raise CheckError("block %s (%s) has no chain at %s" % (inst, master, pin))
                out_pin, flops = chain
                elements.append({"kind": "block", "name": inst, "chain": pin, "flops": flops})
                net = self.netlist.pin(inst, out_pin)
            if net is None:
                raise CheckError("chain from %s is open after %s" % (port, elements[-1]["name"]))


def scan_inputs(netlist):
    ports = [port for port in netlist.ports if re.match(r"scan_in(\[\d+\])?$", port)
             and netlist.ports[port] == "input"]
    if not ports:
        raise CheckError("%s has no scan_in port" % netlist.name)
    return sorted(ports, key=lambda port: int(re.search(r"\d+", port).group()) if "[" in port else 0)


def judge(elements):
    """Crossings, latches and faults of one chain, with a text for each fault."""
    crossings = 0
    latched = 0
    latches = 0
    faults = []
    previous = None  # the last flop, or a block, ahead of the present element
    pending = []  # latches since the last flop or block
    for element in elements:
        if element["kind"] == "latch":
            latches += 1
            if not element["master"].startswith("DLL"):
                faults.append("latch %s (%s) is not transparent while its clock is low" % (element["name"], element["master"]))
            if previous is None:
                faults.append("latch %s stands ahead of the chain's first flop" % element["name"])
            elif previous["kind"] == "flop" and element["branch"] != previous["branch"]:
                faults.append("latch %s is clocked on %s, the flop ahead of it %s on %s"
                              % (element["name"], element["branch"], previous["name"], previous["branch"]))
            pending.append(element)
            continue
        if previous is not None:
            if element["kind"] == "block":
                crossing = "entry into %s %s after %s" % (element["name"], element["chain"], previous["name"])
            elif previous["kind"] == "block":
                crossing = "exit from %s into %s" % (previous["name"], element["name"])
            elif element["branch"] != previous["branch"]:
                crossing = "%s (%s) -> %s (%s)" % (previous["name"], previous["branch"], element["name"], element["branch"])
            else:
                crossing = None
            if crossing is not None:
                crossings += 1
                if pending:
                    latched += 1
                else:
                    faults.append("no lockup latch at " + crossing)
        elif element["kind"] == "block":
            crossings += 1
            if pending:
                latched += 1
            else:
                faults.append("no lockup latch at entry into %s %s from the scan input" % (element["name"], element["chain"]))
        previous = element
        pending = []
    return crossings, latched, latches, faults


def block_chains(path, master):
    """The chains of a hardened block, from its own netlist: scan_in pin -> (scan_out pin, flops)."""
    netlist = Netlist(path, master)
    level = Level(netlist, {})
    chains = {}
    for port in scan_inputs(netlist):
        elements, out = level.walk(port)
        chains[port] = (out, sum(1 for element in elements if element["kind"] == "flop"))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level's name in the result")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block's final netlist, whose chains the level's chains pass through")
    parser.add_argument("--result", required=True)
    parser.add_argument("--show", type=int, default=40, help="faults printed, at most")
    args = parser.parse_args()

    lines = []
    try:
        blocks = {}
        for item in args.block:
            if "=" not in item:
                raise CheckError("--block %s: give MODULE=NETLIST" % item)
            master, path = item.split("=", 1)
            blocks[master] = block_chains(path, master)
        netlist = Netlist(args.netlist)
        missing = sorted({master for master, _ in netlist.instances.values()
                          if not re.search(r"_ASAP7_|^fake", master)} - set(blocks))
        if missing:
            raise CheckError("%s instantiates %s, whose netlist is not given (--block)" % (netlist.name, ", ".join(missing)))
        level = Level(netlist, blocks)
        totals = [0, 0, 0]
        faults = []
        for port in scan_inputs(netlist):
            elements, out = level.walk(port)
            crossings, latched, latches, chain_faults = judge(elements)
            own = [element for element in elements if element["kind"] == "flop"]
            flops = len(own) + sum(element["flops"] for element in elements if element["kind"] == "block")
            branches = len({element["branch"] for element in own})
            lines.append("chain %s -> %s: %d flops, %d of this level's on %d branches and %d in blocks, %d crossings, "
                         "%d lockup latches, %d crossings without one"
                         % (port, out, flops, len(own), branches, flops - len(own), crossings, latches, crossings - latched))
            totals[0] += crossings
            totals[1] += latches
            totals[2] += crossings - latched
            faults += ["%s: %s" % (port, fault) for fault in chain_faults]
    except CheckError as error:
        message = "FAIL lockup %s: %s" % (args.name, error)
        os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
        open(args.result, "w").write("\n".join(lines + [message]) + "\n")
        print(message)
        sys.exit(2)
    summary = "%d crossings, %d lockup latches, %d crossings without one, %d faults" % (totals[0], totals[1], totals[2], len(faults))
    shown = faults[:args.show]
    if len(faults) > len(shown):
        shown.append("... and %d more" % (len(faults) - len(shown)))
    verdict = ("FAIL" if faults else "PASS") + " lockup %s: %s" % (args.name, summary)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    open(args.result, "w").write("\n".join(lines + ["fault " + fault for fault in faults] + [verdict]) + "\n")
    for line in ["fault " + fault for fault in shown]:
        print(line)
    print(verdict)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
