# The 1 GHz grade of the block: the 800 MHz settings, with the grade's constraints, build folder and
# banks. Everything below the include is a difference of the grade.
include $(dir $(DESIGN_CONFIG))../top/config.mk

bank := $(root)/build/dsu_bank_1ghz
export SYNTH_NETLIST_FILES = $(root)/build/dsu_top_1ghz/synth/dsu_top.v
export SDC_FILE = $(root)/constraints/dsu_top_1ghz/flow.sdc
export FLOW_CONSTRAINTS = $(SDC_FILE)

# The flow's estimates read setup up to 55 ps better than the sign-off extraction on the north
# inputs of the first 1 GHz layouts, so timing repair aims 30 ps past zero.
export SETUP_SLACK_MARGIN = 30

# supply grid
# At 1 GHz the worst drop lies in the spine's rails below the north banks, where the north ports'
# flip-flops and repeaters crowd rows fed every 18.7 um. Those rows and the ends of each rail keep
# every stack, each stack gets six V5 cuts, and M8 and M9 take their widest straps at a period that
# divides the bump pitch (floorplan manual, Power grid).
export TOP_UPPER_WIDTH = 2.0
export TOP_UPPER_PERIOD = 6.25
export TOP_STACK_BAND = 13.5
export TOP_STACK_ENDS = 1
export TOP_STACK_V5_CUTS = 6
