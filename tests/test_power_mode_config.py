import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "power_mode_config.py"
CONFIG = ROOT / "signoff" / "dsu_top.toml"


def generate(config, output, *extra):
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(config), str(output), "--name", "dsu_top-power-mbist",
         "--mode", "mbist", "--workload", "test=tap_bist", *extra],
        capture_output=True, text=True)


def test_only_power_and_name_change(tmp_path):
    output = tmp_path / "power-modes" / "dsu_top_mbist.toml"
    result = generate(CONFIG, output, "--from-ns", "10180", "--to-ns", "10975")
    assert result.returncode == 0, result.stderr

    before = tomllib.loads(CONFIG.read_text())
    after = tomllib.loads(output.read_text())
    assert after.pop("name") == "dsu_top-power-mbist"
    before.pop("name", None)
    old_power = before.pop("power")
    new_power = after.pop("power")
    assert after == before
    assert new_power["mode"] == "mbist"
    assert new_power["workload"] == "test=tap_bist"
    assert (new_power["from_ns"], new_power["to_ns"]) == (10180, 10975)
    for key in ("mode", "workload", "from_ns", "to_ns"):
        new_power.pop(key)
        old_power.pop(key, None)
    assert new_power == old_power

    # paths stay relative to the project root
    assert after["include"] == "signoff/dsu_top.limits.toml"
    assert after["files"]["def"] == "build/dsu_top/final.def"


def test_window_is_optional(tmp_path):
    output = tmp_path / "dsu_top_mbist.toml"
    assert generate(CONFIG, output).returncode == 0
    power = tomllib.loads(output.read_text())["power"]
    assert "from_ns" not in power and "to_ns" not in power


def test_figure_name_as_window(tmp_path):
    output = tmp_path / "dsu_top_mbist.toml"
    assert generate(CONFIG, output, "--from-ns", "2000", "--to-ns", "idle_end_ns").returncode == 0
    power = tomllib.loads(output.read_text())["power"]
    assert (power["from_ns"], power["to_ns"]) == (2000, "idle_end_ns")


def test_configuration_without_power_fails(tmp_path):
    text = CONFIG.read_text()
    bare = tmp_path / "dsu_top.toml"
    bare.write_text(text[:text.index("[power]")])
    output = tmp_path / "dsu_top_mbist.toml"
    result = generate(bare, output)
    assert result.returncode != 0
    assert "no [power] table" in result.stderr
    assert not output.exists()


@pytest.mark.parametrize("table", ["[files]", "[[mode]]"])
def test_tables_after_power_untouched(tmp_path, table):
    text = CONFIG.read_text()
    power = text[text.index("[power]"):]
    moved = tmp_path / "dsu_top.toml"
    moved.write_text(text[:text.index("[power]")].replace(table, power + "\n" + table, 1))
    output = tmp_path / "dsu_top_mbist.toml"
    assert generate(moved, output).returncode == 0
    before = tomllib.loads(moved.read_text())
    after = tomllib.loads(output.read_text())
    for config in (before, after):
        config.pop("name", None)
        config.pop("power")
    assert after == before
