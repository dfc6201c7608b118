`verilator_config
// only the kit's cell models carry a timescale
lint_off -rule TIMESCALEMOD
