import os

from check_runner import CASES, run


def shift(simulator, tmp_path, netlist, chains):
    return run("scan_shift/scan_shift.py", "--simulator", simulator, "--name", "toy",
               "--netlist", os.path.join(CASES, netlist), "--chains", os.path.join(CASES, chains),
               "--result", tmp_path / "result.txt", "--work", tmp_path / "work")


def test_chains_as_described_pass(simulator, tmp_path):
    result = shift(simulator, tmp_path, "scan_toy.v", "scan_toy_chains.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS scan_shift toy: 2 chains of 2 to 3 flops" in result.stdout
    assert "PASS" in (tmp_path / "result.txt").read_text()


def test_open_chain_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "scan_toy_open.v", "scan_toy_chains.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain 0: the output never repeats the input" in result.stdout
    assert "FAIL scan_shift toy" in (tmp_path / "result.txt").read_text()


def test_wrong_order_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "scan_toy.v", "scan_toy_chains_swapped.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain 0: f1 holds" in result.stdout


def test_missing_netlist_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "no_such_netlist.v", "scan_toy_chains.json")
    assert result.returncode == 2
    assert "cannot run: netlist" in result.stdout


def test_missing_simulator_fails(tmp_path):
    result = run("scan_shift/scan_shift.py", "--simulator", " ", "--name", "toy",
                 "--netlist", os.path.join(CASES, "scan_toy.v"), "--chains", os.path.join(CASES, "scan_toy_chains.json"),
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 2
    assert "no simulator command" in result.stdout
