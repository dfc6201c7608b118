import os

from check_runner import CASES, run


def flat(engine, tmp_path, level, mode):
    return run("flat_timing/flat_timing.py", "--engine", engine, "--jobs", 2, "--level", level, "--mode", mode,
               "--build", os.path.join(CASES, "flat_build"), "--constraints", os.path.join(CASES, "flat_constraints"),
               "--result", tmp_path / "result.txt", "--work", tmp_path / "work")


def test_met_constraints_pass(engine, tmp_path):
    result = flat(engine, tmp_path, "bank", "loose")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS flat_timing bank" in result.stdout


def test_negative_setup_slack_fails(engine, tmp_path):
    result = flat(engine, tmp_path, "bank", "tight")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "tight at slow: setup slack -" in result.stdout
    assert "FAIL flat_timing bank" in (tmp_path / "result.txt").read_text()


def test_missing_top_fails(engine, tmp_path):
    result = flat(engine, tmp_path, "top", "loose")
    assert result.returncode == 2
    assert "dsu_top is missing" in result.stdout
