rtl/spine/dsu_event_counters.sv
tests/unit/counters/tb_counters.sv
