import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "flow", "scripts", "write_bist.py")


def run(bank_def, top_def, output):
    return subprocess.run([sys.executable, SCRIPT, "--bank-def", bank_def, "--top-def", top_def, "-o", output],
                          capture_output=True, text=True)


def test_description(tmp_path):
    output = tmp_path / "bist.json"
    result = run(os.path.join(CASES, "bist_bank.def"), os.path.join(CASES, "top_good.def"), str(output))
    assert result.returncode == 0, result.stdout + result.stderr
    description = json.load(open(output))
    assert description["cycles"] == 641
    bits = {entry["result_bit"]: entry for entry in description["memories"]}
    assert sorted(bits) == list(range(40))
    assert bits[17]["instance"] == "u_bank3/u_desc/u_macro"
    assert bits[39]["master"] == "fakeregfile_64x64" and bits[39]["bank_orient"] == "FS"


def test_bank_without_memories_fails(tmp_path):
    result = run(os.path.join(CASES, "bank_good.def"), os.path.join(CASES, "top_good.def"), str(tmp_path / "bist.json"))
    assert result.returncode != 0
    assert "has no memory in" in result.stdout + result.stderr


def test_top_missing_a_bank_fails(tmp_path):
    text = open(os.path.join(CASES, "top_good.def")).read()
    broken = tmp_path / "top.def"
    broken.write_text(text.replace("- u_bank5 dsu_bank", "- u_spare dsu_bank"))
    result = run(os.path.join(CASES, "bist_bank.def"), str(broken), str(tmp_path / "bist.json"))
    assert result.returncode != 0
    assert "not u_bank0 to u_bank7" in result.stdout + result.stderr
