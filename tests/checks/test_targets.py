import os
import re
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


TOP_NETLIST = """module dsu_top (clk, tck, data, tdo_rise, tdo_fall);
 input clk;
 input tck;
 input data;
 output tdo_rise;
 output tdo_fall;

 wire tck_tree;
 wire [7:0] result;

 BUFx4_ASAP7_75t_R tck_buffer (.A(tck), .Y(tck_tree));
 DFFHQNx1_ASAP7_75t_R tap_rise (.CLK(tck_tree), .D(data), .QN(tdo_rise));
 DFFLQNx1_ASAP7_75t_R tap_fall (.CLK(tck_tree), .D(data), .QN(tdo_fall));
%s
endmodule
""" % "\n".join(" dsu_bank u_bank%d (.clk(clk), .data(data), .result(result[%d]));" % (index, index) for index in range(8))

TOP_PARASITICS = """*SPEF "IEEE 1481-1998"
*DESIGN "dsu_top"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET tck 20.0
*CONN
*P tck I
*I tck_buffer:A I
*CAP
1 tck 10.0
2 tck_buffer:A 10.0
*RES
1 tck tck_buffer:A 0.5
*END
"""

TOP_CONSTRAINTS = """create_clock -name clk -period 1250 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
"""

MODEL = """library (dsu_top) {
  time_unit : "1ps";
  lu_table_template(insertion) {
    variable_1 : input_net_transition;
    index_1("0,100,400");
  }
  pin("tck") {
    direction : input;
    clock : true;
%s
  }
}
"""

TREE_ARCS = """    timing() {
      timing_type : min_clock_tree_path;
      cell_rise(insertion) {
        values("40,40,40");
      }
    }
    timing() {
      timing_type : max_clock_tree_path;
      cell_rise(insertion) {
        values("45,45,45");
      }
    }"""


def top_build(root, models):
    build = bank_build(root)
    top = build / "dsu_top"
    results = top / "results" / "asap7" / "dsu_top" / "base"
    results.mkdir(parents=True)
    (top / "final.v").write_text(TOP_NETLIST)
    (results / "6_final.spef").write_text(TOP_PARASITICS)
    views = top / "handoff_views"
    views.mkdir()
    for corner, text in models.items():
        (views / ("dsu_top_%s.lib" % corner)).write_text(text)
    constraints = root.parent / "constraints"
    for level, text in (("dsu_bank", None), ("dsu_top", TOP_CONSTRAINTS)):
        (constraints / level).mkdir(parents=True)
        if text is None:
            shutil.copy(os.path.join(CASES, "targets_constraints", level, "func.sdc"), constraints / level / "func.sdc")
        else:
            (constraints / level / "func.sdc").write_text(text)
    return build, constraints


def top_targets(engine, build, constraints, tmp_path):
    return run("targets/targets.py", "--engine", engine, "--build", build, "--constraints", constraints, "--level", "top",
               "--result", tmp_path / "result.txt", "--work", tmp_path / "work")


def test_tck_tree_beside_the_model(engine, tmp_path):
    build, constraints = top_build(tmp_path / "build", {"slow": MODEL % TREE_ARCS, "fast": MODEL % ""})
    result = top_targets(engine, build, constraints, tmp_path)
    slow = row(result.stdout, "insertion, tck pin to flop at SS (ps)", "top")
    assert "figure" in slow and "2 flops" in slow, result.stdout + result.stderr
    assert "min_clock_tree_path 40.0 and max_clock_tree_path 45.0" in slow
    driver = float(re.search(r"the (\S+) ps of the port's driver model left out", slow).group(1))
    low, high = (float(value) for value in re.search(r"top\s+(\S+) to (\S+)", slow).groups())
    assert driver > 0 and 0 < low <= high
    assert "figure" in row(result.stdout, "skew of the tck tree at SS (ps)", "top")
    fast = row(result.stdout, "insertion, tck pin to flop at FF (ps)", "top")
    assert "FAIL" in fast and "dsu_top_fast.lib states no clock_tree_path arcs on tck" in fast
    assert result.returncode == 2


def test_tck_tree_without_models(engine, tmp_path):
    build, constraints = top_build(tmp_path / "build", {})
    result = top_targets(engine, build, constraints, tmp_path)
    for corner in ("slow", "fast"):
        line = row(result.stdout, "insertion, tck pin to flop at %s (ps)" % {"slow": "SS", "fast": "FF"}[corner], "top")
        assert "figure" in line, result.stdout + result.stderr
        assert "not compared with the model, dsu_top/handoff_views/dsu_top_%s.lib is missing" % corner in line
        assert "clock_tree_path" not in line
