ROOT := $(CURDIR)
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include $(ROOT)/tools/tools.mk
include $(ROOT)/checks/checks.mk

.PHONY: ci-tests ci-build ci-grades grade-root bank-budgets path-classes-bank path-classes-top tags all synth-bank synth-top bank top views pictures equivalence model sim ci ci-bank ci-top unit unit-control ci-flow check-floorplan early signoff handoff release power-modes scan-power test-descriptions clean
.DELETE_ON_ERROR:

# A stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes, so a fresh checkout with new dates redoes nothing.
.PHONY: FORCE
FORCE:
inputs = $(PYTHON) flow/scripts/content_stamp.py $@ $(filter-out FORCE,$^)

all: handoff

# Speed grade. The 800 MHz grade builds in build/dsu_bank and build/dsu_top. GRADE=1ghz builds the
# 1 GHz grade from the same RTL and scripts in build/dsu_bank_1ghz and build/dsu_top_1ghz, with the flow
# settings of flow/bank_1ghz and flow/top_1ghz, the constraints of constraints/dsu_*_1ghz and the sign-off
# configurations signoff/dsu_*_1ghz.toml.
GRADE ?=
grade := $(if $(GRADE),_$(GRADE))

# sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
BANK_RTL := $(sort $(wildcard rtl/bank/*.sv))
SPINE_RTL := $(sort $(wildcard rtl/spine/*.sv))
BANK_SDC := constraints/dsu_bank$(grade)/flow.sdc
TOP_SDC := constraints/dsu_top$(grade)/flow.sdc
BANK_SDC_FILES := $(wildcard constraints/dsu_bank$(grade)/*.sdc) constraints/variation.sdc
TOP_SDC_FILES := $(wildcard constraints/dsu_top$(grade)/*.sdc) constraints/variation.sdc
MACRO_LIBS := $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# work folders of the stock flow
bank_dir := $(BUILD)/dsu_bank$(grade)
top_dir := $(BUILD)/dsu_top$(grade)
bank_results := $(bank_dir)/results/asap7/dsu_bank/base
top_results := $(top_dir)/results/asap7/dsu_top/base
bank_views := $(bank_dir)/views

flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)$(grade)/config.mk \
  WORK_HOME=$(BUILD)/dsu_$(1)$(grade) FLOW_VARIANT=base \
  -o $(BUILD)/dsu_$(1)$(grade)/results/asap7/dsu_$(1)/base/1_2_yosys.v \
  -o $(BUILD)/dsu_$(1)$(grade)/results/asap7/dsu_$(1)/base/1_2_yosys.sdc

# synthesis
synth-bank: $(bank_dir)/synth/dsu_bank.v
synth-top: $(top_dir)/synth/dsu_top.v

$(bank_dir)/synth.inputs: $(BANK_RTL) $(COMMON_RTL) $(BANK_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	@$(inputs)

$(bank_dir)/synth/dsu_bank.v: $(bank_dir)/synth.inputs
	mkdir -p $(@D)
	SYNTH_TOP=dsu_bank SYNTH_OUT=$(@D) SYNTH_SDC=$(BANK_SDC) SYNTH_FILES="$(COMMON_RTL) $(BANK_RTL)" \
	  SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_HIERARCHY=1 \
	  SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@cat $(@D)/summary.txt

# the bank is a black box at the top, timed by its slow view
$(top_dir)/synth.inputs: $(SPINE_RTL) $(COMMON_RTL) rtl/bank/dsu_bank.sv $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	@$(inputs)

$(top_dir)/synth/dsu_top.v: $(top_dir)/synth.inputs $(bank_views)/dsu_bank_slow.lib
	mkdir -p $(@D)
	SYNTH_TOP=dsu_top SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_FILES="$(COMMON_RTL) $(SPINE_RTL) rtl/bank/dsu_bank.sv" \
	  SYNTH_BLACKBOX=dsu_bank SYNTH_MACRO_LIBS="$(bank_views)/dsu_bank_slow.lib" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_HIERARCHY=0 \
	  SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@cat $(@D)/summary.txt


# The stock flow runs one job at a time (-j1 above), since its rules are not written for parallel make.
# The stock flow would rebuild its own netlist, so ours is copied in and the
# first database removed; every later stage then follows from the timestamps.
$(bank_results)/1_2_yosys.v: $(bank_dir)/synth/dsu_bank.v
	mkdir -p $(@D)
	cp $< $@
	rm -f $(bank_results)/1_synth.odb $(bank_results)/1_synth.sdc

$(bank_dir)/sdc.inputs: $(BANK_SDC_FILES) FORCE
	@$(inputs)

$(bank_results)/1_2_yosys.sdc: $(bank_dir)/sdc.inputs
	mkdir -p $(@D)
	cp $(BANK_SDC) $@
	rm -f $(bank_results)/1_synth.odb $(bank_results)/1_synth.sdc

$(top_results)/1_2_yosys.v: $(top_dir)/synth/dsu_top.v
	mkdir -p $(@D)
	cp $< $@
	rm -f $(top_results)/1_synth.odb $(top_results)/1_synth.sdc

$(top_dir)/sdc.inputs: $(TOP_SDC_FILES) FORCE
	@$(inputs)

$(top_results)/1_2_yosys.sdc: $(top_dir)/sdc.inputs
	mkdir -p $(@D)
	cp $(TOP_SDC) $@
	rm -f $(top_results)/1_synth.odb $(top_results)/1_synth.sdc

# Flow stages. Each stamp stands for one stage's database; a changed script
# removes that stage's results, and the stages after it follow.
define stages
$(1)-floorplan: $$($(1)_dir)/floorplan.stamp
$(1)-place: $$($(1)_dir)/place.stamp
$(1)-cts: $$($(1)_dir)/cts.stamp
$(1)-route: $$($(1)_dir)/route.stamp
$(1)-final: $$($(1)_dir)/final.stamp
.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final

$$($(1)_dir)/floorplan.inputs: flow/$(1)/config.mk $(if $(grade),flow/$(1)$(grade)/config.mk) flow/scripts/scan_insert.tcl $(wildcard flow/scripts/$(1)_*.tcl) FORCE
	@$$(inputs)

$$($(1)_dir)/place.inputs: flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/scripts/write_chains.py FORCE
	@$$(inputs)

$$($(1)_dir)/cts.inputs: flow/scripts/post_cts.tcl FORCE
	@$$(inputs)

$$($(1)_dir)/route.inputs: tools/hooks/pre_global_route.tcl FORCE
	@$$(inputs)

$$($(1)_dir)/floorplan.stamp: $$($(1)_results)/1_2_yosys.v $$($(1)_results)/1_2_yosys.sdc $$($(1)_dir)/floorplan.inputs $(2)
	rm -f $$($(1)_results)/2_*
	$$(call flow,$(1)) floorplan
	touch $$@

$$($(1)_dir)/place.stamp: $$($(1)_dir)/floorplan.stamp $$($(1)_dir)/place.inputs $(3)
	rm -f $$($(1)_results)/3_*
	$$(call flow,$(1)) place
	$$(call write_layout,$$($(1)_results)/3_place.odb,$$($(1)_dir)/placed)
	$$(PYTHON) flow/scripts/write_chains.py --def $$($(1)_dir)/placed.def $(4) -o $$($(1)_dir)/placed_chains.json
	touch $$@

$$($(1)_dir)/cts.stamp: $$($(1)_dir)/place.stamp $$($(1)_dir)/cts.inputs
	rm -f $$($(1)_results)/4_*
	$$(call flow,$(1)) cts
	touch $$@

$$($(1)_dir)/route.stamp: $$($(1)_dir)/cts.stamp $$($(1)_dir)/route.inputs
	rm -f $$($(1)_results)/5_*
	$$(call flow,$(1)) route
	touch $$@

$$($(1)_dir)/final.inputs: flow/scripts/eco.tcl $$(final_patch_$(1)) FORCE
	@$$(inputs)

$$($(1)_dir)/final.stamp: $$($(1)_dir)/route.stamp $$($(1)_dir)/final.inputs
	rm -f $$($(1)_results)/6_*
	$$(call flow,$(1)) finish
	$$(if $$(final_patch_$(1)),$$(call final_eco,$(1)))
	$$(call write_layout,$$($(1)_results)/6_final.odb,$$($(1)_dir)/final)
	$$(PYTHON) flow/scripts/write_chains.py --def $$($(1)_dir)/final.def $(4) -o $$($(1)_dir)/chains.json
	touch $$@
endef

# A level mends its last violations on the finished layout by a metal-only change (floorplan manual,
# Metal-only changes), whose patch stands in flow/eco/LEVEL[_GRADE]_final.patch. The change is applied to
# the finished database, and the final report and GDS are written again from the result.
final_patch_bank := $(wildcard flow/eco/bank$(grade)_final.patch)
final_patch_top := $(wildcard flow/eco/top$(grade)_final.patch)
eco_layers_top := M7
eco_layers_bank := M6
final_eco = ECO_START=$($(1)_results)/6_final.odb ECO_PATCH=$(final_patch_$(1)) ECO_OUT=$($(1)_results) \
  ECO_SIGNAL_LAYERS=M2-$(eco_layers_$(1)) ECO_CLOCK_LAYERS=M4-$(eco_layers_$(1)) ECO_LAYER_ADJUSTMENT=0.25 \
  ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=$(eco_layers_$(1)) \
  ECO_FILL_CELLS="$(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))" \
  $(PNR_CMD) flow/scripts/eco.tcl > $($(1)_dir)/final_eco.log 2>&1 || (tail -20 $($(1)_dir)/final_eco.log; exit 1); \
  grep "^eco: \(start\|global\|detailed\|fill\|[0-9]\)" $($(1)_dir)/final_eco.log; \
  cp $($(1)_results)/6_final.sdc $($(1)_results)/6_1_fill.sdc; \
  $(call flow,$(1)) do-6_report do-gds > $($(1)_dir)/final_eco_report.log 2>&1 || (tail -20 $($(1)_dir)/final_eco_report.log; exit 1)

# DEF and netlist of a saved database, for the checks and sign-off
write_layout = mkdir -p $(dir $(2)) && printf 'read_db %s\nwrite_def %s.def\nwrite_verilog %s.v\n' $(1) $(2) $(2) > $(2).tcl \
  && $(PNR_CMD) $(2).tcl > $(2).log 2>&1

bank_view_files := $(bank_views)/dsu_bank.lef $(foreach corner,slow fast typical,$(bank_views)/dsu_bank_$(corner).lib)
$(eval $(call stages,bank,,,))
$(eval $(call stages,top,$(bank_view_files),$(bank_dir)/chains.json,--block $(bank_dir)/chains.json))

bank: bank-final
top: top-final

# The spine's time on each side of the bank's ports on the routed block, from which the bank's port
# budgets are derived (constraints manual, Bank port budgets)
bank-budgets: $(top_dir)/final.stamp
	$(call flow,top) run RUN_SCRIPT=$(ROOT)/flow/scripts/bank_budgets.tcl RUN_LOG_NAME_STEM=bank_budgets \
	  BUDGET_ODB=$(top_results)/6_final.odb BUDGET_SPEF=$(top_results)/6_final.spef \
	  BUDGET_SDC=$(ROOT)/constraints/dsu_top$(grade)/func.sdc BUDGET_OUT=$(top_dir)/bank_budgets.txt \
	  > $(top_dir)/bank_budgets.log 2>&1 || (tail -20 $(top_dir)/bank_budgets.log; exit 1)
	cat $(top_dir)/bank_budgets.txt

# Worst setup path of each class at the slow corner, on a saved stage (CLASS_STAGE) of a level, in each
# mode of CLASS_MODES. Stages up to the clock tree are judged with placement parasitics, routed ones with global routing's.
CLASS_STAGE ?= 3_place
CLASS_MODES ?= func capture mbist
class_parasitics = $(if $(filter 5_% 6_%,$(CLASS_STAGE)),global_route,placement)
class_tree = $(if $(filter 4_% 5_% 6_%,$(CLASS_STAGE)),1,0)
path-classes-bank path-classes-top: path-classes-%:
	set -e; for mode in $(CLASS_MODES); do \
	  out=$($*_dir)/classes/$(CLASS_STAGE)_$$mode.txt; mkdir -p $$(dirname $$out); \
	  $(call flow,$*) run RUN_SCRIPT=$(ROOT)/flow/scripts/path_classes.tcl RUN_LOG_NAME_STEM=classes_$$mode \
	    CLASS_ODB=$($*_results)/$(CLASS_STAGE).odb CLASS_SDC=$(ROOT)/constraints/dsu_$*$(grade)/$$mode.sdc \
	    CLASS_PARASITICS=$(class_parasitics) CLASS_TREE=$(class_tree) CLASS_OUT=$$out > $$out.log 2>&1 || { tail -20 $$out.log; exit 1; }; \
	  echo "== $* $(CLASS_STAGE) $$mode"; cat $$out; grep -A1 "^worst slack\|^tns" $$out.log | head -4; \
	done

# Views, one session for each corner, from constraints without driving cells,
# so that the clock port's driver is not counted into every arc. A Liberty
# input pin lumps the wire behind it into its capacitance, which makes the
# port driver outside slower and the model's hold optimistic: model_margin.py
# times the specification's port driver into the extracted network and into
# the model's pin, and raises each pin's hold constraints by the difference.
# model_corner names the flow's corner in the extraction's terms.
model_corner = $(subst slow,SS,$(subst typical,TT,$(subst fast,FF,$(1))))
# Arguments: level, corner, model (raised in place), netlist, parasitics, table.
model_margin = $(PYTHON) flow/scripts/model_margin.py --engine "$(OPENROAD_EXE)" --top dsu_$(1) --corner $(2) \
  --model $(3) --netlist $(4) --spef $(5) $(if $(filter top,$(1)),--lib $(bank_views)/dsu_bank_$(2).lib) \
  --table $(6) --work $(dir $(3))margin_$(2) > $(dir $(3))margin_$(2).log 2>&1 \
  || (cat $(dir $(3))margin_$(2).log; exit 1)

define views
$$($(1)_dir)/views.inputs: flow/scripts/model_margin.py FORCE
	@$$(inputs)

$$($(1)_dir)/views/dsu_$(1)_%.lib: $$($(1)_dir)/final.stamp $$($(1)_dir)/views.inputs $(if $(filter top,$(1)),$(bank_views)/dsu_bank_%.lib)
	rm -rf $$($(1)_dir)/views/$$*
	mkdir -p $$($(1)_dir)/views/$$*
	ln -s $$($(1)_results)/6_final.odb $$($(1)_dir)/views/$$*/6_final.odb
	ln -s $$($(1)_results)/6_final.spef $$($(1)_dir)/views/$$*/6_final.spef
	grep -v '^ *set_driving_cell' $$($(1)_results)/6_final.sdc > $$($(1)_dir)/views/$$*/6_final.sdc
	$$(call flow,$(1)) do-generate_abstract CORNERS=$$* RESULTS_DIR=$$($(1)_dir)/views/$$* \
	  LOG_DIR=$$($(1)_dir)/views/$$* REPORTS_DIR=$$($(1)_dir)/views/$$* > $$($(1)_dir)/views/$$*.log 2>&1
	cp $$($(1)_dir)/views/$$*/dsu_$(1)_$$*.lib $$@.written
	$$(call model_margin,$(1),$$*,$$@.written,$$($(1)_dir)/final.v,$$($(1)_results)/6_final.spef,$$(@:.lib=_margin.txt))
	mv $$@.written $$@

# The stock abstract blocks every used layer over the whole block, pins
# included, so the router at the level above finds no access to them. This
# one keeps the exact shapes within a micron of the edge, and each pin then
# takes back the stub of its own wire that was written as an obstruction.
# The via cuts within that micron are added from the GDS, which the writer leaves out.
$$($(1)_dir)/views/dsu_$(1).lef: $$($(1)_dir)/final.stamp flow/scripts/abstract_pins.py flow/scripts/abstract_cuts.py
	mkdir -p $$(@D)
	printf 'read_db %s\nwrite_abstract_lef -bloat_factor 0 -edge_detail 1 %s\n' $$($(1)_results)/6_final.odb $$(@D)/dsu_$(1)_edge.lef > $$(@D)/lef.tcl
	$$(PNR_CMD) $$(@D)/lef.tcl > $$(@D)/lef.log 2>&1
	$$(PYTHON) flow/scripts/abstract_pins.py $$(@D)/dsu_$(1)_edge.lef -o $$(@D)/dsu_$(1)_pins.lef
	$$(KLAYOUT_PYTHON) flow/scripts/abstract_cuts.py $$(@D)/dsu_$(1)_pins.lef --gds $$($(1)_results)/6_final.gds -o $$@
endef
$(eval $(call views,bank))
$(eval $(call views,top))

top_view_files := $(top_dir)/views/dsu_top.lef $(foreach corner,slow fast typical,$(top_dir)/views/dsu_top_$(corner).lib)

# Hand-off models, one session a corner like the views, but with the sign-off
# command's extraction, which the hand-off ships and flat timing reads. The
# views above stay as they are, because the top's flow reads the bank's.
define handoff_models
$$($(1)_dir)/handoff_views/dsu_$(1)_%.lib: $$($(1)_dir)/views/dsu_$(1)_%.lib $(BUILD)/signoff/dsu_$(1)$(grade)/layout/final.v $$($(1)_dir)/views.inputs
	rm -rf $$($(1)_dir)/handoff_views/$$*
	mkdir -p $$($(1)_dir)/handoff_views/$$*
	ln -s $$($(1)_results)/6_final.odb $$($(1)_dir)/handoff_views/$$*/6_final.odb
	ln -s $(BUILD)/signoff/dsu_$(1)$(grade)/parasitics/$$(call model_corner,$$*).spef \
	  $$($(1)_dir)/handoff_views/$$*/6_final.spef
	cp $$($(1)_dir)/views/$$*/6_final.sdc $$($(1)_dir)/handoff_views/$$*/6_final.sdc
	$$(call flow,$(1)) do-generate_abstract CORNERS=$$* RESULTS_DIR=$$($(1)_dir)/handoff_views/$$* \
	  LOG_DIR=$$($(1)_dir)/handoff_views/$$* REPORTS_DIR=$$($(1)_dir)/handoff_views/$$* > $$($(1)_dir)/handoff_views/$$*.log 2>&1
	cp $$($(1)_dir)/handoff_views/$$*/dsu_$(1)_$$*.lib $$@.written
	$$(call model_margin,$(1),$$*,$$@.written,$(BUILD)/signoff/dsu_$(1)$(grade)/layout/final.v,$(BUILD)/signoff/dsu_$(1)$(grade)/parasitics/$$(call model_corner,$$*).spef,$$(@:.lib=_margin.txt))
	mv $$@.written $$@
endef
$(eval $(call handoff_models,bank))
$(eval $(call handoff_models,top))
handoff_model_files := $(foreach level,bank top,$(foreach corner,slow fast typical,$(BUILD)/dsu_$(level)$(grade)/handoff_views/dsu_$(level)_$(corner).lib))
views: $(bank_view_files)

# memory BIST description from the final layouts of both levels
$(top_dir)/bist.json: $(top_dir)/final.stamp $(bank_dir)/final.stamp flow/scripts/write_bist.py
	$(PYTHON) flow/scripts/write_bist.py --bank-def $(bank_dir)/final.def --top-def $(top_dir)/final.def -o $@

# pictures of the final layouts, for the run records
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(m).lef)
pictures_dir := $(BUILD)/pictures$(grade)
picture = mkdir -p $(pictures_dir) && $(4) PICTURE_LEFS="$(PICTURE_LEFS) $(3)" PICTURE_DEF=$(1) PICTURE_OUT=$(pictures_dir)/$(2) \
  PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/layout_picture.tcl > $(pictures_dir)/$(2).log 2>&1

pictures: $(bank_dir)/final.stamp $(top_dir)/final.stamp $(bank_views)/dsu_bank.lef
	$(call picture,$(bank_dir)/final.def,bank_layout.png)
	$(call picture,$(top_dir)/final.def,top_layout.png,$(bank_views)/dsu_bank.lef)
	$(call picture,$(top_dir)/final.def,top_clock.png,$(bank_views)/dsu_bank.lef,PICTURE_CLOCK=1)
	$(KLAYOUT_PYTHON) flow/scripts/spare_picture.py --def $(bank_dir)/final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --width 300 -o $(pictures_dir)/bank_spares.png
	$(KLAYOUT_PYTHON) flow/scripts/spare_picture.py --def $(top_dir)/final.def $(addprefix --lef ,$(PICTURE_LEFS) $(bank_views)/dsu_bank.lef) \
	  --width 600 -o $(pictures_dir)/top_spares.png

# equivalence of a layout netlist against the RTL
equivalence: $(bank_dir)/final.stamp $(top_dir)/final.stamp
	EQ_MACRO_LIBS="$(MACRO_LIBS)" $(EQ_CMD) dsu_bank $(bank_dir)/final.v $(bank_dir)/synth $(bank_dir)/equivalence/final
	EQ_MACRO_LIBS="$(bank_views)/dsu_bank_slow.lib" EQ_BLACKBOX=dsu_bank EQ_CLOCKS="clk tck" \
	  $(EQ_CMD) dsu_top $(top_dir)/final.v $(top_dir)/synth $(top_dir)/equivalence/final

# CI: the bank through placement (global, then legal, so that keep-outs can be
# judged), its floorplan and scan checks, and equivalence of that netlist
ci-flow: $(bank_dir)/place.stamp
	$(PYTHON) flow/scripts/check_floorplan.py --level bank --def $(bank_dir)/placed.def \
	  --config flow/bank/config.mk --chains $(bank_dir)/placed_chains.json
	EQ_MACRO_LIBS="$(MACRO_LIBS)" $(EQ_CMD) dsu_bank $(bank_dir)/placed.v $(bank_dir)/synth $(bank_dir)/equivalence/placed

# floorplan and scan rules on the placed layouts of both levels
check-floorplan: $(bank_dir)/place.stamp $(top_dir)/place.stamp
	$(PYTHON) flow/scripts/check_floorplan.py --level bank --def $(bank_dir)/placed.def \
	  --config flow/bank/config.mk $(if $(grade),--config flow/bank$(grade)/config.mk) --chains $(bank_dir)/placed_chains.json
	$(PYTHON) flow/scripts/check_floorplan.py --level top --def $(top_dir)/placed.def \
	  --config flow/top/config.mk $(if $(grade),--config flow/top$(grade)/config.mk) --chains $(top_dir)/placed_chains.json \
	  --lef $(bank_views)/dsu_bank.lef

# constraints and taps before routing
early: $(bank_dir)/place.stamp $(top_dir)/synth/dsu_top.v $(bank_view_files)
	signoff run -j 4 signoff/dsu_bank$(grade).toml --early $(bank_dir)/placed.def --out $(BUILD)/signoff/early-dsu_bank$(grade)
	signoff run -j 4 signoff/dsu_top$(grade).toml --early $(top_dir)/synth/dsu_top.v --out $(BUILD)/signoff/early-dsu_top$(grade)

# the landing test: the sign-off command's lock, design, bench, mutant and
# coverage checks at both levels, the model and check tests with the unit benches
# that pass, and the bank through placement with its floorplan, scan and
# equivalence checks followed by the early constraint checks of both levels.
# The 1 GHz grade adds the lock and design checks of its configurations and the
# early constraint checks of both its levels, on the bank placed and the block
# synthesized at 1 GHz. The five run side by side, each on its own cores, and each
# prints its output when it ends.
CI_CHECKS := lock,design,bench,mutants,coverage
CI_GRADES := 1ghz

ci:
	$(MAKE) --output-sync=target -j 5 ci-bank ci-top ci-tests ci-build ci-grades

ci-bank ci-top: ci-%:
	mkdir -p $(BUILD)
	signoff run -j 4 signoff/dsu_$*.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-dsu_$* > $(BUILD)/signoff-ci-dsu_$*.log 2>&1 \
	  || (tail -40 $(BUILD)/signoff-ci-dsu_$*.log; exit 1)
	@tail -25 $(BUILD)/signoff-ci-dsu_$*.log

ci-tests:
	$(PYTHON) -m pytest -q tests
	$(MAKE) -j1 unit

ci-build:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 early

ci-grades:
	set -e; for grade in $(CI_GRADES); do \
	  for level in bank top; do \
	    signoff run -j 2 signoff/dsu_$${level}_$$grade.toml --only lock,design --out $(BUILD)/signoff/ci-dsu_$${level}_$$grade \
	      > $(BUILD)/signoff-ci-dsu_$${level}_$$grade.log 2>&1 || { tail -40 $(BUILD)/signoff-ci-dsu_$${level}_$$grade.log; exit 1; }; \
	    tail -6 $(BUILD)/signoff-ci-dsu_$${level}_$$grade.log; \
	  done; \
	  $(MAKE) -j1 GRADE=$$grade early > $(BUILD)/early-$$grade.log 2>&1 || { tail -40 $(BUILD)/early-$$grade.log; exit 1; }; \
	  grep -h "^PASS\|^FAIL\|^SIGNOFF" $(BUILD)/early-$$grade.log; \
	done

# unit benches of the bank, its datapath, the spine, its control and the whole block's line requests
unit_work := $(BUILD)/work/unit
unit:
	BANK_WORK=$(unit_work)/bank bash tests/unit/bank/run.sh
	BANKDP_WORK=$(unit_work)/bankdp bash tests/unit/bankdp/run.sh
	SPINE_WORK=$(unit_work)/spine bash tests/unit/spine/run.sh
	CONTROL_WORK=$(unit_work)/control bash tests/unit/control/run.sh
	COUNTERS_WORK=$(unit_work)/counters bash tests/unit/counters/run.sh
	LINES_WORK=$(unit_work)/lines bash tests/unit/lines/run.sh

unit-control:
	CONTROL_WORK=$(unit_work)/control bash tests/unit/control/run.sh

model:
	@set -e; for script in formal/run_*.sh; do echo "== $$script"; bash $$script; done

sim:
	bash tb/run.sh

# Everything to GDS at both levels, then sign-off, for the grade chosen by GRADE. A release run adds
# --release, which allows no open item at either level. The project's checks read the grade through a
# folder of links laid out like a build (grade-root); scan capture is compared with the other grade's
# block, built here from the same RTL.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
other_grade := $(if $(GRADE),,1ghz)
other_top := $(BUILD)/dsu_top$(if $(other_grade),_$(other_grade))
grade_root := $(BUILD)/grade$(or $(grade),_800)
CHECKS_BUILD := $(grade_root)
CHECKS_CONSTRAINTS := $(grade_root)/constraints
CHECKS_RESULTS := $(BUILD)/checks$(grade)
CHECKS_WORK := $(BUILD)/work/checks$(grade)

grade-root:
	rm -rf $(grade_root)
	mkdir -p $(grade_root)/signoff $(grade_root)/constraints
	set -e; for level in bank top; do \
	  ln -s $(BUILD)/dsu_$${level}$(grade) $(grade_root)/dsu_$$level; \
	  ln -s $(BUILD)/signoff/dsu_$${level}$(grade) $(grade_root)/signoff/dsu_$$level; \
	  ln -s $(ROOT)/constraints/dsu_$${level}$(grade) $(grade_root)/constraints/dsu_$$level; \
	done
	ln -s $(ROOT)/constraints/variation.sdc $(grade_root)/constraints/variation.sdc
	ln -s $(BUILD)/handoff$(grade) $(grade_root)/handoff

signoff: $(bank_dir)/final.stamp views $(top_dir)/final.stamp
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/dsu_bank$(grade).toml
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/dsu_top$(grade).toml
	$(MAKE) grade-root
	$(MAKE) -C $(ROOT) GRADE=$(other_grade) top
	$(MAKE) -k checks check-scan-capture CAPTURE_REFERENCE=$(other_top)/final.v \
	  CAPTURE_REFERENCE_CHAINS=$(other_top)/chains.json CAPTURE_REFERENCE_COUNTERS=saturate

# chain and BIST descriptions for the tester, and their appendix in doc/
test-descriptions: $(top_dir)/final.stamp $(bank_dir)/final.stamp $(top_dir)/bist.json flow/scripts/write_test_descriptions.py
	$(PYTHON) flow/scripts/write_test_descriptions.py --top-chains $(top_dir)/chains.json --bank-chains $(bank_dir)/chains.json \
	  --top-def $(top_dir)/final.def --bank-def $(bank_dir)/final.def --bist $(top_dir)/bist.json \
	  --constraints constraints/dsu_top$(grade) --scan-out $(top_dir)/scan_test.json --bist-out $(top_dir)/bist_test.json \
	  --doc doc/test_descriptions$(grade).rst

# Hand-off of both levels. The netlist and parasitics are the sign-off command's
# export and extraction of the final layout, whose net names belong together.
# The kit has one RC set, so the three corners' parasitics are one extraction
# under three names. The timing models must state the clock pin's insertion.
HANDOFF_RUNS ?= dsu_bank=bank-signoff-5 dsu_top=top-signoff-3
handoff_corners := slow:SS typical:TT fast:FF

handoff: $(bank_view_files) $(top_view_files) $(handoff_model_files) $(top_dir)/bist.json test-descriptions flow/scripts/write_manifest.py
	rm -rf $(BUILD)/handoff$(grade)
	set -e; for level in bank top; do \
	  out=$(BUILD)/handoff$(grade)/dsu_$$level; \
	  results=$(BUILD)/dsu_$${level}$(grade)/results/asap7/dsu_$$level/base; \
	  signed=$(BUILD)/signoff/dsu_$${level}$(grade); \
	  mkdir -p $$out/constraints; \
	  cp $$results/6_final.gds $$out/dsu_$$level.gds; \
	  cp $$signed/layout/final.v $$out/dsu_$$level.v; \
	  cp $(BUILD)/dsu_$${level}$(grade)/views/dsu_$$level.lef $$out/; \
	  for pair in $(handoff_corners); do \
	    corner=$${pair%:*}; \
	    lib=$(BUILD)/dsu_$${level}$(grade)/handoff_views/dsu_$${level}_$$corner.lib; \
	    grep -q max_clock_tree_path $$lib && grep -q min_clock_tree_path $$lib \
	      || { echo "$$lib states no clock insertion"; exit 1; }; \
	    grep -q 'lumped wire margin' $$lib || { echo "$$lib carries no lumped wire margin"; exit 1; }; \
	    cp $$lib $${lib%.lib}_margin.txt $$out/; \
	    cp $$signed/parasitics/$${pair#*:}.spef $$out/dsu_$${level}_$$corner.spef; \
	  done; \
	  $(PYTHON) flow/scripts/handoff_sdc.py --engine "$(OPENROAD_EXE)" --jobs 4 --run $$signed --netlist $$signed/layout/final.v \
	    $$(test $$level = top && echo "--liberty $(bank_views)/dsu_bank_{corner}.lib") --out $$out/constraints \
	    --work $(BUILD)/work/handoff_sdc$(grade)/$$level; \
	  cp $(BUILD)/dsu_$${level}$(grade)/chains.json $$out/dsu_$${level}_chains.json; \
	done
	cp $(top_dir)/bist.json $(BUILD)/handoff$(grade)/dsu_top/dsu_top_bist.json
	cp $(top_dir)/scan_test.json $(BUILD)/handoff$(grade)/dsu_top/dsu_top_scan_test.json
	cp $(top_dir)/bist_test.json $(BUILD)/handoff$(grade)/dsu_top/dsu_top_bist_test.json
	$(PYTHON) flow/scripts/write_manifest.py $(BUILD)/handoff$(grade) $(foreach run,$(HANDOFF_RUNS),--run $(run)) \
	  --note "dsu_LEVEL_slow.spef, _typical.spef and _fast.spef are one extraction: the kit has a single RC set" \
	  --note "constraints/MODE_CORNER.sdc are the constraints that sign-off's timing session of each mode and corner held, in ps and fF, with every port budget resolved against sign-off's reference register" \
	  -o $(BUILD)/handoff$(grade)/MANIFEST.json

# Releases, each with its commit and run record. A clone may come without tags: make tags sets them.
RELEASES := runs/releases.csv
release_commit = $(shell awk -F, '$$1 == "$(1)" {print $$2}' $(RELEASES))

tags:
	@tail -n +2 $(RELEASES) | while IFS=, read -r version commit record; do \
	  if existing=$$(git rev-parse -q --verify "refs/tags/v$$version^{commit}"); then \
	    [ "$$existing" = "$$commit" ] || { echo "v$$version is $$existing, the list gives $$commit"; exit 1; }; \
	    echo "v$$version $$commit (kept)"; \
	  else \
	    git tag -a "v$$version" "$$commit" -m "Release $$version, run record $$record" && echo "v$$version $$commit (set)"; \
	  fi; \
	done

# Power in the other modes, by the sign-off command's power check on copies of the
# configurations that differ only in their [power] table. The windows are those of
# the bench's tap_bist run: March C- in every bank from 10,177 to 10,978 ns, and the
# TAP shifting with the core idle from 3,800 to 9,600 ns. The bank has no tap mode,
# and func has the same clocks. Both targets read a signed-off build (make signoff).
power_runs := dsu_top:mbist:mbist:10180:10975:power,ir dsu_top:tap:tap:3800:9600:power \
  dsu_bank:mbist:mbist:10180:10975:power,ir dsu_bank:idle:func:3800:9600:power
power-modes:
	mkdir -p $(BUILD)/power-modes
	set -e; for run in $(power_runs); do \
	  set -- $$(echo $$run | tr : ' '); level=$$1; name=$$2; mode=$$3; start=$$4; end=$$5; checks=$$6; \
	  $(PYTHON) flow/scripts/power_mode_config.py signoff/$$level.toml $(BUILD)/power-modes/$${level}_$$name.toml \
	    --name $$level-power-$$name --mode $$mode --workload test=tap_bist --from-ns $$start --to-ns $$end; \
	  signoff run -j 4 $(BUILD)/power-modes/$${level}_$$name.toml --only $$checks --out $(BUILD)/power-modes/$$level-$$name \
	    > $(BUILD)/power-modes/$$level-$$name.log 2>&1 || { tail -20 $(BUILD)/power-modes/$$level-$$name.log; exit 1; }; \
	  grep -E "^(PASS|FAIL)|power_mw|drop/" $(BUILD)/power-modes/$$level-$$name.log; \
	done

# vectorless estimates of shift at 100 MHz and capture at 800 MHz, which no bench run covers;
# the block is the top's own cells plus eight banks
scan_power = POWER_LIBS="$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*) $(MACRO_LIBS) $(3)" \
  POWER_NETLIST=$(BUILD)/signoff/dsu_$(1)/layout/final.v POWER_TOP=dsu_$(1) \
  POWER_SPEF=$(BUILD)/signoff/dsu_$(1)/parasitics/TT.spef POWER_PERIOD_NS=$(4) POWER_SCAN_EN=$(5) POWER_FLOP_ACTIVITY=0.5 \
  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/scripts/scan_power.tcl > $(BUILD)/power-modes/scan_$(1)_$(2).log 2>&1
scan-power:
	mkdir -p $(BUILD)/power-modes
	$(call scan_power,bank,shift,,10,1)
	$(call scan_power,bank,capture,,1.25,0)
	$(call scan_power,top,shift,$(bank_views)/dsu_bank_typical.lib,10,1)
	$(call scan_power,top,capture,$(bank_views)/dsu_bank_typical.lib,1.25,0)
	grep -H "^Total\|^Macro\|^Sequential\|^Combinational\|^Clock" $(BUILD)/power-modes/scan_*.log

# everything a release holds, from committed files: both levels signed off, the project's checks,
# the hand-off with its constraints and models and their checks, and the pictures.
# Any failed check stops the release, once all of them have run.
RELEASE ?= release-2.1
release:
	$(MAKE) signoff
	$(MAKE) handoff HANDOFF_RUNS="dsu_bank=$(RELEASE) dsu_top=$(RELEASE)"
	$(MAKE) grade-root
	$(MAKE) -k check-abstract check-liberty-ports check-liberty-ports-bank check-targets check-floorplan check-handoff-sdc
	$(MAKE) pictures

clean:
	rm -rf $(bank_dir) $(top_dir) $(BUILD)/handoff
