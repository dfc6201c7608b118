root := $(abspath $(dir $(DESIGN_CONFIG))/../..)
scripts := $(root)/flow/scripts
bank := $(root)/build/dsu_bank

# design
export PLATFORM = asap7
export DESIGN_NAME = dsu_top
export DESIGN_NICKNAME = dsu_top
export SYNTH_NETLIST_FILES = $(root)/build/dsu_top/synth/dsu_top.v
export SDC_FILE = $(root)/constraints/dsu_top/flow.sdc

# libraries and the bank's views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(bank)/views/dsu_bank.lef
export ADDITIONAL_LIBS = $(bank)/views/dsu_bank_slow.lib
export ADDITIONAL_GDS = $(bank)/results/asap7/dsu_bank/base/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(bank)/views/dsu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(bank)/views/dsu_bank_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(bank)/views/dsu_bank_typical.lib
export GDS_ALLOW_EMPTY = fake.*
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*

# floorplan
export DIE_AREA = 0 0 340.2 340.2
export CORE_AREA = 0 0 340.2 340.2
export FOOTPRINT_TCL = $(scripts)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_insert.tcl
export IO_CONSTRAINTS = $(scripts)/top_pins.tcl
export PDN_TCL = $(scripts)/top_pdn.tcl
export POST_PDN_TCL = $(scripts)/top_pdn_stacks.tcl
export PRE_FINAL_REPORT_TCL = $(scripts)/top_layer_rc.tcl

# supply grid
# The worst drop lies in the spine's rails below the north banks, where the north ports' flip-flops,
# which load every cycle, and their repeaters crowd rows fed every 18.7 um. Those rows and the ends
# of each rail keep every stack, each stack gets six V5 cuts, and M8 and M9 take their widest straps
# at a period that divides the bump pitch (floorplan manual, Power grid).
export TOP_UPPER_WIDTH = 2.0
export TOP_UPPER_PERIOD = 6.25
export TOP_STACK_BAND = 13.5
export TOP_STACK_ENDS = 1
export TOP_STACK_V5_CUTS = 6

# placement
# Timing-driven placement and the repair after the tree both take out buffers, port buffers too,
# which leaves a port straight on logic. Both are kept from doing so.
export PLACE_DENSITY = 0.60
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(scripts)/post_global_place.tcl
# spare groups on a grid over the rows (floorplan manual, Spare cells)
export SPARE_VT = R
export SPARE_PITCH_X = 28.28
# bottom, top and row pitch of each band, um: south banks and channels, then the spine
export SPARE_BANDS = 0 129.6 32.4 129.6 181.44 25.92

# clock tree
# The trunk and H-tree to the bank clock pins are built by script, and the tree builder adds the
# spine's trees below them (floorplan manual, Clock distribution).
export PRE_CTS_TCL = $(scripts)/top_clock_tree.tcl
export TOP_CLOCK_PIN_CELL = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export TOP_CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export TOP_CLOCK_DELAY_CELLS = 3
export TOP_CLOCK_GATE_DELAY_CELLS = 2
export TOP_CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(scripts)/post_cts.tcl
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(root)/tools/hooks/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# run
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
