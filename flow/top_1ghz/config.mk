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

