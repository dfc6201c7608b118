import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "abstract_pins.py")

ABSTRACT = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.216 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.56 0 4.578 0.216 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 5 10 5.2 ;
    END
  END VDD
  OBS
      LAYER M5 ;
        RECT  4.512 0 4.536 0.227 ;
        RECT  4.656 0 4.68 1 ;
      LAYER M3 ;
        RECT  4.56 0 4.578 0.216 ;
      LAYER M6 ;
        RECT  1 1 9 9 ;
  END
END block
END LIBRARY
"""


def run(tmp_path, text):
    source = tmp_path / "edge.lef"
    source.write_text(text)
    output = tmp_path / "block.lef"
    result = subprocess.run([sys.executable, SCRIPT, str(source), "-o", str(output)], capture_output=True, text=True)
    return result, output


def section(text, start, end):
    return text[text.index(start):text.index(end)]


def test_stubs_move_into_their_pins(tmp_path):
    result, output = run(tmp_path, ABSTRACT)
    assert result.returncode == 0, result.stdout + result.stderr
    text = output.read_text()
    assert "RECT  4.512 0 4.536 0.227 ;" in section(text, "PIN clk", "END clk")
    assert "RECT  4.56 0 4.578 0.216 ;" in section(text, "PIN rst_n", "END rst_n")
    obstructions = section(text, "  OBS", "END block")
    assert "4.512 0 4.536 0.227" not in obstructions
    assert "4.56 0 4.578 0.216" not in obstructions
    assert "RECT  4.656 0 4.68 1 ;" in obstructions
    assert "RECT  1 1 9 9 ;" in obstructions
    assert "2 obstruction rectangles moved into 2 of 2 pins" in result.stdout


def test_shape_over_two_pins_fails(tmp_path):
    broken = ABSTRACT.replace("RECT  4.656 0 4.68 1 ;", "RECT  4.5 0 4.6 0.3 ;").replace(
        "LAYER M3 ;\n        RECT  4.56 0 4.578 0.216 ;\n    END", "LAYER M5 ;\n        RECT  4.56 0 4.578 0.216 ;\n    END")
    result, output = run(tmp_path, broken)
    assert result.returncode != 0
    assert "overlaps the pins clk rst_n" in result.stderr
    assert not output.exists()


def test_unread_shape_fails(tmp_path):
    broken = ABSTRACT.replace("RECT  1 1 9 9 ;", "POLYGON 1 1 9 1 9 9 1 9 ;")
    result, output = run(tmp_path, broken)
    assert result.returncode != 0
    assert "unparsed shape" in result.stderr


def test_abstract_without_obstructions_fails(tmp_path):
    broken = ABSTRACT[:ABSTRACT.index("  OBS")] + "END block\nEND LIBRARY\n"
    result, output = run(tmp_path, broken)
    assert result.returncode != 0
