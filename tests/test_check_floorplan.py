import os
import re
import subprocess
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CHECK = os.path.join(ROOT, "flow", "scripts", "check_floorplan.py")


# the small bank cases are 72.576 x 145.08 um, which the flow's settings size
# at 53% from this cell area
CASE_CELL_AREA = 3352


def case_config(level, cell_area, folder):
    config = os.path.join(ROOT, "flow", level, "config.mk")
    if level != "bank":
        return config
    text = open(config).read()
    text = re.sub(r"(?m)^export BANK_CELL_AREA = .*$", "export BANK_CELL_AREA = %d" % cell_area, text)
    path = os.path.join(folder, "config.mk")
    with open(path, "w") as handle:
        handle.write(text)
    return path


SPARE_MIX = (
    ("inv2", "INVx2", 2, "lo", "A", 0.216),
    ("inv4", "INVx4", 1, "lo", "A", 0.324),
    ("buf2", "BUFx2", 1, "lo", "A", 0.27),
    ("buf4", "BUFx4", 1, "lo", "A", 0.378),
    ("nand2", "NAND2x1", 2, "hi", "A B", 0.324),
    ("nor2", "NOR2x1", 2, "lo", "A B", 0.324),
    ("and2", "AND2x2", 1, "hi", "A B", 0.324),
    ("or2", "OR2x2", 1, "lo", "A B", 0.324),
    ("aoi21", "AOI21x1", 1, "lo", "A1 A2 B", 0.432),
    ("oai21", "OAI21x1", 1, "hi", "A1 A2 B", 0.432),
    ("aoi22", "AOI22x1", 1, "lo", "A1 A2 B1 B2", 0.54),
    ("oai22", "OAI22x1", 1, "hi", "A1 A2 B1 B2", 0.54),
    ("xor2", "XOR2x1", 1, "lo", "A B", 0.648),
    ("sdf", "SDFHx1", 2, "lo", "D SE SI", 1.35),
)

# Group points clear of the keep-outs. They hold every row point within 11.6 um on the bank cases
# and 18.9 um on the top cases, with the spares at 2.7% and 2.5% of the lumps.
SPARE_POINTS = {
    "bank": [(42.5, 9), (55, 9), (42.5, 26), (55, 26), (42.5, 43), (55, 43), (66.5, 34.5),
             (9.8, 53.5), (27.5, 56.65), (45.1, 56.65), (60.5, 56.65),
             (18.9, 70.1), (33.9, 70.1), (49, 70.1), (64.5, 66.5),
             (18.9, 83.5), (33.9, 83.5), (49, 83.5), (64.5, 80),
             (9.8, 96.9), (27.5, 96.9), (45.1, 96.9), (62.8, 96.9),
             (11.5, 110.3), (27.5, 110.3), (45.1, 110.3), (62.8, 110.3),
             (9.8, 123.7), (27.5, 123.7), (45.1, 123.7), (62.8, 123.7),
             (9.8, 137.2), (27.5, 137.2), (45.1, 137.2), (62.8, 137.2)],
    "top": [(28.35 * (column + 0.5), 157.5675 + 24.975 * line) for line in range(2) for column in range(12)],
}


def spare_cells(group):
    yield group + "_tielo", "TIELOx1", {"L": group + "_lo"}, 0.162
    yield group + "_tiehi", "TIEHIx1", {"H": group + "_hi"}, 0.162
    for kind, master, count, tie, inputs, width in SPARE_MIX:
        for index in range(count):
            pins = {pin: "%s_%s" % (group, tie) for pin in inputs.split()}
            if kind == "sdf":
                pins["CLK"] = "clk"
            yield "%s_%s_%d" % (group, kind, index), master, pins, width


def add_spares(level, def_name, folder, points=None, leave_out=(), extra_nets=(), clock=True):
    """Copy a case with a spare group at each point, its cells abutted in two rows centred there."""
    components = []
    nets = {}
    for number, (x, y) in enumerate(SPARE_POINTS[level] if points is None else points):
        group = "spare_g%02d" % number
        if group in leave_out:
            continue
        rows = ([], [])
        for cell in spare_cells(group):
            if cell[0] not in leave_out:
                min(rows, key=lambda row: sum(item[3] for item in row)).append(cell)
        for line, row in enumerate(rows):
            left = x - sum(cell[3] for cell in row) / 2
            for name, master, pins, width in row:
                components.append("    - %s %s_ASAP7_75t_R + PLACED ( %d %d ) %s ;\n" % (
                    name, master, round(1000 * left), round(1000 * (y - 0.27 + 0.27 * line)), "FS" if line else "N"))
                left += width
                for pin, net in pins.items():
                    if net != "clk" or clock:
                        nets.setdefault(net, []).append("( %s %s )" % (name, pin))
    nets.setdefault("clk", []).insert(0, "( PIN clk )")
    lines = ["    - %s %s ;\n" % (net, " ".join(pins)) for net, pins in nets.items()]
    lines += ["    - %s ;\n" % net for net in extra_nets]

    text = open(os.path.join(CASES, def_name)).read()
    count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
    text = text.replace("COMPONENTS %d ;" % count, "COMPONENTS %d ;" % (count + len(components)))
    text = text.replace("END COMPONENTS", "".join(components) + "END COMPONENTS")
    text = text.replace("NETS 0 ;\nEND NETS", "NETS %d ;\n%sEND NETS" % (len(lines), "".join(lines)))
    # supplies that list their cells get the spares too
    names = [line.split()[1] for line in components]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if "( * %s )" % supply not in text:
            connections = " ".join("( %s %s )" % (name, supply) for name in names)
            text = text.replace(") + USE %s ;" % use, ") %s + USE %s ;" % (connections, use))
    path = os.path.join(folder, def_name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_check(level, def_name, chains, cell_area=CASE_CELL_AREA, spares=None, edit=None):
    folder = tempfile.mkdtemp()
    if spares is False:
        layout = os.path.join(CASES, def_name)
    else:
        layout = add_spares(level, def_name, folder, **(spares or {}))
    if edit:
        with open(layout) as handle:
            text = edit(handle.read())
        with open(layout, "w") as handle:
            handle.write(text)
    command = [
        sys.executable, CHECK, "--level", level,
        "--def", layout,
        "--config", case_config(level, cell_area, folder),
        "--chains", os.path.join(CASES, chains),
        "--lef", os.path.join(CASES, "floorplan_cells.lef"),
    ]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("level, def_name, chains", [
    ("bank", "bank_good.def", "bank_chains.json"),
    ("top", "top_good.def", "top_chains.json"),
])
def test_plan_passes(level, def_name, chains):
    result = run_check(level, def_name, chains)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "%s: %d spare groups" % (level, len(SPARE_POINTS[level])) in result.stdout


@pytest.mark.parametrize("level, def_name, chains, failure", [
    ("bank", "bank_macro_rotated.def", "bank_chains.json", "macro u_smp_hi is placed S"),
    ("bank", "bank_pin_north.def", "bank_chains.json", "rec_announce on the north edge"),
    ("bank", "bank_keepout.def", "bank_chains.json", "inside the keep-out of u_desc"),
    ("bank", "bank_supply_open.def", "bank_chains.json", "1 cells without VSS, such as u_smp_tag"),
    ("bank", "bank_good.def", "bank_chains_uneven.json", "scan chains of 1380 to 1420 flops"),
    ("top", "top_wide_channel.def", "top_chains.json", "channel of 12.00 um"),
])
def test_break_fails(level, def_name, chains, failure):
    result = run_check(level, def_name, chains)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failure in result.stdout


def test_outline_for_another_area_fails():
    result = run_check("bank", "bank_good.def", "bank_chains.json", cell_area=1500)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "utilization at floorplan is 35.4%" in result.stdout


def test_missing_chains_fail():
    result = subprocess.run([
        sys.executable, CHECK, "--level", "bank",
        "--def", os.path.join(CASES, "bank_good.def"),
        "--config", os.path.join(ROOT, "flow", "bank", "config.mk"),
        "--lef", os.path.join(CASES, "floorplan_cells.lef"),
    ], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no chain description" in result.stdout


@pytest.mark.parametrize("spares, chains, failure", [
    ({"leave_out": ["spare_g05_xor2_0"]}, "bank_chains.json",
     "1 spare groups off the planned mix, such as spare_g05 (no xor2_0)"),
    ({"extra_nets": ["u_logic/eco_0 ( spare_g05_nand2_1 Y ) ( u_logic/lump_0_0 A )"]}, "bank_chains.json",
     "1 spare outputs connected, such as spare_g05_nand2_1/Y on u_logic/eco_0"),
    ({"clock": False}, "bank_chains.json",
     "70 spare pins off their tie or clock net, such as spare_g00_sdf_0/CLK on no net, not clk"),
    ({}, "bank_chains_spare.json",
     "1 spare cells in scan chains, such as spare_g05_sdf_1 in the chain from scan_in[1]"),
    ({"leave_out": ["spare_g19", "spare_g20", "spare_g21"]}, "bank_chains.json",
     "the row point at (1.0, 93.0) is 20.2 um from the nearest spare group, the plan allows 14"),
    ({"points": SPARE_POINTS["bank"] + [(x, y + 0.54) for x, y in SPARE_POINTS["bank"][:5]]}, "bank_chains.json",
     "spare cells are 3.10% of the logic cell area, the plan 2% to 3%"),
])
def test_spare_break_fails(spares, chains, failure):
    result = run_check("bank", "bank_good.def", chains, spares=spares)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failure in result.stdout
    assert result.stdout.count("FAIL") == 1, result.stdout


def test_layout_without_spares_fails():
    result = run_check("bank", "bank_good.def", "bank_chains.json", spares=False)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no spare cells (spare_g*) in the layout" in result.stdout


@pytest.mark.parametrize("old, new, failure", [
    ("COMPONENTS", "ROW ROW_odd asap7sc7p5t 972 1080 N ;\nCOMPONENTS",
     "1 ROW statements not read, such as ROW ROW_odd asap7sc7p5t 972 1080 N ;"),
    ("END COMPONENTS", "    - spare_g05_inv8 INVx8_ASAP7_75t_R + PLACED ( 42500 9000 ) N ;\nEND COMPONENTS",
     "1 spare cells without a group, kind and index in their name, such as spare_g05_inv8"),
])
def test_unread_spare_items_fail(old, new, failure):
    result = run_check("bank", "bank_good.def", "bank_chains.json", edit=lambda text: text.replace(old, new, 1))
    assert result.returncode == 1, result.stdout + result.stderr
    assert failure in result.stdout


def test_only_the_clock_pin_row_is_left_out():
    def far_row(name):
        row = "ROW %s asap7sc7p5t 972 1080 N DO 100 BY 1 STEP 54 0 ;\n" % name
        return lambda text: text.replace("COMPONENTS", row + "COMPONENTS", 1)

    result = run_check("bank", "bank_good.def", "bank_chains.json", edit=far_row("clock_ROW_0"))
    assert result.returncode == 0, result.stdout + result.stderr
    result = run_check("bank", "bank_good.def", "bank_chains.json", edit=far_row("ROW_extra"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the row point at (1.0, 1.1) is 42.3 um from the nearest spare group" in result.stdout
