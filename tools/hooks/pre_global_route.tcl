# The router's repair after global routing also buffers nets against crosstalk,
# which no limit of this design asks for; at the top it added about 6,000
# buffers and overflow. It is turned off here.
set_signoff_parts -noise_cures 0

# The clock trunk runs on the two upper signal layers, where its wires have the least resistance.
set trunk_nets [get_nets -quiet clk_trunk_*]
if {[llength $trunk_nets] == 0} {
  error "no clock trunk nets to route"
}
set_net_routing -layers M6-M7 $trunk_nets
