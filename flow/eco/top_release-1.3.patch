# Release 1.3: each saturation flag of release 1.2 whose chain link crosses a clock branch joins its chain
# again at the nearest link on its own branch; only scan inputs are rewired.
# Written by flow/scripts/relink_patch.py from the release 1.2 netlist and DEF; not edited by hand.

# counter 5: spare_g35_sdf_0 on clk leaves u_control.u_axi_regs.shadow_resource_base[22]$_DFFE_PP_ (_06625_ from u_control.u_clock_reset.u_axi_clk_gate.u_icg/GCLK) -> u_control.u_axi_regs.write_data[14]$_DFFE_PP_ (_06625_ from u_control.u_clock_reset.u_axi_clk_gate.u_icg/GCLK),
# 0.0 um of detour, for u_control.u_event_counters.high[79]$_DFFE_PP_ -> u_miss_arbiter.out_addr[1][30]$_DFFE_PP_ (clk), 1.4 um of detour
connect u_control.u_axi_regs.write_data\[14\]$_DFFE_PP_ SI _02319_
connect spare_g35_sdf_0 SI _02392_
connect u_miss_arbiter.out_addr\[1\]\[30\]$_DFFE_PP_ SI eco_counter5_saturated_n
