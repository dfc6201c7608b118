import os

from check_runner import CASES, run


def test_missing_views_fail(engine, tmp_path):
    result = run("liberty_ports/liberty_ports.py", "--engine", engine, "--build", os.path.join(CASES, "flat_build"),
                 "--views", tmp_path, "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "dsu_top_slow.lib is missing" in result.stdout
