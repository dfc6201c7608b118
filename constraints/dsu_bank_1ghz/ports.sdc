set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# requests, fills, invalidate and BIST start, each taken by a register just inside
set registered_in [get_ports {req_valid req_resource* req_sampler* req_lanes* req_tag* req_last miss_credit fill_valid fill_index* fill_data* inv_clear bist_start}]
set_input_delay {*}$core -max [expr {0.64 * $core_period}] $registered_in
set_input_delay {*}$core -min 0 $registered_in

# the take is decided by the spine in the same cycle, and loads the output register and pops the queue
set_input_delay {*}$core -max [expr {0.56 * $core_period}] [get_ports rec_take]
set_input_delay {*}$core -min 0 [get_ports rec_take]

# the record crosses the spine's merge to the east buffer
set_output_delay {*}$core -max [expr {0.76 * $core_period}] [get_ports rec_data*]
set_output_delay {*}$core -min 0 [get_ports rec_data*]

# the announcement decides the ordering head's take in the same cycle, across the spine
set_output_delay {*}$core -max [expr {0.78 * $core_period}] [get_ports rec_announce]
set_output_delay {*}$core -min 0 [get_ports rec_announce]

# credits, line requests and status, each from a register
set registered_out [get_ports {req_credit miss_valid miss_sampler miss_handle* miss_index* fill_dropped inv_idle bist_busy bist_fail*}]
set_output_delay {*}$core -max [expr {0.64 * $core_period}] $registered_out
set_output_delay {*}$core -min 0 $registered_out

# synchronized reset and scan enable, each with a tree in the spine ahead of the bank's own
set controls [get_ports {rst_n scan_en}]
set_input_delay {*}$core -max [expr {0.56 * $core_period}] $controls
set_input_delay {*}$core -min 0 $controls

# scan chains, stitched in the layout
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
