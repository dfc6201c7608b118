import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "flow" / "scripts" / "variant_config.py"
CONFIG = ROOT / "signoff" / "dsu_top.toml"


def generate(config, output):
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(config), str(output), "--name", "dsu_top-eco",
         "--def", "build/dsu_top/eco/final.def", "--gds", "build/dsu_top/results/asap7/dsu_top/eco/6_final.gds",
         "--start", "build/dsu_top/results/asap7/dsu_top/base/6_final.odb", "--reason", "metal-only change"],
        capture_output=True, text=True)


def test_only_files_name_and_frozen_change(tmp_path):
    output = tmp_path / "signoff.toml"
    result = generate(CONFIG, output)
    assert result.returncode == 0, result.stderr
    before = tomllib.loads(CONFIG.read_text())
    after = tomllib.loads(output.read_text())
    assert after.pop("name") == "dsu_top-eco"
    frozen = after.pop("frozen")
    assert frozen["keep"] == ["base_layers", "pins", "outline"]
    assert frozen["start"].endswith("base/6_final.odb")
    assert after.pop("files") == {"synth": before["files"]["synth"], "def": "build/dsu_top/eco/final.def",
                                  "gds": "build/dsu_top/results/asap7/dsu_top/eco/6_final.gds"}
    before.pop("files")
    assert after == before


def test_configuration_without_files_fails(tmp_path):
    text = CONFIG.read_text()
    bare = tmp_path / "dsu_top.toml"
    bare.write_text(text.replace("[files]\n", "[files_gone]\n").replace('def = "build/dsu_top/final.def"\n', ""))
    output = tmp_path / "signoff.toml"
    result = generate(bare, output)
    assert result.returncode != 0
    assert not output.exists()


def test_configuration_with_frozen_fails(tmp_path):
    frozen = tmp_path / "dsu_top.toml"
    frozen.write_text(CONFIG.read_text() + '\n[frozen]\nstart = "x.odb"\nkeep = ["pins"]\n')
    result = generate(frozen, tmp_path / "signoff.toml")
    assert result.returncode != 0
    assert "[frozen]" in result.stderr
