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
reason = "rst_n closes the half-wave, fill and register-interface ports at once, so the acceptance logic behind them, and the registers that it feeds, see it unsynchronized; they can go metastable only in the cycle of assertion, while the raw reset holds the ports closed, and the synchronized reset clears them"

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

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "scan lockup latches where a chain crosses into a bank or onto another clock branch"

# bumps at 50 um pitch over the whole block, VDD and VSS in a checkerboard; each feeds the M9 straps of its
# own net under its 16 um pad, as printed by flow/scripts/top_bumps.tcl for the 340.2 um outline
[power]
mode = "func"
workload = "test=workload_uniform"
sources.VDD = [
  ["M9", 13.850, 16.100], ["M9", 13.850, 20.100], ["M9", 13.850, 24.100], ["M9", 18.850, 16.100], ["M9", 18.850, 20.100], ["M9", 18.850, 24.100], ["M9", 23.850, 16.100], ["M9", 23.850, 20.100], ["M9", 23.850, 24.100],
  ["M9", 13.850, 116.100], ["M9", 13.850, 120.100], ["M9", 13.850, 124.100], ["M9", 18.850, 116.100], ["M9", 18.850, 120.100], ["M9", 18.850, 124.100], ["M9", 23.850, 116.100], ["M9", 23.850, 120.100], ["M9", 23.850, 124.100],
  ["M9", 13.850, 216.100], ["M9", 13.850, 220.100], ["M9", 13.850, 224.100], ["M9", 18.850, 216.100], ["M9", 18.850, 220.100], ["M9", 18.850, 224.100], ["M9", 23.850, 216.100], ["M9", 23.850, 220.100], ["M9", 23.850, 224.100],
  ["M9", 13.850, 316.100], ["M9", 13.850, 320.100], ["M9", 13.850, 324.100], ["M9", 18.850, 316.100], ["M9", 18.850, 320.100], ["M9", 18.850, 324.100], ["M9", 23.850, 316.100], ["M9", 23.850, 320.100], ["M9", 23.850, 324.100],
  ["M9", 63.850, 66.100], ["M9", 63.850, 70.100], ["M9", 63.850, 74.100], ["M9", 68.850, 66.100], ["M9", 68.850, 70.100], ["M9", 68.850, 74.100], ["M9", 73.850, 66.100], ["M9", 73.850, 70.100], ["M9", 73.850, 74.100],
  ["M9", 63.850, 166.100], ["M9", 63.850, 170.100], ["M9", 63.850, 174.100], ["M9", 68.850, 166.100], ["M9", 68.850, 170.100], ["M9", 68.850, 174.100], ["M9", 73.850, 166.100], ["M9", 73.850, 170.100], ["M9", 73.850, 174.100],
  ["M9", 63.850, 266.100], ["M9", 63.850, 270.100], ["M9", 63.850, 274.100], ["M9", 68.850, 266.100], ["M9", 68.850, 270.100], ["M9", 68.850, 274.100], ["M9", 73.850, 266.100], ["M9", 73.850, 270.100], ["M9", 73.850, 274.100],
  ["M9", 113.850, 16.100], ["M9", 113.850, 20.100], ["M9", 113.850, 24.100], ["M9", 118.850, 16.100], ["M9", 118.850, 20.100], ["M9", 118.850, 24.100], ["M9", 123.850, 16.100], ["M9", 123.850, 20.100], ["M9", 123.850, 24.100],
  ["M9", 113.850, 116.100], ["M9", 113.850, 120.100], ["M9", 113.850, 124.100], ["M9", 118.850, 116.100], ["M9", 118.850, 120.100], ["M9", 118.850, 124.100], ["M9", 123.850, 116.100], ["M9", 123.850, 120.100], ["M9", 123.850, 124.100],
  ["M9", 113.850, 216.100], ["M9", 113.850, 220.100], ["M9", 113.850, 224.100], ["M9", 118.850, 216.100], ["M9", 118.850, 220.100], ["M9", 118.850, 224.100], ["M9", 123.850, 216.100], ["M9", 123.850, 220.100], ["M9", 123.850, 224.100],
  ["M9", 113.850, 316.100], ["M9", 113.850, 320.100], ["M9", 113.850, 324.100], ["M9", 118.850, 316.100], ["M9", 118.850, 320.100], ["M9", 118.850, 324.100], ["M9", 123.850, 316.100], ["M9", 123.850, 320.100], ["M9", 123.850, 324.100],
  ["M9", 163.850, 66.100], ["M9", 163.850, 70.100], ["M9", 163.850, 74.100], ["M9", 168.850, 66.100], ["M9", 168.850, 70.100], ["M9", 168.850, 74.100], ["M9", 173.850, 66.100], ["M9", 173.850, 70.100], ["M9", 173.850, 74.100],
  ["M9", 163.850, 166.100], ["M9", 163.850, 170.100], ["M9", 163.850, 174.100], ["M9", 168.850, 166.100], ["M9", 168.850, 170.100], ["M9", 168.850, 174.100], ["M9", 173.850, 166.100], ["M9", 173.850, 170.100], ["M9", 173.850, 174.100],
  ["M9", 163.850, 266.100], ["M9", 163.850, 270.100], ["M9", 163.850, 274.100], ["M9", 168.850, 266.100], ["M9", 168.850, 270.100], ["M9", 168.850, 274.100], ["M9", 173.850, 266.100], ["M9", 173.850, 270.100], ["M9", 173.850, 274.100],
  ["M9", 213.850, 16.100], ["M9", 213.850, 20.100], ["M9", 213.850, 24.100], ["M9", 218.850, 16.100], ["M9", 218.850, 20.100], ["M9", 218.850, 24.100], ["M9", 223.850, 16.100], ["M9", 223.850, 20.100], ["M9", 223.850, 24.100],
  ["M9", 213.850, 116.100], ["M9", 213.850, 120.100], ["M9", 213.850, 124.100], ["M9", 218.850, 116.100], ["M9", 218.850, 120.100], ["M9", 218.850, 124.100], ["M9", 223.850, 116.100], ["M9", 223.850, 120.100], ["M9", 223.850, 124.100],
  ["M9", 213.850, 216.100], ["M9", 213.850, 220.100], ["M9", 213.850, 224.100], ["M9", 218.850, 216.100], ["M9", 218.850, 220.100], ["M9", 218.850, 224.100], ["M9", 223.850, 216.100], ["M9", 223.850, 220.100], ["M9", 223.850, 224.100],
  ["M9", 213.850, 316.100], ["M9", 213.850, 320.100], ["M9", 213.850, 324.100], ["M9", 218.850, 316.100], ["M9", 218.850, 320.100], ["M9", 218.850, 324.100], ["M9", 223.850, 316.100], ["M9", 223.850, 320.100], ["M9", 223.850, 324.100],
  ["M9", 263.850, 66.100], ["M9", 263.850, 70.100], ["M9", 263.850, 74.100], ["M9", 268.850, 66.100], ["M9", 268.850, 70.100], ["M9", 268.850, 74.100], ["M9", 273.850, 66.100], ["M9", 273.850, 70.100], ["M9", 273.850, 74.100],
  ["M9", 263.850, 166.100], ["M9", 263.850, 170.100], ["M9", 263.850, 174.100], ["M9", 268.850, 166.100], ["M9", 268.850, 170.100], ["M9", 268.850, 174.100], ["M9", 273.850, 166.100], ["M9", 273.850, 170.100], ["M9", 273.850, 174.100],
  ["M9", 263.850, 266.100], ["M9", 263.850, 270.100], ["M9", 263.850, 274.100], ["M9", 268.850, 266.100], ["M9", 268.850, 270.100], ["M9", 268.850, 274.100], ["M9", 273.850, 266.100], ["M9", 273.850, 270.100], ["M9", 273.850, 274.100],
  ["M9", 313.850, 16.100], ["M9", 313.850, 20.100], ["M9", 313.850, 24.100], ["M9", 318.850, 16.100], ["M9", 318.850, 20.100], ["M9", 318.850, 24.100], ["M9", 323.850, 16.100], ["M9", 323.850, 20.100], ["M9", 323.850, 24.100],
  ["M9", 313.850, 116.100], ["M9", 313.850, 120.100], ["M9", 313.850, 124.100], ["M9", 318.850, 116.100], ["M9", 318.850, 120.100], ["M9", 318.850, 124.100], ["M9", 323.850, 116.100], ["M9", 323.850, 120.100], ["M9", 323.850, 124.100],
  ["M9", 313.850, 216.100], ["M9", 313.850, 220.100], ["M9", 313.850, 224.100], ["M9", 318.850, 216.100], ["M9", 318.850, 220.100], ["M9", 318.850, 224.100], ["M9", 323.850, 216.100], ["M9", 323.850, 220.100], ["M9", 323.850, 224.100],
  ["M9", 313.850, 316.100], ["M9", 313.850, 320.100], ["M9", 313.850, 324.100], ["M9", 318.850, 316.100], ["M9", 318.850, 320.100], ["M9", 318.850, 324.100], ["M9", 323.850, 316.100], ["M9", 323.850, 320.100], ["M9", 323.850, 324.100],
]
sources.VSS = [
  ["M9", 16.350, 66.100], ["M9", 16.350, 70.100], ["M9", 16.350, 74.100], ["M9", 21.350, 66.100], ["M9", 21.350, 70.100], ["M9", 21.350, 74.100], ["M9", 26.350, 66.100], ["M9", 26.350, 70.100], ["M9", 26.350, 74.100],
  ["M9", 16.350, 166.100], ["M9", 16.350, 170.100], ["M9", 16.350, 174.100], ["M9", 21.350, 166.100], ["M9", 21.350, 170.100], ["M9", 21.350, 174.100], ["M9", 26.350, 166.100], ["M9", 26.350, 170.100], ["M9", 26.350, 174.100],
  ["M9", 16.350, 266.100], ["M9", 16.350, 270.100], ["M9", 16.350, 274.100], ["M9", 21.350, 266.100], ["M9", 21.350, 270.100], ["M9", 21.350, 274.100], ["M9", 26.350, 266.100], ["M9", 26.350, 270.100], ["M9", 26.350, 274.100],
  ["M9", 66.350, 16.100], ["M9", 66.350, 20.100], ["M9", 66.350, 24.100], ["M9", 71.350, 16.100], ["M9", 71.350, 20.100], ["M9", 71.350, 24.100], ["M9", 76.350, 16.100], ["M9", 76.350, 20.100], ["M9", 76.350, 24.100],
  ["M9", 66.350, 116.100], ["M9", 66.350, 120.100], ["M9", 66.350, 124.100], ["M9", 71.350, 116.100], ["M9", 71.350, 120.100], ["M9", 71.350, 124.100], ["M9", 76.350, 116.100], ["M9", 76.350, 120.100], ["M9", 76.350, 124.100],
  ["M9", 66.350, 216.100], ["M9", 66.350, 220.100], ["M9", 66.350, 224.100], ["M9", 71.350, 216.100], ["M9", 71.350, 220.100], ["M9", 71.350, 224.100], ["M9", 76.350, 216.100], ["M9", 76.350, 220.100], ["M9", 76.350, 224.100],
  ["M9", 66.350, 316.100], ["M9", 66.350, 320.100], ["M9", 66.350, 324.100], ["M9", 71.350, 316.100], ["M9", 71.350, 320.100], ["M9", 71.350, 324.100], ["M9", 76.350, 316.100], ["M9", 76.350, 320.100], ["M9", 76.350, 324.100],
  ["M9", 116.350, 66.100], ["M9", 116.350, 70.100], ["M9", 116.350, 74.100], ["M9", 121.350, 66.100], ["M9", 121.350, 70.100], ["M9", 121.350, 74.100], ["M9", 126.350, 66.100], ["M9", 126.350, 70.100], ["M9", 126.350, 74.100],
  ["M9", 116.350, 166.100], ["M9", 116.350, 170.100], ["M9", 116.350, 174.100], ["M9", 121.350, 166.100], ["M9", 121.350, 170.100], ["M9", 121.350, 174.100], ["M9", 126.350, 166.100], ["M9", 126.350, 170.100], ["M9", 126.350, 174.100],
  ["M9", 116.350, 266.100], ["M9", 116.350, 270.100], ["M9", 116.350, 274.100], ["M9", 121.350, 266.100], ["M9", 121.350, 270.100], ["M9", 121.350, 274.100], ["M9", 126.350, 266.100], ["M9", 126.350, 270.100], ["M9", 126.350, 274.100],
  ["M9", 166.350, 16.100], ["M9", 166.350, 20.100], ["M9", 166.350, 24.100], ["M9", 171.350, 16.100], ["M9", 171.350, 20.100], ["M9", 171.350, 24.100], ["M9", 176.350, 16.100], ["M9", 176.350, 20.100], ["M9", 176.350, 24.100],
  ["M9", 166.350, 116.100], ["M9", 166.350, 120.100], ["M9", 166.350, 124.100], ["M9", 171.350, 116.100], ["M9", 171.350, 120.100], ["M9", 171.350, 124.100], ["M9", 176.350, 116.100], ["M9", 176.350, 120.100], ["M9", 176.350, 124.100],
  ["M9", 166.350, 216.100], ["M9", 166.350, 220.100], ["M9", 166.350, 224.100], ["M9", 171.350, 216.100], ["M9", 171.350, 220.100], ["M9", 171.350, 224.100], ["M9", 176.350, 216.100], ["M9", 176.350, 220.100], ["M9", 176.350, 224.100],
  ["M9", 166.350, 316.100], ["M9", 166.350, 320.100], ["M9", 166.350, 324.100], ["M9", 171.350, 316.100], ["M9", 171.350, 320.100], ["M9", 171.350, 324.100], ["M9", 176.350, 316.100], ["M9", 176.350, 320.100], ["M9", 176.350, 324.100],
  ["M9", 216.350, 66.100], ["M9", 216.350, 70.100], ["M9", 216.350, 74.100], ["M9", 221.350, 66.100], ["M9", 221.350, 70.100], ["M9", 221.350, 74.100], ["M9", 226.350, 66.100], ["M9", 226.350, 70.100], ["M9", 226.350, 74.100],
  ["M9", 216.350, 166.100], ["M9", 216.350, 170.100], ["M9", 216.350, 174.100], ["M9", 221.350, 166.100], ["M9", 221.350, 170.100], ["M9", 221.350, 174.100], ["M9", 226.350, 166.100], ["M9", 226.350, 170.100], ["M9", 226.350, 174.100],
  ["M9", 216.350, 266.100], ["M9", 216.350, 270.100], ["M9", 216.350, 274.100], ["M9", 221.350, 266.100], ["M9", 221.350, 270.100], ["M9", 221.350, 274.100], ["M9", 226.350, 266.100], ["M9", 226.350, 270.100], ["M9", 226.350, 274.100],
  ["M9", 266.350, 16.100], ["M9", 266.350, 20.100], ["M9", 266.350, 24.100], ["M9", 271.350, 16.100], ["M9", 271.350, 20.100], ["M9", 271.350, 24.100], ["M9", 276.350, 16.100], ["M9", 276.350, 20.100], ["M9", 276.350, 24.100],
  ["M9", 266.350, 116.100], ["M9", 266.350, 120.100], ["M9", 266.350, 124.100], ["M9", 271.350, 116.100], ["M9", 271.350, 120.100], ["M9", 271.350, 124.100], ["M9", 276.350, 116.100], ["M9", 276.350, 120.100], ["M9", 276.350, 124.100],
  ["M9", 266.350, 216.100], ["M9", 266.350, 220.100], ["M9", 266.350, 224.100], ["M9", 271.350, 216.100], ["M9", 271.350, 220.100], ["M9", 271.350, 224.100], ["M9", 276.350, 216.100], ["M9", 276.350, 220.100], ["M9", 276.350, 224.100],
  ["M9", 266.350, 316.100], ["M9", 266.350, 320.100], ["M9", 266.350, 324.100], ["M9", 271.350, 316.100], ["M9", 271.350, 320.100], ["M9", 271.350, 324.100], ["M9", 276.350, 316.100], ["M9", 276.350, 320.100], ["M9", 276.350, 324.100],
  ["M9", 316.350, 66.100], ["M9", 316.350, 70.100], ["M9", 316.350, 74.100], ["M9", 321.350, 66.100], ["M9", 321.350, 70.100], ["M9", 321.350, 74.100], ["M9", 326.350, 66.100], ["M9", 326.350, 70.100], ["M9", 326.350, 74.100],
  ["M9", 316.350, 166.100], ["M9", 316.350, 170.100], ["M9", 316.350, 174.100], ["M9", 321.350, 166.100], ["M9", 321.350, 170.100], ["M9", 321.350, 174.100], ["M9", 326.350, 166.100], ["M9", 326.350, 170.100], ["M9", 326.350, 174.100],
  ["M9", 316.350, 266.100], ["M9", 316.350, 270.100], ["M9", 316.350, 274.100], ["M9", 321.350, 266.100], ["M9", 321.350, 270.100], ["M9", 321.350, 274.100], ["M9", 326.350, 266.100], ["M9", 326.350, 270.100], ["M9", 326.350, 274.100],
]
