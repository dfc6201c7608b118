import json

from check_runner import run

# two counters of two bits a half, their events, the clear pair and one other flop, on two chains,
# each flop with the wire of its stored bit in the toy netlist
COUNTERS = "u_control.u_event_counters."
CHAINS = [
    [(COUNTERS + "low[0]$_DFFE_PP_", "state0[0]"), (COUNTERS + "low[1]$_DFFE_PP_", "state0[1]"),
     (COUNTERS + "high[0]$_DFFE_PP_", "state0[2]"), (COUNTERS + "high[1]$_DFFE_PP_", "state0[3]"),
     (COUNTERS + "low_full[0]$_DFFE_PP_", "state0[4]"), ("event_halfwave$_SDFF_PP0_", "event0"),
     (COUNTERS + "clear_seen$_DFF_P_", "clear_seen"), ("u_other.data$_DFF_P_", "other")],
    [(COUNTERS + "low[2]$_DFFE_PP_", "state1[0]"), (COUNTERS + "low[3]$_DFFE_PP_", "state1[1]"),
     (COUNTERS + "high[2]$_DFFE_PP_", "state1[2]"), (COUNTERS + "high[3]$_DFFE_PP_", "state1[3]"),
     (COUNTERS + "low_full[1]$_DFFE_PP_", "state1[4]"), ("event_partition$_DFF_P_", "event1"),
     ("u_control.u_axi_regs.clear_toggle$_DFFE_PP_", "clear_toggle")],
]

# the variant keeps each counter's saturation flag in a spare flop that joins a chain
FLAGGED = [CHAINS[0][:5] + [("spare_g1_sdf_0", "flag0")] + CHAINS[0][5:],
           CHAINS[1][:2] + [("spare_g2_sdf_0", "flag1")] + CHAINS[1][2:]]

# the RTL of release 2.0 keeps each counter's saturation in a register of its own, on both netlists' chains
OWN = [CHAINS[0][:5] + [(COUNTERS + "saturated[0]$_SDFF_PP0_", "flag0")] + CHAINS[0][5:],
       CHAINS[1][:2] + [(COUNTERS + "saturated[1]$_SDFF_PP0_", "flag1")] + CHAINS[1][2:]]

STOP = {"wrap": "1'b0", "saturate": "stateN[4] && stateN[3:2] == 2'b11", "flag": "flagN", "own": "flagN"}
FLAG = {"right": "nextN == 5'b11111", "no_clear": "step(stateN, eventN, flagN, 1'b0) == 5'b11111", "low": "1'b0"}

TOY = """module capture_toy (clk, test_mode, scan_en, rst_n, trst_n, tck, scan_in, scan_out);
 input clk;
 input test_mode;
 input scan_en;
 input rst_n;
 input trst_n;
 input tck;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire [4:0] state0;
 wire [4:0] state1;
 wire event0;
 wire event1;
 wire clear_seen;
 wire clear_toggle;
 wire other;
 wire clear = clear_toggle ^ clear_seen;

 function automatic [4:0] step(input [4:0] state, input event_bit, input stop, input clear_bit);
   reg [1:0] high;
   reg [1:0] low;
   reg full;
   begin
     {full, high, low} = state;
     if (clear_bit) step = 5'd0;
     else if (event_bit && !stop) step = {low == 2'b10, high + {1'b0, full}, low + 2'b01};
     else step = state;
   end
 endfunction

"""


def write_toy(folder, name, counters="saturate", flag="right", other="event0 ^ clear_toggle"):
    chains = {"flag": FLAGGED, "own": OWN}.get(counters, CHAINS)
    lines = []
    for counter in range(2):
        if counters in ("flag", "own"):
            lines.append(" wire flag%d;" % counter)
        lines.append(" wire [4:0] next%d = step(state%d, event%d, %s, clear);"
                     % (counter, counter, counter, STOP[counters].replace("N", str(counter))))
        if counters in ("flag", "own"):
            lines.append(" wire flag_next%d = %s;" % (counter, FLAG[flag].replace("N", str(counter))))

    following = {"event0": "1'b0", "event1": "1'b0", "clear_seen": "clear_toggle", "clear_toggle": "clear_toggle",
                 "other": other, "flag0": "flag_next0", "flag1": "flag_next1"}
    for index, chain in enumerate(chains):
        for position, (instance, stored) in enumerate(chain):
            output = "qn%d_%d" % (index, position)
            scan = "scan_in[%d]" % index if position == 0 else "qn%d_%d" % (index, position - 1)
            following_bit = following.get(stored, stored.replace("state", "next"))
            lines.append(" wire %s;" % output)
            lines.append(" SDFHx1_ASAP7_75t_R \\%s  (.CLK(clk), .D(%s), .SE(scan_en), .SI(%s), .QN(%s));"
                         % (instance, following_bit, scan, output))
            lines.append(" assign %s = ~%s;" % (stored, output))
    lines.append(" assign scan_out = {qn1_%d, qn0_%d};" % (len(chains[1]) - 1, len(chains[0]) - 1))
    path = folder / name
    path.write_text(TOY + "\n".join(lines) + "\nendmodule\n")
    return path


def write_chains(folder, name, chains, flipped=()):
    described = []
    for index, flops in enumerate(chains):
        cells = [{"kind": "flop", "name": instance, "inverted": bool(position % 2) != (instance in flipped)}
                 for position, (instance, stored) in enumerate(flops)]
        described.append({"scan_in": "scan_in[%d]" % index, "scan_out": "scan_out[%d]" % index,
                          "inverted": bool(len(flops) % 2), "flops": len(flops), "lockups": 0, "cells": cells})
    path = folder / name
    path.write_text(json.dumps({"design": "capture_toy", "chains": described}, indent=1))
    return path


def capture(simulator, tmp_path, netlist, reference, chains=CHAINS, reference_chains=CHAINS, flipped=()):
    return run("scan_capture/scan_capture.py", "--simulator", simulator, "--name", "toy",
               "--netlist", netlist, "--chains", write_chains(tmp_path, "chains.json", chains, flipped),
               "--reference", reference, "--reference-chains", write_chains(tmp_path, "reference_chains.json", reference_chains),
               "--result", tmp_path / "result.txt", "--work", tmp_path / "work")


def wrapping(tmp_path):
    return write_toy(tmp_path, "wrap.v", counters="wrap")


def test_saturating_counters_pass(simulator, tmp_path):
    result = capture(simulator, tmp_path, write_toy(tmp_path, "saturate.v"), wrapping(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "saturation flags of the netlist only: none" in result.stdout
    assert ("PASS pattern 1, every counter at 0x3_3, events high: 5 of 5 flops as the reference, "
            "2 of 2 counters as specified, 2 where the reference wraps") in result.stdout
    assert "PASS scan_capture toy: 14 patterns" in result.stdout
    assert "PASS" in (tmp_path / "result.txt").read_text()


def test_flags_on_the_chains_pass(simulator, tmp_path):
    result = capture(simulator, tmp_path, write_toy(tmp_path, "flag.v", counters="flag"), wrapping(tmp_path), chains=FLAGGED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "saturation flags of the netlist only: counter 0 spare_g1_sdf_0, counter 1 spare_g2_sdf_0" in result.stdout
    assert ("PASS pattern 1, every counter at 0x3_3, events high: 5 of 5 flops as the reference, "
            "2 of 2 counters and 2 of 2 flags as specified, 2 where the reference wraps") in result.stdout
    assert "PASS scan_capture toy: 14 patterns, 5 flops as the reference, 2 saturation flags" in result.stdout


def test_own_flag_registers_pass(simulator, tmp_path):
    reference = write_toy(tmp_path, "own_reference.v", counters="own")
    result = run("scan_capture/scan_capture.py", "--simulator", simulator, "--name", "toy",
                 "--netlist", write_toy(tmp_path, "own.v", counters="own"), "--chains", write_chains(tmp_path, "chains.json", OWN),
                 "--reference", reference, "--reference-chains", write_chains(tmp_path, "reference_chains.json", OWN),
                 "--reference-counters", "saturate", "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("saturation flags of both netlists' counters: counter 0 u_control.u_event_counters.saturated[0], "
            "counter 1 u_control.u_event_counters.saturated[1]") in result.stdout
    assert ("PASS pattern 1, every counter at 0x3_3, events high: 5 of 5 flops as the reference, "
            "2 of 2 counters and 2 of 2 flags as specified, 0 where the reference differs") in result.stdout


def test_own_flag_register_stuck_fails(simulator, tmp_path):
    reference = write_toy(tmp_path, "own_reference.v", counters="own")
    result = run("scan_capture/scan_capture.py", "--simulator", simulator, "--name", "toy",
                 "--netlist", write_toy(tmp_path, "own_low.v", counters="own", flag="low"),
                 "--chains", write_chains(tmp_path, "chains.json", OWN),
                 "--reference", reference, "--reference-chains", write_chains(tmp_path, "reference_chains.json", OWN),
                 "--reference-counters", "saturate", "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("counter 0 (event_halfwave): loaded 0x3_3, event 1, clear 0: "
            "the flag u_control.u_event_counters.saturated[0] captures 0, the specification's next count gives 1") in result.stdout


def test_wrapping_counters_fail(simulator, tmp_path):
    result = capture(simulator, tmp_path, wrapping(tmp_path), wrapping(tmp_path))
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("counter 0 (event_halfwave): loaded 0x3_3, event 1, clear 0: the netlist captures 0x0_0 low_full 0, "
            "the specification gives 0x3_3 low_full 1") in result.stdout
    assert "PASS pattern 2, every counter at 0x3_3, events high, clear" in result.stdout
    assert "FAIL scan_capture toy" in (tmp_path / "result.txt").read_text()


def test_other_flop_fails(simulator, tmp_path):
    result = capture(simulator, tmp_path, write_toy(tmp_path, "broken.v", other="event0 ~^ clear_toggle"), wrapping(tmp_path))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "differs from the reference: u_other.data captures" in result.stdout


def test_flag_captured_wrong_fails(simulator, tmp_path):
    result = capture(simulator, tmp_path, write_toy(tmp_path, "no_clear.v", counters="flag", flag="no_clear"),
                     wrapping(tmp_path), chains=FLAGGED)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "saturation flags of the netlist only: counter 0 spare_g1_sdf_0, counter 1 spare_g2_sdf_0" in result.stdout
    assert ("counter 0 (event_halfwave): loaded 0x3_3, event 1, clear 1: "
            "the flag spare_g1_sdf_0 captures 1, the specification's next count gives 0") in result.stdout
    assert "FAIL pattern 2, every counter at 0x3_3, events high, clear" in result.stdout


def test_flag_loaded_inconsistent_fails(simulator, tmp_path):
    # the description puts one inversion too many before the flag, so it is loaded against its count
    result = capture(simulator, tmp_path, write_toy(tmp_path, "flag.v", counters="flag"), wrapping(tmp_path),
                     chains=FLAGGED, flipped=("spare_g1_sdf_0",))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_g1_sdf_0 is on the netlist's chains only and follows no counter's saturation (it captures 11" in result.stdout
    assert ("counter 0 (event_halfwave): loaded 0x3_2, event 1, clear 0: the netlist captures 0x3_2 low_full 0, "
            "the specification gives 0x3_3 low_full 1") in result.stdout


def test_unmatched_flops_fail(simulator, tmp_path):
    result = capture(simulator, tmp_path, write_toy(tmp_path, "stuck.v", counters="flag", flag="low"), wrapping(tmp_path),
                     chains=FLAGGED)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_g1_sdf_0 is on the netlist's chains only and follows no counter's saturation (it captures 00" in result.stdout

    result = capture(simulator, tmp_path, write_toy(tmp_path, "saturate.v"), write_toy(tmp_path, "flag.v", counters="flag"),
                     reference_chains=FLAGGED)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_g2_sdf_0 is on the reference's chains only" in result.stdout


def test_missing_reference_fails(simulator, tmp_path):
    result = capture(simulator, tmp_path, write_toy(tmp_path, "saturate.v"), "")
    assert result.returncode == 2
    assert "cannot run: no reference netlist" in result.stdout
    assert "FAIL" in (tmp_path / "result.txt").read_text()

    toy = write_toy(tmp_path, "saturate.v")
    result = run("scan_capture/scan_capture.py", "--simulator", simulator, "--name", "toy", "--netlist", toy,
                 "--chains", write_chains(tmp_path, "chains.json", CHAINS), "--reference", toy, "--reference-chains", "",
                 "--result", tmp_path / "result.txt", "--work", tmp_path / "work")
    assert result.returncode == 2
    assert "cannot run: no chain description of the reference" in result.stdout


def test_unfinished_simulation_fails(tmp_path):
    toy = write_toy(tmp_path, "saturate.v")
    result = capture("true", tmp_path, toy, toy)
    assert result.returncode == 2
    assert "stopped before the end of the last unload" in result.stdout
