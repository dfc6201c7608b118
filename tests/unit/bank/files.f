-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
../../../rtl/common/cell_clock_gate.sv
../../../rtl/bank/bank_decoder.sv
../../../rtl/bank/bank_bist_seq.sv
../../../rtl/bank/mem_rf_32x46.sv
../../../rtl/bank/mem_rf_64x64.sv
../../../rtl/bank/mem_ram_64x256.sv
../../../sim/macros/fakeregfile_32x46.sv
../../../sim/macros/fakeregfile_64x64.sv
../../../sim/macros/fakeram7_64x256.sv
../../../rtl/bank/bank_req_fifo.sv
../../../rtl/bank/bank_tag_compare.sv
../../../rtl/bank/bank_tag_pipe.sv
../../../rtl/bank/bank_out_queue.sv
../../../rtl/bank/dsu_bank.sv
tb_bank.sv
