include = "signoff/dsu_bank_1ghz.limits.toml"
design = "designs/dsu_bank_1ghz.json"

[files]
synth = "build/dsu_bank_1ghz/synth/dsu_bank.v"
def = "build/dsu_bank_1ghz/final.def"
gds = "build/dsu_bank_1ghz/results/asap7/dsu_bank/base/6_final.gds"

# port budgets, derived from the 1 GHz block in the constraints manual (Bank port budgets)
[[timing.port]]
name = ["req_*", "miss_credit", "fill_valid", "fill_index", "fill_data", "inv_clear", "bist_start"]
input_pct = [0.0, 64.0]

[[timing.port]]
name = ["rec_take", "rst_n", "scan_en"]
input_pct = [0.0, 56.0]

[[timing.port]]
name = ["rec_data"]
output_pct = [0.0, 76.0]

[[timing.port]]
name = ["rec_announce"]
output_pct = [0.0, 78.0]

[[timing.port]]
name = ["req_credit", "miss_*", "fill_dropped", "inv_idle", "bist_busy", "bist_fail"]
output_pct = [0.0, 64.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[mode]]
name = "func"
sdc = ["constraints/dsu_bank_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsu_bank_1ghz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsu_bank_1ghz/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dsu_bank_1ghz/mbist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into the two chains in the layout; the scan ports stand in the RTL with the outputs tied low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "scan lockup latches where a chain moves onto another clock branch"

[power]
mode = "func"
workload = "test=workload_uniform"
