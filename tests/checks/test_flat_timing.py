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


def test_signoff_extraction_is_taken(tmp_path):
    import sys
    sys.path.insert(0, os.path.join(os.path.dirname(CASES), "..", "..", "checks", "flat_timing"))
    import flat_timing
    level = tmp_path / "dsu_bank"
    results = level / "results" / "asap7" / "dsu_bank" / "base"
    results.mkdir(parents=True)
    (level / "final.v").write_text("module dsu_bank; endmodule\n")
    (results / "6_final.spef").write_text("*SPEF\n")
    assert flat_timing.level_inputs(str(tmp_path), "bank", "fast")[1] == str(results / "6_final.spef")
    exported = tmp_path / "signoff" / "dsu_bank"
    (exported / "layout").mkdir(parents=True)
    (exported / "parasitics").mkdir()
    (exported / "layout" / "final.v").write_text("module dsu_bank; endmodule\n")
    (exported / "parasitics" / "FF.spef").write_text("*SPEF\n")
    netlist, spef = flat_timing.level_inputs(str(tmp_path), "bank", "fast")
    assert (netlist, spef) == (str(exported / "layout" / "final.v"), str(exported / "parasitics" / "FF.spef"))
