# synthesis
export SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_CMD = $(SYNTH_EXE) $(ROOT)/tools/synth.tcl
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*

# place and route, through the stock flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(OPENROAD_EXE) -exit -no_init -threads 4

# simulation, for the testbench scripts
export SIM_EXE ?= poppy

# equivalence
export EQ_EXE ?= eqcheck
EQ_CMD = $(ROOT)/tools/eqcheck/run.sh
export SIM_RUN ?= $(SIM_EXE) sim
