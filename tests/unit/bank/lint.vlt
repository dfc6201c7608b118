`verilator_config
// the bank's chains are stitched in the layout, so scan_in has no reader in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/dsu_bank.sv" -match "*scan_in*"
// only the kit's cell models carry a timescale
lint_off -rule TIMESCALEMOD
