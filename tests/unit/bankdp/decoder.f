../../../rtl/bank/bank_decoder.sv
tb_bank_decoder.sv
