# The reset gates of fill_credit take rst_n from the port buffer, past the repeaters that placement
# stacked beside it in the rows below the north banks (run grade-1ghz-closure: rst_n to fill_credit
# missed its 320 ps bound by 15.5 ps, through either input of its gate). The last repeater of each
# bypassed chain is left without a load.
connect _24401_ A net881
connect _22948_ A net881

# Six fill_data flops take their data past the last of their two hold buffers. Timed flat with the
# eight banks, whose registers bring the mean clock edge 10 ps later than the spine's own, they missed
# setup by up to 3.5 ps at SS with 36 to 38 ps of hold to spare at FF; the bypassed buffer takes 16 ps
# of that hold and gives back about 32 ps of setup.
connect u_fill_path.bank_fill_data[69]$_DFF_P_ D net31723
connect u_fill_path.bank_fill_data[242]$_DFF_P_ D net31711
connect u_fill_path.bank_fill_data[38]$_DFF_P_ D net31713
connect u_fill_path.bank_fill_data[236]$_DFF_P_ D net31721
connect u_fill_path.bank_fill_data[22]$_DFF_P_ D net31717
connect u_fill_path.bank_fill_data[149]$_DFF_P_ D net31725
