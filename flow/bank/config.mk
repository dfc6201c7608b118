root := $(abspath $(dir $(DESIGN_CONFIG))/../..)
scripts := $(root)/flow/scripts

# design
export PLATFORM = asap7
export DESIGN_NAME = dsu_bank
export DESIGN_NICKNAME = dsu_bank
export SYNTH_NETLIST_FILES = $(root)/build/dsu_bank/synth/dsu_bank.v
export SDC_FILE = $(root)/constraints/dsu_bank/flow.sdc

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
macros = fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(macros),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(macros),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 0
export FOOTPRINT_TCL = $(scripts)/bank_floorplan.tcl
# cell area of the synthesized bank with a six-entry output queue (runs: first synthesis)
export BANK_CELL_AREA = 2216
export POST_FLOORPLAN_TCL = $(scripts)/scan_insert.tcl
export IO_CONSTRAINTS = $(scripts)/bank_pins.tcl
export MACRO_PLACEMENT_TCL = $(scripts)/bank_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = $(scripts)/bank_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(scripts)/post_global_place.tcl
# spare groups on a grid over the rows (floorplan manual, Spare cells)
export SPARE_VT = R
export SPARE_PITCH_X = 16
# bottom, top and row pitch of each band, um: one band over the whole bank
export SPARE_BANDS = 0 129.6 16

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(scripts)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# run
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
