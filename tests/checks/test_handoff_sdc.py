"""The hand-off constraints' writer and check on a netlist of a few kit cells and a sign-off run written here."""
import os
import subprocess

import pytest

from check_runner import ROOT, run

CELL = "_ASAP7_75t_R"
NETLIST = ("module tiny (clk, test_mode, a, b, y);\n input clk;\n input test_mode;\n input [1:0] a;\n input b;\n"
           " output y;\n wire n0, n1, n2, n3;\n"
           f" DFFHQNx1{CELL} r0 (.CLK(clk), .D(a[0]), .QN(n0));\n"
           f" DFFHQNx1{CELL} r1 (.CLK(clk), .D(a[1]), .QN(n1));\n"
           f" NAND3xp33{CELL} g0 (.A(n0), .B(n1), .C(b), .Y(n2));\n"
           f" AND2x2{CELL} g1 (.A(n2), .B(test_mode), .Y(n3));\n"
           f" DFFHQNx1{CELL} r2 (.CLK(clk), .D(n3), .QN(y));\n"
           "endmodule\n")


def port_delays(ports, reference="r0/CLK", budget=0.8):
    lines = []
    for port in ports:
        for bound, value in (("min", 0.0), ("max", budget)):
            lines.append("set_input_delay %.6f -clock [get_clocks {clk}] -%s -add_delay -reference_pin [get_pins {%s}] "
                         "[get_ports {%s}]" % (value, bound, reference, port))
    for bound, value in (("min", 0.0), ("max", 0.5)):
        lines.append("set_output_delay %.6f -clock [get_clocks {clk}] -%s -add_delay -reference_pin [get_pins {%s}] "
                     "[get_ports {y}]" % (value, bound, reference))
    return lines


# sign-off's own write of what it held, in ns
def effective(ports=("a[0]", "a[1]", "b"), reference="r0/CLK"):
    lines = ["current_design tiny",
             "create_clock -name clk -period 1.250000 [get_ports {clk}]",
             "set_clock_uncertainty -setup 0.040000 clk",
             "set_clock_uncertainty -hold 0.010000 clk",
             "set_propagated_clock [get_clocks {clk}]"]
    lines += port_delays(ports, reference)
    lines += ["set_load -pin_load 10.000000 [get_ports {y}]",
              "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 "
              "-input_transition_fall 0.000000 [get_ports {b}]",
              "set_case_analysis 0 [get_ports {test_mode}]",
              "set_timing_derate -early 0.950000",
              "set_timing_derate -late 1.050000"]
    return "\n".join(lines) + "\n"


def signoff_run(folder, text, modes=("func",)):
    (folder / "layout").mkdir(parents=True)
    (folder / "layout" / "final.v").write_text(NETLIST)
    for mode in modes:
        (folder / "timing" / mode / "SS").mkdir(parents=True)
        if text is not None:
            (folder / "timing" / mode / "SS" / "effective.sdc").write_text(text)
    return folder


def write(engine, run_folder, out, work):
    command = ["python3", os.path.join(ROOT, "flow", "scripts", "handoff_sdc.py"), "--run", str(run_folder),
               "--netlist", str(run_folder / "layout" / "final.v"), "--out", str(out), "--engine", engine,
               "--jobs", "2", "--work", str(work)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def handoff(tmp_path, files):
    level = tmp_path / "handoff" / "tiny"
    (level / "constraints").mkdir(parents=True)
    (level / "tiny.v").write_text(NETLIST)
    for name, text in files.items():
        (level / "constraints" / name).write_text(text)
    return level


def check(engine, tmp_path, level, run_folder):
    return run("handoff_sdc/handoff_sdc.py", "--name", "tiny", "--handoff", level, "--signoff", run_folder,
               "--engine", engine, "--jobs", 2, "--result", tmp_path / "result.txt", "--work", tmp_path / "work")


@pytest.fixture(scope="module")
def written(engine, tmp_path_factory):
    folder = tmp_path_factory.mktemp("written")
    run_folder = signoff_run(folder / "signoff" / "tiny", effective())
    result = write(engine, run_folder, folder / "out", folder / "work")
    assert result.returncode == 0, result.stdout + result.stderr
    return run_folder, (folder / "out" / "func_slow.sdc").read_text()


def test_written_file_is_in_ps_and_passes(engine, tmp_path, written):
    run_folder, text = written
    lines = text.splitlines()
    assert lines[0].startswith("# tiny, mode func, corner slow:") and "times in ps, capacitance in fF" in lines[0]
    assert lines[1] == "set_units -time ps -capacitance fF"
    assert "-period 1250.000000" in text and "set_input_delay 800.000000" in text
    assert "generated-by" not in text and "libraries:" not in text
    result = check(engine, tmp_path, handoff(tmp_path, {"func_slow.sdc": text}), run_folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS handoff_sdc tiny: 1 files read alone" in result.stdout


def test_file_that_sources_another_fails(engine, tmp_path, written):
    run_folder, text = written
    (tmp_path / "ports.sdc").write_text(text)
    project_like = ("set core_period 1250\ncreate_clock -name clk -period $core_period [get_ports clk]\n"
                    "set here [file dirname [info script]]\nsource $here/../../../ports.sdc\n")
    result = check(engine, tmp_path, handoff(tmp_path, {"func_slow.sdc": project_like}), run_folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "func_slow.sdc: line 4: sources another file" in result.stdout
    assert "variable reference $core_period" in result.stdout


def test_port_without_delays_fails(engine, tmp_path):
    run_folder = signoff_run(tmp_path / "signoff" / "tiny", effective(ports=("a[0]", "a[1]")))
    assert write(engine, run_folder, tmp_path / "out", tmp_path / "writer").returncode == 0
    level = handoff(tmp_path, {"func_slow.sdc": (tmp_path / "out" / "func_slow.sdc").read_text()})
    result = check(engine, tmp_path, level, run_folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "input ports without a -min and a -max input delay against a clock: 1, first b without -min and -max" in result.stdout


def test_other_reference_pin_fails(engine, tmp_path, written):
    run_folder, text = written
    result = check(engine, tmp_path, handoff(tmp_path, {"func_slow.sdc": text.replace("{r0/CLK}", "{r1/CLK}")}), run_folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "reference pins other than sign-off's: 16, first input a[0] max fall from clk against r1/CLK, sign-off r0/CLK" in result.stdout


def test_period_in_ns_read_as_ps_fails(engine, tmp_path, written):
    run_folder, _ = written
    copied = "set_units -time ps -capacitance fF\n" + effective()
    result = check(engine, tmp_path, handoff(tmp_path, {"func_slow.sdc": copied}), run_folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clock clk: period 1.25 ps, sign-off 1250.0 ps" in result.stdout
    assert "port delays other than sign-off's times 1000" in result.stdout


def test_mode_without_its_file_fails(engine, tmp_path, written):
    _, text = written
    run_folder = signoff_run(tmp_path / "signoff" / "tiny", effective(), modes=("func", "shift"))
    result = check(engine, tmp_path, handoff(tmp_path, {"func_slow.sdc": text}), run_folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "sign-off timed mode shift at SS, and the hand-off has no shift_slow.sdc" in result.stdout


def test_unfinished_signoff_cannot_run(engine, tmp_path, written):
    _, text = written
    run_folder = signoff_run(tmp_path / "signoff" / "tiny", None)
    result = check(engine, tmp_path, handoff(tmp_path, {"func_slow.sdc": text}), run_folder)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run: mode func has no effective.sdc" in result.stdout
    assert write(engine, run_folder, tmp_path / "out", tmp_path / "writer").returncode == 2


def test_writer_refuses_a_warning(engine, tmp_path):
    run_folder = signoff_run(tmp_path / "signoff" / "tiny", effective(reference="r9/CLK"))
    result = write(engine, run_folder, tmp_path / "out", tmp_path / "writer")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "warnings or errors" in result.stderr and "r9/CLK" in result.stderr
    assert not (tmp_path / "out").exists()


def test_warning_on_read_fails(engine, tmp_path, written):
    run_folder, text = written
    result = check(engine, tmp_path, handoff(tmp_path, {"func_slow.sdc": text.replace("{r0/CLK}", "{r9/CLK}")}), run_folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "func_slow.sdc: read_sdc: [WARNING" in result.stdout and "r9/CLK" in result.stdout
