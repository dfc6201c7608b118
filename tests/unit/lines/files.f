-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim/macros/fakeram7_64x256.sv
sim/macros/fakeregfile_64x64.sv
sim/macros/fakeregfile_32x46.sv
rtl/common/cell_clock_gate.sv
rtl/common/cell_lockup.sv
rtl/common/cell_retime.sv
rtl/common/cell_sync.sv
rtl/bank/bank_tag_compare.sv
rtl/bank/mem_rf_32x46.sv
rtl/bank/mem_rf_64x64.sv
rtl/bank/mem_ram_64x256.sv
rtl/bank/bank_req_fifo.sv
rtl/bank/bank_tag_pipe.sv
rtl/bank/bank_decoder.sv
rtl/bank/bank_out_queue.sv
rtl/bank/bank_bist_seq.sv
rtl/bank/dsu_bank.sv
rtl/spine/dsu_clock_reset.sv
rtl/spine/dsu_tap.sv
rtl/spine/dsu_bist_ctrl.sv
rtl/spine/dsu_axi_regs.sv
rtl/spine/dsu_event_counters.sv
rtl/spine/dsu_traffic_ctrl.sv
rtl/spine/dsu_control.sv
rtl/spine/dsu_input_skid.sv
rtl/spine/dsu_peel.sv
rtl/spine/dsu_dispatch.sv
rtl/spine/dsu_order_table.sv
rtl/spine/dsu_merge_column.sv
rtl/spine/dsu_gather.sv
rtl/spine/dsu_miss_arbiter.sv
rtl/spine/dsu_fill_path.sv
rtl/spine/dsu_top.sv
tests/unit/lines/tb_lines.sv
