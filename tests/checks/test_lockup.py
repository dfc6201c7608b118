"""The lockup check on small netlists written here, each with one fault or none."""
from check_runner import run

CELL = "_ASAP7_75t_R"


def flop(name, clock, si, qn):
    return f" SDFHx1{CELL} {name} (.CLK({clock}), .D(d_{name}), .SE(scan_en), .SI({si}), .QN({qn}));\n"


def netlist(body, extra_ports=""):
    return ("module dut (clk, scan_en, enable, scan_in, scan_out%s);\n" % extra_ports
            + " input clk;\n input scan_en;\n input enable;\n input [0:0] scan_in;\n output [0:0] scan_out;\n"
            + body
            + " assign scan_out[0] = tail;\nendmodule\n")


# the clock tree: two leaves of clk behind buffers, and a gated branch
TREE = (f" BUFx4{CELL} root_buf (.A(clk), .Y(clk_trunk));\n"
        f" BUFx2{CELL} leaf_a (.A(clk_trunk), .Y(clk_leaf_a));\n"
        f" BUFx2{CELL} leaf_b (.A(clk_trunk), .Y(clk_leaf_b));\n"
        f" ICGx1{CELL} gate (.CLK(clk_trunk), .ENA(enable), .SE(scan_en), .GCLK(gated));\n"
        f" BUFx2{CELL} leaf_g (.A(gated), .Y(gated_leaf));\n")


def check(tmp_path, text, *blocks):
    path = tmp_path / "dut.v"
    path.write_text(text)
    arguments = ["--name", "test", "--netlist", path, "--result", tmp_path / "result.txt"]
    for name, block in blocks:
        block_path = tmp_path / (name + ".v")
        block_path.write_text(block)
        arguments += ["--block", "%s=%s" % (name, block_path)]
    return run("lockup/lockup.py", *arguments)


def test_latched_crossing_passes(tmp_path):
    body = (TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1") + flop("f2", "clk_leaf_b", "n1", "n2")
            + f" DLLx1{CELL} latch (.CLK(clk_leaf_b), .D(n2), .Q(n3));\n"
            + f" BUFx2{CELL} scan_buf (.A(n3), .Y(n4));\n"
            + flop("f3", "gated_leaf", "n4", "tail"))
    result = check(tmp_path, netlist(body))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS lockup test: 1 crossings, 1 lockup latches, 0 crossings without one" in result.stdout


def test_crossing_without_latch_fails(tmp_path):
    body = TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1") + flop("f2", "gated_leaf", "n1", "tail")
    result = check(tmp_path, netlist(body))
    assert result.returncode == 1
    assert "no lockup latch at f1 (clk) -> f2 (gated from gate/GCLK)" in result.stdout


def test_latch_on_other_branch_fails(tmp_path):
    body = (TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1")
            + f" DLLx1{CELL} latch (.CLK(gated_leaf), .D(n1), .Q(n2));\n"
            + flop("f2", "gated_leaf", "n2", "tail"))
    result = check(tmp_path, netlist(body))
    assert result.returncode == 1
    assert "latch latch is clocked on gated from gate/GCLK, the flop ahead of it f1 on clk" in result.stdout


def test_latch_open_while_high_fails(tmp_path):
    body = (TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1")
            + f" DHLx1{CELL} latch (.CLK(clk_leaf_a), .D(n1), .Q(n2));\n"
            + flop("f2", "gated_leaf", "n2", "tail"))
    result = check(tmp_path, netlist(body))
    assert result.returncode == 1
    assert "is not transparent while its clock is low" in result.stdout


def test_inverted_clock_is_another_branch(tmp_path):
    body = (TREE + f" INVx2{CELL} inv (.A(clk_trunk), .Y(clk_n));\n"
            + flop("f1", "clk_leaf_a", "scan_in[0]", "n1") + flop("f2", "clk_n", "n1", "tail"))
    result = check(tmp_path, netlist(body))
    assert result.returncode == 1
    assert "f2 (clk, inverted)" in result.stdout


BLOCK = ("module blk (clk, scan_en, scan_in, scan_out);\n input clk;\n input scan_en;\n input [0:0] scan_in;\n"
         " output [0:0] scan_out;\n" + flop("b1", "clk", "scan_in[0]", "b_n1") + flop("b2", "clk", "b_n1", "b_n2")
         + " assign scan_out[0] = b_n2;\nendmodule\n")


def test_block_entry_without_latch_fails(tmp_path):
    body = (TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1")
            + " blk u_blk (.clk(clk_leaf_b), .scan_en(scan_en), .scan_in({n1}), .scan_out({tail}));\n")
    result = check(tmp_path, netlist(body), ("blk", BLOCK))
    assert result.returncode == 1
    assert "no lockup latch at entry into u_blk scan_in[0] after f1" in result.stdout


def test_block_entry_with_latch_passes(tmp_path):
    body = (TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1")
            + f" DLLx1{CELL} latch (.CLK(clk_leaf_a), .D(n1), .Q(n2));\n"
            + " blk u_blk (.clk(clk_leaf_b), .scan_en(scan_en), .scan_in({n2}), .scan_out({tail}));\n")
    result = check(tmp_path, netlist(body), ("blk", BLOCK))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 flops, 1 of this level's on 1 branches and 2 in blocks" in (tmp_path / "result.txt").read_text()


def test_block_without_netlist_fails(tmp_path):
    body = (TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1")
            + " blk u_blk (.clk(clk_leaf_b), .scan_en(scan_en), .scan_in({n1}), .scan_out({tail}));\n")
    result = check(tmp_path, netlist(body))
    assert result.returncode == 2
    assert "whose netlist is not given" in result.stdout


def test_open_chain_fails(tmp_path):
    body = TREE + flop("f1", "clk_leaf_a", "scan_in[0]", "n1") + flop("f2", "clk_leaf_a", "other", "tail")
    result = check(tmp_path, netlist(body))
    assert result.returncode == 2
    assert "forks or stops after 1 elements" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run("lockup/lockup.py", "--name", "test", "--netlist", tmp_path / "none.v", "--result", tmp_path / "r.txt")
    assert result.returncode == 2
    assert "FAIL lockup test" in result.stdout
