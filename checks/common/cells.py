"""Simulation models of the kit's cells in every threshold flavour, and the ports and names of a netlist."""

import os
import re

FLAVOURS = ("R", "L", "SL")


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def write_cell_models(path):
    """Write one file with every kit model in the R, L and SL flavours.

    The kit ships the RVT models only. The other flavours share their function, so each
    module is copied under the other suffixes, and the shared tables are kept once.
    """
    folder = kit_model_dir()
    sources = sorted(name for name in os.listdir(folder) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    sources.append("empty.v")
    if len(sources) < 2:
        raise RuntimeError("no cell models in %s" % folder)

    primitives = {}
    modules = []
    for name in sources:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, re.S):
            modules.append((match.group(1), match.group(0)))
    if not modules:
        raise RuntimeError("no cell modules read from %s" % folder)

    seen = set()
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n")
        for name, body in modules:
            for flavour in FLAVOURS:
                renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, body)
                cell = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, name)
                if cell in seen:
                    continue
                seen.add(cell)
                out.write("`celldefine\n" + renamed + "\n`endcelldefine\n")
    return len(seen)


def module_ports(netlist, top):
    """The ports of one module of a netlist, as {name: (direction, width)}."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise ValueError("%s has no module %s" % (netlist, top))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise ValueError("module %s in %s has no ports" % (top, netlist))
    return ports


def verilog_name(name):
    """A DEF instance name as a Verilog identifier, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "
