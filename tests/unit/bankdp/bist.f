../../../rtl/bank/bank_bist_seq.sv
../../../rtl/bank/mem_rf_32x46.sv
../../../rtl/bank/mem_rf_64x64.sv
../../../rtl/bank/mem_ram_64x256.sv
../../../sim/macros/fakeregfile_32x46.sv
../../../sim/macros/fakeregfile_64x64.sv
../../../sim/macros/fakeram7_64x256.sv
bankdp_bist_harness.sv
tb_bank_bist.sv
