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


def run_check(level, def_name, chains, cell_area=CASE_CELL_AREA):
    folder = tempfile.mkdtemp()
    command = [
        sys.executable, CHECK, "--level", level,
        "--def", os.path.join(CASES, def_name),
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
