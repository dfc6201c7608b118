import os
import re
import sys

import pytest

from check_runner import CASES, ROOT, run


def test_missing_views_fail(engine, tmp_path):
    result = run("liberty_ports/liberty_ports.py", "--engine", engine, "--build", os.path.join(CASES, "flat_build"),
                 "--views", tmp_path, "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "dsu_top_slow.lib is missing" in result.stdout


VIEWS = os.path.join(CASES, "liberty_views")


def bank_model(engine, tmp_path, views=VIEWS):
    return run("liberty_ports/liberty_ports.py", "--engine", engine, "--jobs", 2, "--level", "bank",
               "--build", os.path.join(CASES, "flat_build"), "--views", views,
               "--sdc", os.path.join(CASES, "flat_constraints", "dsu_bank", "loose.sdc"),
               "--port", "data", "--port", "result", "--corner", "slow",
               "--result", tmp_path / "result.txt", "--work", tmp_path / "work")


def edited_model(tmp_path, old, new):
    with open(os.path.join(VIEWS, "dsu_bank_slow.lib")) as handle:
        text = handle.read()
    assert old in text
    views = tmp_path / "views"
    views.mkdir()
    (views / "dsu_bank_slow.lib").write_text(text.replace(old, new))
    return views


def test_matching_model_passes(engine, tmp_path):
    result = bank_model(engine, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS liberty_ports bank: 2 ports" in result.stdout


def test_fast_output_arc_fails(engine, tmp_path):
    views = edited_model(tmp_path, 'values("59,59,59")', 'values("20,20,20")')
    result = bank_model(engine, tmp_path, views)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "setup result (clk) at slow: the model is 39.4 ps more optimistic" in result.stdout


def test_fast_hold_arc_fails(engine, tmp_path):
    views = edited_model(tmp_path, 'values("16,16,16")', 'values("4,4,4")')
    result = bank_model(engine, tmp_path, views)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "hold data (clk) at slow: the model is 12.0 ps more optimistic than the flat bank" in result.stdout
    assert "FAIL liberty_ports bank" in result.stdout


def test_bank_sample_needs_the_bank_ports(engine, tmp_path):
    result = run("liberty_ports/liberty_ports.py", "--engine", engine, "--level", "bank",
                 "--build", os.path.join(CASES, "flat_build"), "--views", VIEWS,
                 "--sdc", os.path.join(CASES, "flat_constraints", "dsu_bank", "loose.sdc"), "--corner", "slow",
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run: the block has no port req_valid" in result.stdout


def test_bank_sample_covers_every_interface():
    sys.path.insert(0, os.path.join(ROOT, "checks", "liberty_ports"))
    import liberty_ports
    with open(os.path.join(ROOT, "rtl", "bank", "dsu_bank.sv")) as handle:
        declarations = re.findall(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)\s*,?\s*$", handle.read(), re.M)
    ports = {name: (direction, int(high) if high else None) for direction, high, name in declarations}
    interfaces = {}
    for name, (direction, _) in ports.items():
        interfaces.setdefault(name.split("_")[0], set()).add(direction)
    sampled = {}
    for port in liberty_ports.SAMPLES["bank"]:
        name, bit = re.match(r"(\w+)(?:\[(\d+)\])?$", port).groups()
        assert name in ports, port
        assert (bit is None) == (ports[name][1] is None) and (bit is None or int(bit) <= ports[name][1]), port
        sampled.setdefault(name.split("_")[0], []).append(ports[name][0])
    for interface in ("req", "rec", "miss", "fill", "inv", "bist", "scan"):
        assert 2 <= len(sampled.get(interface, [])) <= 5, interface
        assert set(sampled[interface]) == interfaces[interface], interface


def test_model_without_insertion_fails(engine, tmp_path):
    views = edited_model(tmp_path, "timing_type : max_clock_tree_path;", "timing_type : combinational;")
    result = bank_model(engine, tmp_path, views)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "states only a min_clock_tree_path" in result.stdout


def reference_run(engine, tmp_path, views=VIEWS, sdc="reference.sdc"):
    return run("liberty_ports/liberty_ports.py", "--engine", engine, "--jobs", 2, "--level", "bank",
               "--build", os.path.join(CASES, "flat_build"), "--views", views,
               "--sdc", os.path.join(CASES, "flat_constraints", "dsu_bank", sdc),
               "--port", "data", "--port", "result", "--corner", "slow",
               "--result", tmp_path / "result.txt", "--work", tmp_path / "work")


def test_flat_reference_moves_the_model_budgets(engine, tmp_path):
    # The flat run's delays count from the launch register's clock pin, which the clock port's driver and load put
    # about 100 ps after the edge. The model's run sets each delay again from the clock's edge, moved by that pin's
    # early arrival for input minimum and output maximum delays and by its late arrival for the other two.
    result = reference_run(engine, tmp_path)
    found = re.search(r"^slow\s+clk\s+(\S+)\s+(\S+)\s.*launch/CLK$", result.stdout, re.M)
    assert found, result.stdout + result.stderr
    early, late = map(float, found.groups())
    assert 90 < early <= late < 110
    with open(tmp_path / "work" / "model_slow.log") as handle:
        moved = dict(((command, port, side), float(value)) for command, port, side, value in
                     re.findall(r"^MOVED (\S+) (\S+) (\S+) (\S+)$", handle.read(), re.M))
    assert moved[("set_input_delay", "data", "-max")] == pytest.approx(50 + late, abs=0.06)
    assert moved[("set_input_delay", "data", "-min")] == pytest.approx(20 + early, abs=0.06)
    assert moved[("set_output_delay", "result", "-max")] == pytest.approx(40 - early, abs=0.06)
    assert moved[("set_output_delay", "result", "-min")] == pytest.approx(10 - late, abs=0.06)
    assert len(moved) == 4


def test_clock_source_latency_is_refused(engine, tmp_path):
    result = reference_run(engine, tmp_path, sdc="source_latency.sdc")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "the constraints set a clock source latency" in result.stdout


def test_stated_insertion_does_not_move_the_budgets(engine, tmp_path):
    # The insertion that a model states is printed, but the budgets follow the flat run's register alone.
    views = edited_model(tmp_path, 'max_clock_tree_path;\n        cell_rise(slew) {\n          values("0,0,0")',
                         'max_clock_tree_path;\n        cell_rise(slew) {\n          values("100,100,100")')
    plain = bank_model(engine, tmp_path / "plain")
    stated = bank_model(engine, tmp_path / "stated", views)
    assert stated.returncode == 0, stated.stdout + stated.stderr
    rows = [[line for line in result.stdout.splitlines() if line.startswith("slow ")] for result in (plain, stated)]
    assert rows[0] == rows[1]


def test_all_ports_times_every_port_bit(engine, tmp_path):
    result = run("liberty_ports/liberty_ports.py", "--engine", engine, "--jobs", 2, "--level", "bank",
                 "--build", os.path.join(CASES, "flat_build"), "--views", VIEWS,
                 "--sdc", os.path.join(CASES, "flat_constraints", "dsu_bank", "loose.sdc"), "--all-ports",
                 "--corner", "slow", "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS liberty_ports bank: 3 ports" in result.stdout
    assert re.search(r"^slow\s+data\s+in\s+clk", result.stdout, re.M)
    assert re.search(r"^slow\s+result\s+out\s+clk", result.stdout, re.M)
