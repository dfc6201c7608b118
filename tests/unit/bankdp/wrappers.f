../../../rtl/bank/mem_rf_32x46.sv
../../../rtl/bank/mem_rf_64x64.sv
../../../rtl/bank/mem_ram_64x256.sv
../../../sim/macros/fakeregfile_32x46.sv
../../../sim/macros/fakeregfile_64x64.sv
../../../sim/macros/fakeram7_64x256.sv
bankdp_regfile_check.sv
bankdp_ram_check.sv
tb_mem_wrappers.sv
