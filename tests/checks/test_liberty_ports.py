import os
import re
import sys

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
    assert "setup result at slow: the model is 39.4 ps more optimistic" in result.stdout


def test_fast_hold_arc_fails(engine, tmp_path):
    views = edited_model(tmp_path, 'values("16,16,16")', 'values("4,4,4")')
    result = bank_model(engine, tmp_path, views)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "hold data at slow: the model is 12.0 ps more optimistic than the flat bank" in result.stdout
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


def test_stated_insertion_moves_the_budgets(engine, tmp_path):
    views = edited_model(tmp_path, 'max_clock_tree_path;\n        cell_rise(slew) {\n          values("0,0,0")',
                         'max_clock_tree_path;\n        cell_rise(slew) {\n          values("100,100,100")')
    result = bank_model(engine, tmp_path, views)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "hold data at slow: the model is 50.0 ps more optimistic" in result.stdout
    assert "setup result at slow: the model is 50.4 ps more optimistic" in result.stdout


def test_model_without_insertion_fails(engine, tmp_path):
    views = edited_model(tmp_path, "timing_type : max_clock_tree_path;", "timing_type : combinational;")
    result = bank_model(engine, tmp_path, views)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "states only a min_clock_tree_path" in result.stdout


def test_insertion_is_derated_like_the_flat_reference(engine, tmp_path):
    views = edited_model(tmp_path, 'values("0,0,0")', 'values("100,100,100")')
    result = run("liberty_ports/liberty_ports.py", "--engine", engine, "--jobs", 2, "--level", "bank",
                 "--build", os.path.join(CASES, "flat_build"), "--views", views,
                 "--sdc", os.path.join(CASES, "flat_constraints", "dsu_bank", "derated.sdc"),
                 "--port", "data", "--port", "result", "--corner", "slow",
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "0.900/1.100         90.0        110.0" in result.stdout
    assert "hold data at slow: the model is 90.0 ps more optimistic" in result.stdout
    assert "setup result at slow: the model is 90.5 ps more optimistic" in result.stdout


def test_north_inputs_carry_the_hold_margin():
    sys.path.insert(0, os.path.join(ROOT, "checks", "liberty_ports"))
    import liberty_ports
    assert liberty_ports.hold_margin("top", "fill_data[0]", "in") == 20.0
    assert liberty_ports.hold_margin("top", "axi_awvalid", "in") == 20.0
    assert liberty_ports.hold_margin("top", "hw_valid", "in") == 0.0
    assert liberty_ports.hold_margin("top", "rec_ready", "in") == 0.0
    assert liberty_ports.hold_margin("top", "miss_valid", "out") == 0.0
    assert liberty_ports.hold_margin("bank", "data", "in") == 0.0
