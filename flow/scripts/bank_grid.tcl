# M5 supply straps of the bank grid, which the pin script keeps its M5 pins away from
set ::bank_m5_offset 0.54
set ::bank_m5_step 1.08
set ::bank_m5_width 0.12
