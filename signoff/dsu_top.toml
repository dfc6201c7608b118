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
# net under its 16 um pad. The sources are generated for the 311.04 um outline by
# tclsh flow/scripts/top_bumps.tcl 311.04
[power]
mode = "func"
workload = "test=workload_uniform"
sources.VDD = [
  ["M9", 4.270, 1.520], ["M9", 4.270, 5.520], ["M9", 4.270, 9.520], ["M9", 9.270, 1.520], ["M9", 9.270, 5.520], ["M9", 9.270, 9.520],
  ["M9", 4.270, 101.520], ["M9", 4.270, 105.520], ["M9", 4.270, 109.520], ["M9", 9.270, 101.520], ["M9", 9.270, 105.520], ["M9", 9.270, 109.520],
  ["M9", 4.270, 201.520], ["M9", 4.270, 205.520], ["M9", 4.270, 209.520], ["M9", 9.270, 201.520], ["M9", 9.270, 205.520], ["M9", 9.270, 209.520],
  ["M9", 4.270, 301.520], ["M9", 4.270, 305.520], ["M9", 4.270, 309.520], ["M9", 9.270, 301.520], ["M9", 9.270, 305.520], ["M9", 9.270, 309.520],
  ["M9", 49.270, 51.520], ["M9", 49.270, 55.520], ["M9", 49.270, 59.520], ["M9", 54.270, 51.520], ["M9", 54.270, 55.520], ["M9", 54.270, 59.520], ["M9", 59.270, 51.520], ["M9", 59.270, 55.520], ["M9", 59.270, 59.520],
  ["M9", 49.270, 151.520], ["M9", 49.270, 155.520], ["M9", 49.270, 159.520], ["M9", 54.270, 151.520], ["M9", 54.270, 155.520], ["M9", 54.270, 159.520], ["M9", 59.270, 151.520], ["M9", 59.270, 155.520], ["M9", 59.270, 159.520],
  ["M9", 49.270, 251.520], ["M9", 49.270, 255.520], ["M9", 49.270, 259.520], ["M9", 54.270, 251.520], ["M9", 54.270, 255.520], ["M9", 54.270, 259.520], ["M9", 59.270, 251.520], ["M9", 59.270, 255.520], ["M9", 59.270, 259.520],
  ["M9", 99.270, 1.520], ["M9", 99.270, 5.520], ["M9", 99.270, 9.520], ["M9", 104.270, 1.520], ["M9", 104.270, 5.520], ["M9", 104.270, 9.520], ["M9", 109.270, 1.520], ["M9", 109.270, 5.520], ["M9", 109.270, 9.520],
  ["M9", 99.270, 101.520], ["M9", 99.270, 105.520], ["M9", 99.270, 109.520], ["M9", 104.270, 101.520], ["M9", 104.270, 105.520], ["M9", 104.270, 109.520], ["M9", 109.270, 101.520], ["M9", 109.270, 105.520], ["M9", 109.270, 109.520],
  ["M9", 99.270, 201.520], ["M9", 99.270, 205.520], ["M9", 99.270, 209.520], ["M9", 104.270, 201.520], ["M9", 104.270, 205.520], ["M9", 104.270, 209.520], ["M9", 109.270, 201.520], ["M9", 109.270, 205.520], ["M9", 109.270, 209.520],
  ["M9", 99.270, 301.520], ["M9", 99.270, 305.520], ["M9", 99.270, 309.520], ["M9", 104.270, 301.520], ["M9", 104.270, 305.520], ["M9", 104.270, 309.520], ["M9", 109.270, 301.520], ["M9", 109.270, 305.520], ["M9", 109.270, 309.520],
  ["M9", 149.270, 51.520], ["M9", 149.270, 55.520], ["M9", 149.270, 59.520], ["M9", 154.270, 51.520], ["M9", 154.270, 55.520], ["M9", 154.270, 59.520], ["M9", 159.270, 51.520], ["M9", 159.270, 55.520], ["M9", 159.270, 59.520],
  ["M9", 149.270, 151.520], ["M9", 149.270, 155.520], ["M9", 149.270, 159.520], ["M9", 154.270, 151.520], ["M9", 154.270, 155.520], ["M9", 154.270, 159.520], ["M9", 159.270, 151.520], ["M9", 159.270, 155.520], ["M9", 159.270, 159.520],
  ["M9", 149.270, 251.520], ["M9", 149.270, 255.520], ["M9", 149.270, 259.520], ["M9", 154.270, 251.520], ["M9", 154.270, 255.520], ["M9", 154.270, 259.520], ["M9", 159.270, 251.520], ["M9", 159.270, 255.520], ["M9", 159.270, 259.520],
  ["M9", 199.270, 1.520], ["M9", 199.270, 5.520], ["M9", 199.270, 9.520], ["M9", 204.270, 1.520], ["M9", 204.270, 5.520], ["M9", 204.270, 9.520], ["M9", 209.270, 1.520], ["M9", 209.270, 5.520], ["M9", 209.270, 9.520],
  ["M9", 199.270, 101.520], ["M9", 199.270, 105.520], ["M9", 199.270, 109.520], ["M9", 204.270, 101.520], ["M9", 204.270, 105.520], ["M9", 204.270, 109.520], ["M9", 209.270, 101.520], ["M9", 209.270, 105.520], ["M9", 209.270, 109.520],
  ["M9", 199.270, 201.520], ["M9", 199.270, 205.520], ["M9", 199.270, 209.520], ["M9", 204.270, 201.520], ["M9", 204.270, 205.520], ["M9", 204.270, 209.520], ["M9", 209.270, 201.520], ["M9", 209.270, 205.520], ["M9", 209.270, 209.520],
  ["M9", 199.270, 301.520], ["M9", 199.270, 305.520], ["M9", 199.270, 309.520], ["M9", 204.270, 301.520], ["M9", 204.270, 305.520], ["M9", 204.270, 309.520], ["M9", 209.270, 301.520], ["M9", 209.270, 305.520], ["M9", 209.270, 309.520],
  ["M9", 249.270, 51.520], ["M9", 249.270, 55.520], ["M9", 249.270, 59.520], ["M9", 254.270, 51.520], ["M9", 254.270, 55.520], ["M9", 254.270, 59.520], ["M9", 259.270, 51.520], ["M9", 259.270, 55.520], ["M9", 259.270, 59.520],
  ["M9", 249.270, 151.520], ["M9", 249.270, 155.520], ["M9", 249.270, 159.520], ["M9", 254.270, 151.520], ["M9", 254.270, 155.520], ["M9", 254.270, 159.520], ["M9", 259.270, 151.520], ["M9", 259.270, 155.520], ["M9", 259.270, 159.520],
  ["M9", 249.270, 251.520], ["M9", 249.270, 255.520], ["M9", 249.270, 259.520], ["M9", 254.270, 251.520], ["M9", 254.270, 255.520], ["M9", 254.270, 259.520], ["M9", 259.270, 251.520], ["M9", 259.270, 255.520], ["M9", 259.270, 259.520],
  ["M9", 299.270, 1.520], ["M9", 299.270, 5.520], ["M9", 299.270, 9.520], ["M9", 304.270, 1.520], ["M9", 304.270, 5.520], ["M9", 304.270, 9.520], ["M9", 309.270, 1.520], ["M9", 309.270, 5.520], ["M9", 309.270, 9.520],
  ["M9", 299.270, 101.520], ["M9", 299.270, 105.520], ["M9", 299.270, 109.520], ["M9", 304.270, 101.520], ["M9", 304.270, 105.520], ["M9", 304.270, 109.520], ["M9", 309.270, 101.520], ["M9", 309.270, 105.520], ["M9", 309.270, 109.520],
  ["M9", 299.270, 201.520], ["M9", 299.270, 205.520], ["M9", 299.270, 209.520], ["M9", 304.270, 201.520], ["M9", 304.270, 205.520], ["M9", 304.270, 209.520], ["M9", 309.270, 201.520], ["M9", 309.270, 205.520], ["M9", 309.270, 209.520],
  ["M9", 299.270, 301.520], ["M9", 299.270, 305.520], ["M9", 299.270, 309.520], ["M9", 304.270, 301.520], ["M9", 304.270, 305.520], ["M9", 304.270, 309.520], ["M9", 309.270, 301.520], ["M9", 309.270, 305.520], ["M9", 309.270, 309.520],
]
sources.VSS = [
  ["M9", 6.770, 51.520], ["M9", 6.770, 55.520], ["M9", 6.770, 59.520], ["M9", 11.770, 51.520], ["M9", 11.770, 55.520], ["M9", 11.770, 59.520],
  ["M9", 6.770, 151.520], ["M9", 6.770, 155.520], ["M9", 6.770, 159.520], ["M9", 11.770, 151.520], ["M9", 11.770, 155.520], ["M9", 11.770, 159.520],
  ["M9", 6.770, 251.520], ["M9", 6.770, 255.520], ["M9", 6.770, 259.520], ["M9", 11.770, 251.520], ["M9", 11.770, 255.520], ["M9", 11.770, 259.520],
  ["M9", 51.770, 1.520], ["M9", 51.770, 5.520], ["M9", 51.770, 9.520], ["M9", 56.770, 1.520], ["M9", 56.770, 5.520], ["M9", 56.770, 9.520], ["M9", 61.770, 1.520], ["M9", 61.770, 5.520], ["M9", 61.770, 9.520],
  ["M9", 51.770, 101.520], ["M9", 51.770, 105.520], ["M9", 51.770, 109.520], ["M9", 56.770, 101.520], ["M9", 56.770, 105.520], ["M9", 56.770, 109.520], ["M9", 61.770, 101.520], ["M9", 61.770, 105.520], ["M9", 61.770, 109.520],
  ["M9", 51.770, 201.520], ["M9", 51.770, 205.520], ["M9", 51.770, 209.520], ["M9", 56.770, 201.520], ["M9", 56.770, 205.520], ["M9", 56.770, 209.520], ["M9", 61.770, 201.520], ["M9", 61.770, 205.520], ["M9", 61.770, 209.520],
  ["M9", 51.770, 301.520], ["M9", 51.770, 305.520], ["M9", 51.770, 309.520], ["M9", 56.770, 301.520], ["M9", 56.770, 305.520], ["M9", 56.770, 309.520], ["M9", 61.770, 301.520], ["M9", 61.770, 305.520], ["M9", 61.770, 309.520],
  ["M9", 101.770, 51.520], ["M9", 101.770, 55.520], ["M9", 101.770, 59.520], ["M9", 106.770, 51.520], ["M9", 106.770, 55.520], ["M9", 106.770, 59.520], ["M9", 111.770, 51.520], ["M9", 111.770, 55.520], ["M9", 111.770, 59.520],
  ["M9", 101.770, 151.520], ["M9", 101.770, 155.520], ["M9", 101.770, 159.520], ["M9", 106.770, 151.520], ["M9", 106.770, 155.520], ["M9", 106.770, 159.520], ["M9", 111.770, 151.520], ["M9", 111.770, 155.520], ["M9", 111.770, 159.520],
  ["M9", 101.770, 251.520], ["M9", 101.770, 255.520], ["M9", 101.770, 259.520], ["M9", 106.770, 251.520], ["M9", 106.770, 255.520], ["M9", 106.770, 259.520], ["M9", 111.770, 251.520], ["M9", 111.770, 255.520], ["M9", 111.770, 259.520],
  ["M9", 151.770, 1.520], ["M9", 151.770, 5.520], ["M9", 151.770, 9.520], ["M9", 156.770, 1.520], ["M9", 156.770, 5.520], ["M9", 156.770, 9.520], ["M9", 161.770, 1.520], ["M9", 161.770, 5.520], ["M9", 161.770, 9.520],
  ["M9", 151.770, 101.520], ["M9", 151.770, 105.520], ["M9", 151.770, 109.520], ["M9", 156.770, 101.520], ["M9", 156.770, 105.520], ["M9", 156.770, 109.520], ["M9", 161.770, 101.520], ["M9", 161.770, 105.520], ["M9", 161.770, 109.520],
  ["M9", 151.770, 201.520], ["M9", 151.770, 205.520], ["M9", 151.770, 209.520], ["M9", 156.770, 201.520], ["M9", 156.770, 205.520], ["M9", 156.770, 209.520], ["M9", 161.770, 201.520], ["M9", 161.770, 205.520], ["M9", 161.770, 209.520],
  ["M9", 151.770, 301.520], ["M9", 151.770, 305.520], ["M9", 151.770, 309.520], ["M9", 156.770, 301.520], ["M9", 156.770, 305.520], ["M9", 156.770, 309.520], ["M9", 161.770, 301.520], ["M9", 161.770, 305.520], ["M9", 161.770, 309.520],
  ["M9", 201.770, 51.520], ["M9", 201.770, 55.520], ["M9", 201.770, 59.520], ["M9", 206.770, 51.520], ["M9", 206.770, 55.520], ["M9", 206.770, 59.520], ["M9", 211.770, 51.520], ["M9", 211.770, 55.520], ["M9", 211.770, 59.520],
  ["M9", 201.770, 151.520], ["M9", 201.770, 155.520], ["M9", 201.770, 159.520], ["M9", 206.770, 151.520], ["M9", 206.770, 155.520], ["M9", 206.770, 159.520], ["M9", 211.770, 151.520], ["M9", 211.770, 155.520], ["M9", 211.770, 159.520],
  ["M9", 201.770, 251.520], ["M9", 201.770, 255.520], ["M9", 201.770, 259.520], ["M9", 206.770, 251.520], ["M9", 206.770, 255.520], ["M9", 206.770, 259.520], ["M9", 211.770, 251.520], ["M9", 211.770, 255.520], ["M9", 211.770, 259.520],
  ["M9", 251.770, 1.520], ["M9", 251.770, 5.520], ["M9", 251.770, 9.520], ["M9", 256.770, 1.520], ["M9", 256.770, 5.520], ["M9", 256.770, 9.520], ["M9", 261.770, 1.520], ["M9", 261.770, 5.520], ["M9", 261.770, 9.520],
  ["M9", 251.770, 101.520], ["M9", 251.770, 105.520], ["M9", 251.770, 109.520], ["M9", 256.770, 101.520], ["M9", 256.770, 105.520], ["M9", 256.770, 109.520], ["M9", 261.770, 101.520], ["M9", 261.770, 105.520], ["M9", 261.770, 109.520],
  ["M9", 251.770, 201.520], ["M9", 251.770, 205.520], ["M9", 251.770, 209.520], ["M9", 256.770, 201.520], ["M9", 256.770, 205.520], ["M9", 256.770, 209.520], ["M9", 261.770, 201.520], ["M9", 261.770, 205.520], ["M9", 261.770, 209.520],
  ["M9", 251.770, 301.520], ["M9", 251.770, 305.520], ["M9", 251.770, 309.520], ["M9", 256.770, 301.520], ["M9", 256.770, 305.520], ["M9", 256.770, 309.520], ["M9", 261.770, 301.520], ["M9", 261.770, 305.520], ["M9", 261.770, 309.520],
  ["M9", 301.770, 51.520], ["M9", 301.770, 55.520], ["M9", 301.770, 59.520], ["M9", 306.770, 51.520], ["M9", 306.770, 55.520], ["M9", 306.770, 59.520],
  ["M9", 301.770, 151.520], ["M9", 301.770, 155.520], ["M9", 301.770, 159.520], ["M9", 306.770, 151.520], ["M9", 306.770, 155.520], ["M9", 306.770, 159.520],
  ["M9", 301.770, 251.520], ["M9", 301.770, 255.520], ["M9", 301.770, 259.520], ["M9", 306.770, 251.520], ["M9", 306.770, 255.520], ["M9", 306.770, 259.520],
]
