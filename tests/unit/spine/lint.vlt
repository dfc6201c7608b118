`verilator_config
// the banks' scan outputs are joined to the chains in the layout
lint_off -rule PINCONNECTEMPTY -file "*rtl/spine/dsu_top.sv" -match "*scan_out*"
