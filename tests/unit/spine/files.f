rtl/spine/dsu_input_skid.sv
rtl/spine/dsu_peel.sv
rtl/spine/dsu_dispatch.sv
rtl/spine/dsu_order_table.sv
rtl/spine/dsu_merge_column.sv
rtl/spine/dsu_gather.sv
rtl/spine/dsu_miss_arbiter.sv
rtl/spine/dsu_fill_path.sv
rtl/spine/dsu_top.sv
tests/unit/spine/stub_control.sv
tests/unit/spine/stub_bank.sv
tests/unit/spine/tb_spine.sv
