import os
import shutil
import time

from check_runner import CASES, run


def bank_build(root):
    bank = root / "dsu_bank"
    results = bank / "results" / "asap7" / "dsu_bank" / "base"
    results.mkdir(parents=True)
    shutil.copy(os.path.join(CASES, "flat_build", "dsu_bank", "final.v"), bank / "final.v")
    shutil.copy(os.path.join(CASES, "flat_build", "dsu_bank", "results", "asap7", "dsu_bank", "base", "6_final.spef"),
                results / "6_final.spef")
    shutil.copy(os.path.join(CASES, "targets_bank_square.def"), bank / "final.def")
    shutil.copy(os.path.join(CASES, "targets_chains_uneven.json"), bank / "chains.json")
    later = time.time() + 10
    os.utime(bank / "chains.json", (later, later))
    return root


def targets(engine, build, tmp_path, *levels):
    arguments = ["--engine", engine, "--build", build, "--constraints", os.path.join(CASES, "targets_constraints"),
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work"]
    for level in levels:
        arguments += ["--level", level]
    return run("targets/targets.py", *arguments)


def row(output, target, level):
    for line in output.splitlines():
        if line.startswith(target) and line[len(target):].split()[0] == level:
            return line
    raise AssertionError("no row for %s at %s in:\n%s" % (target, level, output))


def test_missed_targets_fail(engine, tmp_path):
    build = bank_build(tmp_path / "build")
    result = targets(engine, build, tmp_path, "bank")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL" in row(result.stdout, "SLVT share of cells", "bank")
    assert "85.7%" in row(result.stdout, "SLVT share of cells", "bank")
    assert "FAIL" in row(result.stdout, "bank outline, height to width", "bank")
    assert "FAIL" in row(result.stdout, "bank utilisation at floorplan", "bank")
    assert "+10.00%" in row(result.stdout, "longest chain over shortest", "bank")
    assert "pass" in row(result.stdout, "insertion, bank clk pin to flop (ps)", "bank")
    assert "FAIL targets bank" in (tmp_path / "result.txt").read_text()


def test_stale_chains_fail(engine, tmp_path):
    build = bank_build(tmp_path / "build")
    earlier = time.time() - 100
    os.utime(build / "dsu_bank" / "chains.json", (earlier, earlier))
    result = targets(engine, build, tmp_path, "bank")
    assert "chains.json is older than the final layout" in row(result.stdout, "longest chain over shortest", "bank")


def test_missing_top_fails(engine, tmp_path):
    build = bank_build(tmp_path / "build")
    result = targets(engine, build, tmp_path, "top")
    assert result.returncode == 2
    assert "dsu_top is missing" in row(result.stdout, "insertion, block clk pin to flop (ps)", "top")
    assert "dsu_top/final.def is missing" in row(result.stdout, "channel between banks (um)", "top")
