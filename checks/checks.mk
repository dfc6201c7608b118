# the project's own checks of the final layouts; each writes build/checks/NAME.txt. CHECKS_BUILD holds
# dsu_bank, dsu_top and signoff/ of the layouts to check, and CHECKS_CONSTRAINTS their constraints.
CHECKS_BUILD ?= $(BUILD)
CHECKS_CONSTRAINTS ?= constraints
CHECKS_RESULTS ?= $(BUILD)/checks
CHECKS_WORK ?= $(BUILD)/work/checks
CHECKS_JOBS ?= 4

.PHONY: checks check-scan-shift check-scan-shift-bank check-scan-shift-top check-scan-capture check-reset-x check-reset-x-rtl \
  check-reset-x-netlist check-flat-timing check-flat-timing-bank check-targets test-checks

checks: check-lockup check-scan-shift check-reset-x check-flat-timing check-targets

# lockup latches at every clock-branch crossing of the chains and at every entry into a bank's chain
.PHONY: check-lockup check-lockup-bank check-lockup-top
check-lockup: check-lockup-bank check-lockup-top

check-lockup-bank:
	$(PYTHON) checks/lockup/lockup.py --name bank --netlist $(CHECKS_BUILD)/dsu_bank/final.v --result $(CHECKS_RESULTS)/lockup_bank.txt

check-lockup-top:
	$(PYTHON) checks/lockup/lockup.py --name top --netlist $(CHECKS_BUILD)/dsu_top/final.v --block dsu_bank=$(CHECKS_BUILD)/dsu_bank/final.v \
	  --result $(CHECKS_RESULTS)/lockup_top.txt

# scan shift through every chain
check-scan-shift: check-scan-shift-bank check-scan-shift-top

check-scan-shift-bank:
	$(PYTHON) checks/scan_shift/scan_shift.py --simulator "$(SIM_RUN)" --name bank \
	  --netlist $(CHECKS_BUILD)/dsu_bank/final.v --chains $(CHECKS_BUILD)/dsu_bank/chains.json \
	  --result $(CHECKS_RESULTS)/scan_shift_bank.txt --work $(CHECKS_WORK)/scan_shift_bank

check-scan-shift-top:
	$(PYTHON) checks/scan_shift/scan_shift.py --simulator "$(SIM_RUN)" --name top \
	  --netlist $(CHECKS_BUILD)/dsu_top/final.v --netlist $(CHECKS_BUILD)/dsu_bank/final.v --chains $(CHECKS_BUILD)/dsu_top/chains.json \
	  --result $(CHECKS_RESULTS)/scan_shift_top.txt --work $(CHECKS_WORK)/scan_shift_top

# one capture clock from states loaded through the chains, against a reference netlist of the block
# (CAPTURE_REFERENCE and its chain description CAPTURE_REFERENCE_CHAINS, both required; release 1.1's
# wrapping counters unless CAPTURE_REFERENCE_COUNTERS=saturate)
CAPTURE_REFERENCE_COUNTERS ?= wrap
check-scan-capture:
	$(PYTHON) checks/scan_capture/scan_capture.py --simulator "$(SIM_RUN)" --name top \
	  --netlist $(CHECKS_BUILD)/dsu_top/final.v --chains $(CHECKS_BUILD)/dsu_top/chains.json \
	  --reference "$(CAPTURE_REFERENCE)" --reference-chains "$(CAPTURE_REFERENCE_CHAINS)" \
	  --reference-counters $(CAPTURE_REFERENCE_COUNTERS) \
	  --block $(CHECKS_BUILD)/dsu_bank/final.v --block-chains $(CHECKS_BUILD)/dsu_bank/chains.json \
	  --result $(CHECKS_RESULTS)/scan_capture.txt --work $(CHECKS_WORK)/scan_capture

# four-state reset
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(PYTHON) checks/reset_x/reset_x.py --simulator "$(SIM_RUN)" --name rtl \
	  --result $(CHECKS_RESULTS)/reset_x_rtl.txt --work $(CHECKS_WORK)/reset_x_rtl

check-reset-x-netlist:
	$(PYTHON) checks/reset_x/reset_x.py --simulator "$(SIM_RUN)" --name netlist \
	  --netlist $(CHECKS_BUILD)/dsu_top/final.v --netlist $(CHECKS_BUILD)/dsu_bank/final.v \
	  --result $(CHECKS_RESULTS)/reset_x_netlist.txt --work $(CHECKS_WORK)/reset_x_netlist

# flat timing of the block; the bank alone is a trial of the same script
check-flat-timing:
	$(PYTHON) checks/flat_timing/flat_timing.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --level top --build $(CHECKS_BUILD) \
	  --constraints $(CHECKS_CONSTRAINTS) --result $(CHECKS_RESULTS)/flat_timing.txt --work $(CHECKS_WORK)/flat_timing_top

check-flat-timing-bank:
	$(PYTHON) checks/flat_timing/flat_timing.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --level bank --build $(CHECKS_BUILD) \
	  --constraints $(CHECKS_CONSTRAINTS) --result $(CHECKS_RESULTS)/flat_timing_bank.txt --work $(CHECKS_WORK)/flat_timing_bank

# insertion, skew, SLVT share, outline, utilisation, channels and chain balance
check-targets:
	$(PYTHON) checks/targets/targets.py --engine "$(OPENROAD_EXE)" --build $(CHECKS_BUILD) \
	  --constraints $(CHECKS_CONSTRAINTS) --result $(CHECKS_RESULTS)/targets.txt --work $(CHECKS_WORK)/targets

test-checks:
	$(PYTHON) -m pytest -q tests/checks

# LEF abstract of each level against its GDS
.PHONY: check-abstract check-abstract-bank check-abstract-top check-liberty-ports
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-abstract: check-abstract-bank check-abstract-top

check-abstract-bank check-abstract-top: check-abstract-%:
	$(KLAYOUT_PYTHON) checks/abstract/compare_abstract.py --lef $(CHECKS_BUILD)/dsu_$*/views/dsu_$*.lef \
	  --gds $(CHECKS_BUILD)/dsu_$*/results/asap7/dsu_$*/base/6_final.gds --result $(CHECKS_RESULTS)/abstract_$*.txt

# port slack of the block's Liberty model against the flat block
check-liberty-ports:
	$(PYTHON) checks/liberty_ports/liberty_ports.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --build $(CHECKS_BUILD) --sdc $(CHECKS_CONSTRAINTS)/dsu_top/flow.sdc \
	  --result $(CHECKS_RESULTS)/liberty_ports.txt --work $(CHECKS_WORK)/liberty_ports

# the same for the bank's model against the flat bank
.PHONY: check-liberty-ports-bank
check-liberty-ports-bank:
	$(PYTHON) checks/liberty_ports/liberty_ports.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --level bank --build $(CHECKS_BUILD) --sdc $(CHECKS_CONSTRAINTS)/dsu_bank/flow.sdc \
	  --result $(CHECKS_RESULTS)/liberty_ports_bank.txt --work $(CHECKS_WORK)/liberty_ports_bank

# the bank's views that the block's flow and sign-off read, written from the flow's extraction, against the flat bank
.PHONY: check-liberty-ports-bank-views
check-liberty-ports-bank-views:
	$(PYTHON) checks/liberty_ports/liberty_ports.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --level bank --build $(CHECKS_BUILD) --sdc $(CHECKS_CONSTRAINTS)/dsu_bank/flow.sdc \
	  --views $(CHECKS_BUILD)/dsu_bank/views --result $(CHECKS_RESULTS)/liberty_ports_bank_views.txt --work $(CHECKS_WORK)/liberty_ports_bank_views

# every port bit of both levels instead of the sample; a listed miss (checks manual), not part of make release.
# Both levels run, and the target fails if either does.
.PHONY: check-liberty-ports-all
check-liberty-ports-all:
	status=0; \
	$(PYTHON) checks/liberty_ports/liberty_ports.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --build $(CHECKS_BUILD) --sdc $(CHECKS_CONSTRAINTS)/dsu_top/flow.sdc --all-ports \
	  --result $(CHECKS_RESULTS)/liberty_ports_all_top.txt --work $(CHECKS_WORK)/liberty_ports_all_top > /dev/null || status=1; \
	$(PYTHON) checks/liberty_ports/liberty_ports.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --level bank --build $(CHECKS_BUILD) --sdc $(CHECKS_CONSTRAINTS)/dsu_bank/flow.sdc --all-ports \
	  --result $(CHECKS_RESULTS)/liberty_ports_all_bank.txt --work $(CHECKS_WORK)/liberty_ports_all_bank > /dev/null || status=1; \
	tail -n 1 $(CHECKS_RESULTS)/liberty_ports_all_top.txt $(CHECKS_RESULTS)/liberty_ports_all_bank.txt; exit $$status

# the hand-off's constraints of each level, each file read alone, against sign-off's timing sessions;
# CHECKS_HANDOFF holds dsu_bank and dsu_top as make handoff writes them
CHECKS_HANDOFF ?= $(CHECKS_BUILD)/handoff
.PHONY: check-handoff-sdc check-handoff-sdc-bank check-handoff-sdc-top
check-handoff-sdc: check-handoff-sdc-bank check-handoff-sdc-top

check-handoff-sdc-bank:
	$(PYTHON) checks/handoff_sdc/handoff_sdc.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --name bank \
	  --handoff $(CHECKS_HANDOFF)/dsu_bank --signoff $(CHECKS_BUILD)/signoff/dsu_bank \
	  --result $(CHECKS_RESULTS)/handoff_sdc_bank.txt --work $(CHECKS_WORK)/handoff_sdc_bank

check-handoff-sdc-top:
	$(PYTHON) checks/handoff_sdc/handoff_sdc.py --engine "$(OPENROAD_EXE)" --jobs $(CHECKS_JOBS) --name top \
	  --handoff $(CHECKS_HANDOFF)/dsu_top --liberty '$(CHECKS_HANDOFF)/dsu_bank/dsu_bank_{corner}.lib' \
	  --signoff $(CHECKS_BUILD)/signoff/dsu_top \
	  --result $(CHECKS_RESULTS)/handoff_sdc_top.txt --work $(CHECKS_WORK)/handoff_sdc_top
