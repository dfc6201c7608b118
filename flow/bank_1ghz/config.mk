# The 1 GHz grade of the bank: the 800 MHz settings, with the grade's constraints and build folder.
# Everything below the include is a difference of the grade.
include $(dir $(DESIGN_CONFIG))../bank/config.mk

export SYNTH_NETLIST_FILES = $(root)/build/dsu_bank_1ghz/synth/dsu_bank.v
export SDC_FILE = $(root)/constraints/dsu_bank_1ghz/flow.sdc
export FLOW_CONSTRAINTS = $(SDC_FILE)
