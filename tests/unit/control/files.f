-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-y rtl/common
+libext+.sv
rtl/spine/dsu_clock_reset.sv
rtl/spine/dsu_axi_regs.sv
rtl/spine/dsu_event_counters.sv
rtl/spine/dsu_traffic_ctrl.sv
rtl/spine/dsu_bist_ctrl.sv
rtl/spine/dsu_tap.sv
rtl/spine/dsu_control.sv
tests/unit/control/tb_control.sv
