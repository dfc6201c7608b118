"""The lumped wire margin of the Liberty models (flow/scripts/model_margin.py)."""

import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "model_margin")
SCRIPT = os.path.join(ROOT, "flow", "scripts", "model_margin.py")
sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))

import model_margin  # noqa: E402


@pytest.fixture(scope="session")
def engine():
    """The timing engine from the tool make include, unless the environment sets it."""
    value = os.environ.get("OPENROAD_EXE", "").strip()
    if not value:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-", "print", "ROOT=" + ROOT],
                                input="include tools/tools.mk\nprint:\n\t@echo $(OPENROAD_EXE)\n", cwd=ROOT,
                                capture_output=True, text=True)
        value = result.stdout.strip()
        if result.returncode != 0 or not value:
            pytest.fail("OPENROAD_EXE is not defined by tools/tools.mk: %s" % result.stderr.strip())
    return value


def run_margin(engine, tmp_path, spef="long_input.spef", model="dsu_bank_slow.lib"):
    copy = tmp_path / "dsu_bank_slow.lib"
    if os.path.isfile(os.path.join(CASES, model)):
        shutil.copy(os.path.join(CASES, model), copy)
    result = subprocess.run(["python3", SCRIPT, "--engine", engine, "--model", str(copy), "--top", "dsu_bank",
                             "--netlist", os.path.join(CASES, "dsu_bank.v"), "--spef", os.path.join(CASES, spef),
                             "--corner", "slow", "--table", str(tmp_path / "margin.txt"), "--work", str(tmp_path / "work")],
                            cwd=ROOT, capture_output=True, text=True)
    return result, copy


def hold_values(text, pin):
    body = text[text.index('pin("%s")' % pin):]
    body = body[:body.index('pin("', 10)]
    hold = body[body.index("hold_rising"):]
    return [[float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", re.search(r"%s\(constraint\)\s*\{\s*values\(([^)]*)\)" % kind,
                                                                               hold).group(1))]
            for kind in ("rise_constraint", "fall_constraint")]


def test_long_input_wire_raises_the_hold(engine, tmp_path):
    result, model = run_margin(engine, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    table = (tmp_path / "margin.txt").read_text().splitlines()
    row = [line.split() for line in table if line.startswith("data ")][0]
    flat_rise, flat_fall, lumped_rise, lumped_fall, rise, fall = map(float, row[1:])
    # the driver into 15.6 fF lumped is later than into the resistive wire, and the margin is the difference
    assert lumped_rise > flat_rise and lumped_fall > flat_fall
    # the table's arrivals are rounded to 0.1 ps, the margins taken before that
    assert rise == pytest.approx(lumped_rise - flat_rise, abs=0.11) and rise > 5.0
    assert fall == pytest.approx(lumped_fall - flat_fall, abs=0.11) and fall > 5.0
    text = model.read_text()
    assert "raised by the lumped wire margin" in text.splitlines()[0]
    rises, falls = hold_values(text, "data")
    assert rises == pytest.approx([16 + rise] * 3) and falls == pytest.approx([16 + fall] * 3)
    # setup is left as written
    assert 'timing_type : setup_rising;\n        rise_constraint(constraint) {\n          values("25,25,25");' in text


def test_short_wire_needs_little_margin(engine, tmp_path):
    shutil.copy(os.path.join(ROOT, "tests", "cases", "checks", "liberty_views", "dsu_bank_slow.lib"), tmp_path / "short.lib")
    result = subprocess.run(["python3", SCRIPT, "--engine", engine, "--model", str(tmp_path / "short.lib"), "--top", "dsu_bank",
                             "--netlist", os.path.join(CASES, "dsu_bank.v"),
                             "--spef", os.path.join(ROOT, "tests", "cases", "checks", "flat_build", "dsu_bank", "results",
                                                    "asap7", "dsu_bank", "base", "6_final.spef"),
                             "--corner", "slow", "--table", str(tmp_path / "margin.txt"), "--work", str(tmp_path / "work")],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    # the toy's data net has no parasitics: the model's pin capacitance against the register's leaves well under a ps
    largest = float(re.search(r"largest (\S+) ps", result.stdout).group(1))
    assert largest < 1.0
    rises, falls = hold_values((tmp_path / "short.lib").read_text(), "data")
    assert max(rises + falls) <= 16.0 + largest


def test_missing_parasitics_fail(engine, tmp_path):
    result, _ = run_margin(engine, tmp_path, spef="absent.spef")
    assert result.returncode == 1
    assert "absent.spef is missing" in result.stderr


def test_missing_model_fails(engine, tmp_path):
    result, _ = run_margin(engine, tmp_path, model="absent.lib")
    assert result.returncode == 1
    assert "dsu_bank_slow.lib is missing" in result.stderr


def test_only_hold_groups_of_the_named_pins_change():
    text = '''library (x) {
  cell ("x") {
    pin("a") {
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(t) {
          values("1, -2.5", \\
                 "3e1, 4");
        }
        fall_constraint(t) {
          values("5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(t) {
          values("7");
        }
      }
    }
    pin("b") {
      timing() {
        timing_type : hold_rising;
        rise_constraint(t) {
          values("9");
        }
      }
    }
  }
}
'''
    raised, done = model_margin.raise_holds(text, {"a": (1.5, 0.5)})
    assert done == {"a"}
    assert 'values("2.5, -1", \\\n                 "31.5, 5.5");' in raised
    assert 'values("5.5");' in raised
    assert 'values("7");' in raised and 'values("9");' in raised
    assert raised.count("values(") == text.count("values(")
