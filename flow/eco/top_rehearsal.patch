# Rehearsal of a metal-only change: an inverter pair from spare group 36 on the data net of the miss
# arbiter's register out_id[0][0] (net _07919_), which keeps the function and has 560 ps of setup slack at SS.
net eco_out_id_0_0_n
net eco_out_id_0_0
connect spare_g36_inv2_0 A _07919_
connect spare_g36_inv2_0 Y eco_out_id_0_0_n
connect spare_g36_inv2_1 A eco_out_id_0_0_n
connect spare_g36_inv2_1 Y eco_out_id_0_0
connect u_miss_arbiter.out_id\[0\]\[0\]$_DFFE_PP_ D eco_out_id_0_0
