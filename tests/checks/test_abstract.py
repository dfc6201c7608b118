import os
import subprocess

import pytest

from check_runner import ROOT

PYTHON = os.environ.get("PYTHON_EXE", "python3")
SCRIPT = os.path.join(ROOT, "checks", "abstract", "compare_abstract.py")

# a 10 x 10 um block: pin a on M3 at the west edge, a wire on M4 under an obstruction at the south edge
GDS = """
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("toy")
def um(*values):
    return db.Box(*(int(value / layout.dbu) for value in values))
cell.shapes(layout.layer(235, 0)).insert(um(0, 0, 10, 10))
cell.shapes(layout.layer(30, 0)).insert(um(0, 4, 2, 4.024))
cell.shapes(layout.layer(30, 2)).insert(db.Text("a", db.Trans(int(0.1 / layout.dbu), int(4.012 / layout.dbu))))
cell.shapes(layout.layer(40, 0)).insert(um(3, 0.2, 7, 0.224))
layout.write(sys.argv[1])
"""

LEF = """VERSION 5.8 ;
MACRO toy
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  {pin} ;
    END
  END a
  OBS
    LAYER M3 ;
      RECT  0.216 4 2 4.024 ;
{obstruction}  END
END toy
END LIBRARY
"""
GOOD_PIN = "0 4 0.216 4.024"
GOOD_OBSTRUCTION = "    LAYER M4 ;\n      RECT  3 0.2 7 0.224 ;\n"


@pytest.fixture(scope="module")
def gds(tmp_path_factory):
    path = tmp_path_factory.mktemp("abstract") / "toy.gds"
    result = subprocess.run([PYTHON, "-c", GDS, str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail("cannot write the toy GDS with %s: %s" % (PYTHON, result.stderr))
    return path


def compare(tmp_path, gds, pin=GOOD_PIN, obstruction=GOOD_OBSTRUCTION):
    lef = tmp_path / "toy.lef"
    lef.write_text(LEF.format(pin=pin, obstruction=obstruction))
    return subprocess.run([PYTHON, SCRIPT, "--lef", str(lef), "--gds", str(gds), "--result", str(tmp_path / "result.txt")],
                          cwd=ROOT, capture_output=True, text=True)


def test_matching_abstract_passes(tmp_path, gds):
    result = compare(tmp_path, gds)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS abstract toy" in result.stdout


def test_moved_pin_fails(tmp_path, gds):
    result = compare(tmp_path, gds, pin="0 5 0.216 5.024")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pin a: M3 (0 5 0.216 5.024) is not on M3 metal" in result.stdout


def test_missing_obstruction_fails(tmp_path, gds):
    result = compare(tmp_path, gds, obstruction="")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "M4: 1 pieces of edge metal outside every pin and obstruction" in result.stdout


def test_missing_gds_fails(tmp_path):
    result = compare(tmp_path, tmp_path / "none.gds")
    assert result.returncode == 2
    assert "is missing" in result.stdout
