# The router's repair after global routing also buffers nets against crosstalk,
# which no limit of this design asks for; at the top it added about 6,000
# buffers and overflow. It is turned off here.
set_signoff_parts -noise_cures 0
