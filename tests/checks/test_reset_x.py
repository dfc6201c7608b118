import os

from check_runner import CASES, run


def test_project_rtl_passes(simulator, tmp_path):
    result = run("reset_x/reset_x.py", "--simulator", simulator, "--name", "rtl",
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS reset_x rtl" in result.stdout


def test_unreset_output_fails(simulator, tmp_path):
    result = run("reset_x/reset_x.py", "--simulator", simulator, "--name", "toy",
                 "--netlist", os.path.join(CASES, "reset_toy_unreset.v"),
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNKNOWN rec_valid" in result.stdout
    assert "UNKNOWN hw_ready" not in result.stdout
    assert "FAIL reset_x toy" in (tmp_path / "result.txt").read_text()


def test_missing_netlist_fails(simulator, tmp_path):
    result = run("reset_x/reset_x.py", "--simulator", simulator, "--name", "netlist",
                 "--netlist", os.path.join(CASES, "no_such_top.v"),
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 2
    assert "cannot run: netlist" in result.stdout
