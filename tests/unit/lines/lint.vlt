`verilator_config
// the edge monitor keeps the bench's own model, updated in order within one process
lint_off -rule BLKSEQ -file "*tests/unit/lines/tb_lines.sv"
// record fields and line addresses take only some bits of a line or a handle
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/lines/tb_lines.sv" -match "*function variable*"
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/lines/tb_lines.sv" -match "*'tdo'*"
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/lines/tb_lines.sv" -match "*'scan_out'*"
// clk and axi_phase start low by their declarations, so that no edge is seen at time zero
lint_off -rule PROCASSINIT -file "*tests/unit/lines/tb_lines.sv" -match "*'clk'*"
lint_off -rule PROCASSINIT -file "*tests/unit/lines/tb_lines.sv" -match "*'axi_phase'*"
