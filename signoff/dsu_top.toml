include = "signoff/dsu_top.limits.toml"
design = "designs/dsu_top.json"
patience = 2

[files]
synth = "build/dsu_top/synth/dsu_top.v"
def = "build/dsu_top/final.def"
gds = "build/dsu_top/results/asap7/dsu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsu_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dsu_top/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/dsu_top/tap.sdc"]

[[macro]]
name = "dsu_bank"
lef = "build/dsu_bank/views/dsu_bank.lef"
gds = "build/dsu_bank/results/asap7/dsu_bank/base/6_final.gds"
lib = { slow = "build/dsu_bank/views/dsu_bank_slow.lib", typical = "build/dsu_bank/views/dsu_bank_typical.lib", fast = "build/dsu_bank/views/dsu_bank_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so rst_n drives every synchronous reset directly and the tester holds it steady around each capture edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["*u_core_reset_sync*"]
reason = "two-stage synchronizer on clk, followed by the release register, for the core and register-interface resets"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_input_skid.entry*", "u_input_skid.count*", "u_input_skid.room", "u_input_skid.write_pointer*",
      "u_gather.east_*", "u_gather.room", "u_miss_arbiter.offered", "u_fill_path.arrived_open",
      "u_control.u_axi_regs.write_*", "u_control.u_axi_regs.read_pending", "u_control.u_axi_regs.read_word*",
      "u_control.u_axi_regs.released", "event_halfwave", "event_record", "event_stall"]
modes = ["func", "mbist", "tap"]
reason = "rst_n closes the half-wave, record, line-request, fill and register-interface ports through gates with no register between, so the registers that take a transfer at those ports, and the register interface's release register, see it unsynchronized; each can go metastable only at the fall of rst_n, while the gates already hold its port closed, and the synchronized reset clears the state behind them from the third edge; at the rise the synchronized reset still holds the gates and the release register, so no port opens on the raw edge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "one retiming flop on tck, whose output has a whole tck period to settle before the test access port samples it; a second stage would hold the port in Test-Logic-Reset through the first tck edge after trst_n rises"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tap.bist_request_n"]
reason = "RUN_BIST request, a level held by the test access port in Run-Test/Idle, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_bist_ctrl.bist_done"]
reason = "BIST done flag into a two-stage synchronizer on tck"

[[crossing]]
scheme = "qualified"
from = ["*u_bist_ctrl.bist_result"]
reason = "BIST results, held from the end of a run until the next request and captured on tck only while the synchronized done flag is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains in the layout; the scan ports stand in the RTL with the outputs tied low"

[[inserted]]
hold = { "u_bank*/scan_in" = 0 }
stage = "layout"
reason = "in the layout each bank's scan inputs are fed by a run of the spine's chain through a lockup latch, not by the scan_in ports, and with scan_en low the bank never reads them"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "scan lockup latches where a chain crosses into a bank or onto another clock branch"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register interface answers OKAY (0) or SLVERR (2) only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word and byte lanes are chosen by axi_wstrb, so address bits 1 and 0 are ignored"

# Bumps at 50 um pitch over the whole block, VDD and VSS in a checkerboard. Each feeds the M9 straps of its own
# net under its 16 um pad. The sources are generated for the 311.04 um outline and the M8 and M9 straps
# (flow/top/config.mk) by
# TOP_UPPER_WIDTH=2.0 TOP_UPPER_PERIOD=6.25 tclsh flow/scripts/top_bumps.tcl 311.04
[power]
mode = "func"
workload = "test=workload_uniform"
sources.VDD = [
  ["M9", 3.958, 1.520], ["M9", 3.958, 5.520], ["M9", 3.958, 9.520], ["M9", 10.208, 1.520], ["M9", 10.208, 5.520], ["M9", 10.208, 9.520],
  ["M9", 3.958, 101.520], ["M9", 3.958, 105.520], ["M9", 3.958, 109.520], ["M9", 10.208, 101.520], ["M9", 10.208, 105.520], ["M9", 10.208, 109.520],
  ["M9", 3.958, 201.520], ["M9", 3.958, 205.520], ["M9", 3.958, 209.520], ["M9", 10.208, 201.520], ["M9", 10.208, 205.520], ["M9", 10.208, 209.520],
  ["M9", 3.958, 301.520], ["M9", 3.958, 305.520], ["M9", 3.958, 309.520], ["M9", 10.208, 301.520], ["M9", 10.208, 305.520], ["M9", 10.208, 309.520],
  ["M9", 47.708, 51.520], ["M9", 47.708, 55.520], ["M9", 47.708, 59.520], ["M9", 53.958, 51.520], ["M9", 53.958, 55.520], ["M9", 53.958, 59.520], ["M9", 60.208, 51.520], ["M9", 60.208, 55.520], ["M9", 60.208, 59.520],
  ["M9", 47.708, 151.520], ["M9", 47.708, 155.520], ["M9", 47.708, 159.520], ["M9", 53.958, 151.520], ["M9", 53.958, 155.520], ["M9", 53.958, 159.520], ["M9", 60.208, 151.520], ["M9", 60.208, 155.520], ["M9", 60.208, 159.520],
  ["M9", 47.708, 251.520], ["M9", 47.708, 255.520], ["M9", 47.708, 259.520], ["M9", 53.958, 251.520], ["M9", 53.958, 255.520], ["M9", 53.958, 259.520], ["M9", 60.208, 251.520], ["M9", 60.208, 255.520], ["M9", 60.208, 259.520],
  ["M9", 97.708, 1.520], ["M9", 97.708, 5.520], ["M9", 97.708, 9.520], ["M9", 103.958, 1.520], ["M9", 103.958, 5.520], ["M9", 103.958, 9.520], ["M9", 110.208, 1.520], ["M9", 110.208, 5.520], ["M9", 110.208, 9.520],
  ["M9", 97.708, 101.520], ["M9", 97.708, 105.520], ["M9", 97.708, 109.520], ["M9", 103.958, 101.520], ["M9", 103.958, 105.520], ["M9", 103.958, 109.520], ["M9", 110.208, 101.520], ["M9", 110.208, 105.520], ["M9", 110.208, 109.520],
  ["M9", 97.708, 201.520], ["M9", 97.708, 205.520], ["M9", 97.708, 209.520], ["M9", 103.958, 201.520], ["M9", 103.958, 205.520], ["M9", 103.958, 209.520], ["M9", 110.208, 201.520], ["M9", 110.208, 205.520], ["M9", 110.208, 209.520],
  ["M9", 97.708, 301.520], ["M9", 97.708, 305.520], ["M9", 97.708, 309.520], ["M9", 103.958, 301.520], ["M9", 103.958, 305.520], ["M9", 103.958, 309.520], ["M9", 110.208, 301.520], ["M9", 110.208, 305.520], ["M9", 110.208, 309.520],
  ["M9", 147.708, 51.520], ["M9", 147.708, 55.520], ["M9", 147.708, 59.520], ["M9", 153.958, 51.520], ["M9", 153.958, 55.520], ["M9", 153.958, 59.520], ["M9", 160.208, 51.520], ["M9", 160.208, 55.520], ["M9", 160.208, 59.520],
  ["M9", 147.708, 151.520], ["M9", 147.708, 155.520], ["M9", 147.708, 159.520], ["M9", 153.958, 151.520], ["M9", 153.958, 155.520], ["M9", 153.958, 159.520], ["M9", 160.208, 151.520], ["M9", 160.208, 155.520], ["M9", 160.208, 159.520],
  ["M9", 147.708, 251.520], ["M9", 147.708, 255.520], ["M9", 147.708, 259.520], ["M9", 153.958, 251.520], ["M9", 153.958, 255.520], ["M9", 153.958, 259.520], ["M9", 160.208, 251.520], ["M9", 160.208, 255.520], ["M9", 160.208, 259.520],
  ["M9", 197.708, 1.520], ["M9", 197.708, 5.520], ["M9", 197.708, 9.520], ["M9", 203.958, 1.520], ["M9", 203.958, 5.520], ["M9", 203.958, 9.520], ["M9", 210.208, 1.520], ["M9", 210.208, 5.520], ["M9", 210.208, 9.520],
  ["M9", 197.708, 101.520], ["M9", 197.708, 105.520], ["M9", 197.708, 109.520], ["M9", 203.958, 101.520], ["M9", 203.958, 105.520], ["M9", 203.958, 109.520], ["M9", 210.208, 101.520], ["M9", 210.208, 105.520], ["M9", 210.208, 109.520],
  ["M9", 197.708, 201.520], ["M9", 197.708, 205.520], ["M9", 197.708, 209.520], ["M9", 203.958, 201.520], ["M9", 203.958, 205.520], ["M9", 203.958, 209.520], ["M9", 210.208, 201.520], ["M9", 210.208, 205.520], ["M9", 210.208, 209.520],
  ["M9", 197.708, 301.520], ["M9", 197.708, 305.520], ["M9", 197.708, 309.520], ["M9", 203.958, 301.520], ["M9", 203.958, 305.520], ["M9", 203.958, 309.520], ["M9", 210.208, 301.520], ["M9", 210.208, 305.520], ["M9", 210.208, 309.520],
  ["M9", 247.708, 51.520], ["M9", 247.708, 55.520], ["M9", 247.708, 59.520], ["M9", 253.958, 51.520], ["M9", 253.958, 55.520], ["M9", 253.958, 59.520], ["M9", 260.207, 51.520], ["M9", 260.207, 55.520], ["M9", 260.207, 59.520],
  ["M9", 247.708, 151.520], ["M9", 247.708, 155.520], ["M9", 247.708, 159.520], ["M9", 253.958, 151.520], ["M9", 253.958, 155.520], ["M9", 253.958, 159.520], ["M9", 260.207, 151.520], ["M9", 260.207, 155.520], ["M9", 260.207, 159.520],
  ["M9", 247.708, 251.520], ["M9", 247.708, 255.520], ["M9", 247.708, 259.520], ["M9", 253.958, 251.520], ["M9", 253.958, 255.520], ["M9", 253.958, 259.520], ["M9", 260.207, 251.520], ["M9", 260.207, 255.520], ["M9", 260.207, 259.520],
  ["M9", 297.707, 1.520], ["M9", 297.707, 5.520], ["M9", 297.707, 9.520], ["M9", 303.957, 1.520], ["M9", 303.957, 5.520], ["M9", 303.957, 9.520],
  ["M9", 297.707, 101.520], ["M9", 297.707, 105.520], ["M9", 297.707, 109.520], ["M9", 303.957, 101.520], ["M9", 303.957, 105.520], ["M9", 303.957, 109.520],
  ["M9", 297.707, 201.520], ["M9", 297.707, 205.520], ["M9", 297.707, 209.520], ["M9", 303.957, 201.520], ["M9", 303.957, 205.520], ["M9", 303.957, 209.520],
  ["M9", 297.707, 301.520], ["M9", 297.707, 305.520], ["M9", 297.707, 309.520], ["M9", 303.957, 301.520], ["M9", 303.957, 305.520], ["M9", 303.957, 309.520],
]
sources.VSS = [
  ["M9", 7.083, 51.520], ["M9", 7.083, 55.520], ["M9", 7.083, 59.520], ["M9", 13.333, 51.520], ["M9", 13.333, 55.520], ["M9", 13.333, 59.520],
  ["M9", 7.083, 151.520], ["M9", 7.083, 155.520], ["M9", 7.083, 159.520], ["M9", 13.333, 151.520], ["M9", 13.333, 155.520], ["M9", 13.333, 159.520],
  ["M9", 7.083, 251.520], ["M9", 7.083, 255.520], ["M9", 7.083, 259.520], ["M9", 13.333, 251.520], ["M9", 13.333, 255.520], ["M9", 13.333, 259.520],
  ["M9", 50.833, 1.520], ["M9", 50.833, 5.520], ["M9", 50.833, 9.520], ["M9", 57.083, 1.520], ["M9", 57.083, 5.520], ["M9", 57.083, 9.520], ["M9", 63.333, 1.520], ["M9", 63.333, 5.520], ["M9", 63.333, 9.520],
  ["M9", 50.833, 101.520], ["M9", 50.833, 105.520], ["M9", 50.833, 109.520], ["M9", 57.083, 101.520], ["M9", 57.083, 105.520], ["M9", 57.083, 109.520], ["M9", 63.333, 101.520], ["M9", 63.333, 105.520], ["M9", 63.333, 109.520],
  ["M9", 50.833, 201.520], ["M9", 50.833, 205.520], ["M9", 50.833, 209.520], ["M9", 57.083, 201.520], ["M9", 57.083, 205.520], ["M9", 57.083, 209.520], ["M9", 63.333, 201.520], ["M9", 63.333, 205.520], ["M9", 63.333, 209.520],
  ["M9", 50.833, 301.520], ["M9", 50.833, 305.520], ["M9", 50.833, 309.520], ["M9", 57.083, 301.520], ["M9", 57.083, 305.520], ["M9", 57.083, 309.520], ["M9", 63.333, 301.520], ["M9", 63.333, 305.520], ["M9", 63.333, 309.520],
  ["M9", 100.833, 51.520], ["M9", 100.833, 55.520], ["M9", 100.833, 59.520], ["M9", 107.083, 51.520], ["M9", 107.083, 55.520], ["M9", 107.083, 59.520], ["M9", 113.333, 51.520], ["M9", 113.333, 55.520], ["M9", 113.333, 59.520],
  ["M9", 100.833, 151.520], ["M9", 100.833, 155.520], ["M9", 100.833, 159.520], ["M9", 107.083, 151.520], ["M9", 107.083, 155.520], ["M9", 107.083, 159.520], ["M9", 113.333, 151.520], ["M9", 113.333, 155.520], ["M9", 113.333, 159.520],
  ["M9", 100.833, 251.520], ["M9", 100.833, 255.520], ["M9", 100.833, 259.520], ["M9", 107.083, 251.520], ["M9", 107.083, 255.520], ["M9", 107.083, 259.520], ["M9", 113.333, 251.520], ["M9", 113.333, 255.520], ["M9", 113.333, 259.520],
  ["M9", 150.833, 1.520], ["M9", 150.833, 5.520], ["M9", 150.833, 9.520], ["M9", 157.083, 1.520], ["M9", 157.083, 5.520], ["M9", 157.083, 9.520], ["M9", 163.333, 1.520], ["M9", 163.333, 5.520], ["M9", 163.333, 9.520],
  ["M9", 150.833, 101.520], ["M9", 150.833, 105.520], ["M9", 150.833, 109.520], ["M9", 157.083, 101.520], ["M9", 157.083, 105.520], ["M9", 157.083, 109.520], ["M9", 163.333, 101.520], ["M9", 163.333, 105.520], ["M9", 163.333, 109.520],
  ["M9", 150.833, 201.520], ["M9", 150.833, 205.520], ["M9", 150.833, 209.520], ["M9", 157.083, 201.520], ["M9", 157.083, 205.520], ["M9", 157.083, 209.520], ["M9", 163.333, 201.520], ["M9", 163.333, 205.520], ["M9", 163.333, 209.520],
  ["M9", 150.833, 301.520], ["M9", 150.833, 305.520], ["M9", 150.833, 309.520], ["M9", 157.083, 301.520], ["M9", 157.083, 305.520], ["M9", 157.083, 309.520], ["M9", 163.333, 301.520], ["M9", 163.333, 305.520], ["M9", 163.333, 309.520],
  ["M9", 200.833, 51.520], ["M9", 200.833, 55.520], ["M9", 200.833, 59.520], ["M9", 207.083, 51.520], ["M9", 207.083, 55.520], ["M9", 207.083, 59.520], ["M9", 213.333, 51.520], ["M9", 213.333, 55.520], ["M9", 213.333, 59.520],
  ["M9", 200.833, 151.520], ["M9", 200.833, 155.520], ["M9", 200.833, 159.520], ["M9", 207.083, 151.520], ["M9", 207.083, 155.520], ["M9", 207.083, 159.520], ["M9", 213.333, 151.520], ["M9", 213.333, 155.520], ["M9", 213.333, 159.520],
  ["M9", 200.833, 251.520], ["M9", 200.833, 255.520], ["M9", 200.833, 259.520], ["M9", 207.083, 251.520], ["M9", 207.083, 255.520], ["M9", 207.083, 259.520], ["M9", 213.333, 251.520], ["M9", 213.333, 255.520], ["M9", 213.333, 259.520],
  ["M9", 250.833, 1.520], ["M9", 250.833, 5.520], ["M9", 250.833, 9.520], ["M9", 257.082, 1.520], ["M9", 257.082, 5.520], ["M9", 257.082, 9.520], ["M9", 263.332, 1.520], ["M9", 263.332, 5.520], ["M9", 263.332, 9.520],
  ["M9", 250.833, 101.520], ["M9", 250.833, 105.520], ["M9", 250.833, 109.520], ["M9", 257.082, 101.520], ["M9", 257.082, 105.520], ["M9", 257.082, 109.520], ["M9", 263.332, 101.520], ["M9", 263.332, 105.520], ["M9", 263.332, 109.520],
  ["M9", 250.833, 201.520], ["M9", 250.833, 205.520], ["M9", 250.833, 209.520], ["M9", 257.082, 201.520], ["M9", 257.082, 205.520], ["M9", 257.082, 209.520], ["M9", 263.332, 201.520], ["M9", 263.332, 205.520], ["M9", 263.332, 209.520],
  ["M9", 250.833, 301.520], ["M9", 250.833, 305.520], ["M9", 250.833, 309.520], ["M9", 257.082, 301.520], ["M9", 257.082, 305.520], ["M9", 257.082, 309.520], ["M9", 263.332, 301.520], ["M9", 263.332, 305.520], ["M9", 263.332, 309.520],
  ["M9", 300.832, 51.520], ["M9", 300.832, 55.520], ["M9", 300.832, 59.520], ["M9", 307.082, 51.520], ["M9", 307.082, 55.520], ["M9", 307.082, 59.520],
  ["M9", 300.832, 151.520], ["M9", 300.832, 155.520], ["M9", 300.832, 159.520], ["M9", 307.082, 151.520], ["M9", 307.082, 155.520], ["M9", 307.082, 159.520],
  ["M9", 300.832, 251.520], ["M9", 300.832, 255.520], ["M9", 300.832, 259.520], ["M9", 307.082, 251.520], ["M9", 307.082, 255.520], ["M9", 307.082, 259.520],
]
