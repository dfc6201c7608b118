set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# west: half-wave in, 40% of the period
set core [at_mean_arrival clk]
set west_in [get_ports {hw_valid hw_resource* hw_sampler* hw_mask* hw_tag*}]
set_input_delay {*}$core -max 400 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 400 [get_ports hw_ready]
set_output_delay {*}$core -min 0 [get_ports hw_ready]

# east: records out, 50% of the period
set east_out [get_ports {rec_valid rec_data*}]
set_input_delay {*}$core -max 500 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 500 $east_out
set_output_delay {*}$core -min 0 $east_out

# north: line requests and fills, mostly wire across the compute unit, so not scaled with the period
set north_in [get_ports {miss_ready fill_valid fill_id* fill_data*}]
set north_out [get_ports {miss_valid miss_addr* miss_id* fill_credit}]
set_input_delay {*}$core -max 680 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 680 $north_out
set_output_delay {*}$core -min 0 $north_out

# register-interface clock phase
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports axi_phase]
set_input_delay {*}$core -min 0 [get_ports axi_phase]

# register interface, on axi_clk, or on clk where test_mode opens its clock gate
set register [at_mean_arrival $register_clock]
set register_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set register_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$register -max [expr {0.45 * $register_period}] $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max [expr {0.45 * $register_period}] $register_out
set_output_delay {*}$register -min 0 $register_out

# test access port
# tdo is launched on the falling edge of tck and taken on the next rising one
set tap [at_mean_arrival tck]
set tap_period 40000
set_input_delay {*}$tap -max [expr {0.45 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [expr {0.45 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# scan
set scan_in [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
