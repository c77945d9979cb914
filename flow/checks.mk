# The project's own checks on the RTL and the layouts, beyond sign-off. The
# top Makefile includes this file after tools/tools.mk and flow/flow.mk.
#
# Each check fails when it can't run. CHECK_DB names the database of the
# clock and cell reports and CHECK_NETLIST the netlist of the scan check (the
# final ones by default), CONGESTION_DB the placed one that is routed
# globally, CHECKS the work folder. Each target
# ending in -bad feeds a broken input and passes only when the check fails
# on it with the expected message.

include tools/checks.mk

# The simulations run inside their folders, so the folder is absolute.
CHECKS ?= $(abspath $(BUILD))/checks
CHECK_DB ?= $(BUILD)/final.odb
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_SPEF ?=
CONGESTION_DB ?= $(BUILD)/place.odb
MODELS_DIR = $(PLATFORM_DIR)/verilog
SCAN_REPORT = $(BUILD)/reports/scan_chains.tsv

.PHONY: checks checks-bad check-scan check-scan-bad check-reset-x check-reset-x-bad check-clock check-clock-bad \
	check-cells check-cells-bad check-congestion check-congestion-bad

checks: check-scan check-reset-x check-clock check-cells check-congestion
checks-bad: check-scan-bad check-reset-x-bad check-clock-bad check-cells-bad check-congestion-bad

# Scan shift through the 16 chains of the stitched netlist
# $(call scan_prepare,NETLIST,FOLDER), then simulate and judge in FOLDER
scan_prepare = rm -rf $(2) && mkdir -p $(2) && python3 flow/check_scan_shift.py prepare --netlist $(1) \
	--chains $(SCAN_REPORT) --models $(MODELS_DIR) --work $(2)
scan_simulate = cd $(1) && { $(call SIM_RUN,scan_shift_bench,files.f) > sim.log 2>&1; echo $$? > sim.status; }

check-scan:
	$(call scan_prepare,$(CHECK_NETLIST),$(CHECKS)/scan)
	$(call scan_simulate,$(CHECKS)/scan)
	python3 flow/check_scan_shift.py judge --log $(CHECKS)/scan/sim.log

# One flop of chain 7 with its scan enable tied low
check-scan-bad:
	mkdir -p $(CHECKS)/bad
	python3 flow/check_scan_shift.py bad --netlist $(CHECK_NETLIST) --chains $(SCAN_REPORT) --out $(CHECKS)/bad/scan_netlist.v
	$(call scan_prepare,$(CHECKS)/bad/scan_netlist.v,$(CHECKS)/bad/scan)
	$(call scan_simulate,$(CHECKS)/bad/scan)
	! python3 flow/check_scan_shift.py judge --log $(CHECKS)/bad/scan/sim.log > $(CHECKS)/bad/scan.txt
	cat $(CHECKS)/bad/scan.txt
	grep -q 'FAIL: chains failed \[7\]' $(CHECKS)/bad/scan.txt
	@echo "check-scan-bad: the scan check failed on chain 7, as it must"

# Four-state reset of the RTL with idle ports
# $(call reset_run,STEP,FOLDER)
reset_run = rm -rf $(2) && mkdir -p $(2) && python3 flow/check_reset_x.py $(1) --design design.json \
	--models $(MODELS_DIR) --bench flow/check_reset_x.sv --work $(2) && \
	cd $(2) && { $(call SIM_RUN,reset_x_bench,files.f) > sim.log 2>&1; echo $$? > sim.status; }

check-reset-x:
	$(call reset_run,prepare,$(CHECKS)/reset)
	python3 flow/check_reset_x.py judge --log $(CHECKS)/reset/sim.log

# Group bank 0's gate shut in reset, in a patched copy of the RTL
check-reset-x-bad:
	$(call reset_run,bad,$(CHECKS)/bad/reset)
	! python3 flow/check_reset_x.py judge --log $(CHECKS)/bad/reset/sim.log > $(CHECKS)/bad/reset.txt
	cat $(CHECKS)/bad/reset.txt
	grep -Eq 'RESET mac_rx_(valid|start) unknown_cycles [1-9]' $(CHECKS)/bad/reset.txt
	@echo "check-reset-x-bad: the reset check failed on the shut gate, as it must"

# Clock tree of clk_port at the slow corner
# $(call clock_run,DATABASE,LOG)
clock_run = CHECK_DB=$(1) CHECK_SPEF=$(CHECK_SPEF) SDC=$(FUNC_SDC) $(PNR_RUN) flow/check_clock.tcl > $(2) 2>&1
clock_figures = grep -E '^(clock|gate|parasitics|insertion|sinks|skew|trunk|gated)' $(1)

check-clock:
	mkdir -p $(CHECKS)
	$(call clock_run,$(CHECK_DB),$(CHECKS)/clock.log); status=$$?; $(call clock_figures,$(CHECKS)/clock.log); exit $$status

# The placed database has no tree
check-clock-bad:
	mkdir -p $(CHECKS)/bad
	! $(call clock_run,$(BUILD)/place.odb,$(CHECKS)/bad/clock.log)
	$(call clock_figures,$(CHECKS)/bad/clock.log)
	grep -q 'FAIL: .* holds no clock tree' $(CHECKS)/bad/clock.log
	@echo "check-clock-bad: the clock check failed on the placed database, as it must"

# Cells, SLVT share and hold buffers on macro inputs
# $(call cells_run,DATABASE,LOG)
cells_run = CHECK_DB=$(1) $(PNR_RUN) flow/check_cells.tcl > $(2) 2>&1
cells_figures = grep -E '^(database|cells|slvt|utilization|hold)' $(1)

check-cells:
	mkdir -p $(CHECKS)
	$(call cells_run,$(CHECK_DB),$(CHECKS)/cells.log); status=$$?; $(call cells_figures,$(CHECKS)/cells.log); exit $$status

# The placed DEF with every cell turned SLVT
check-cells-bad:
	mkdir -p $(CHECKS)/bad
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)L /\1SL /' $(BUILD)/place.def > $(CHECKS)/bad/all_slvt.def
	! $(call cells_run,$(CHECKS)/bad/all_slvt.def,$(CHECKS)/bad/cells.log)
	$(call cells_figures,$(CHECKS)/bad/cells.log)
	grep -q 'FAIL: SLVT share' $(CHECKS)/bad/cells.log
	@echo "check-cells-bad: the cell check failed on the SLVT bar, as it must"

# Global-route congestion over the macro rows
# $(call congestion_run,TOP_LAYER,FOLDER)
congestion_run = CONGESTION_DB=$(CONGESTION_DB) CONGESTION_DIR=$(2) CONGESTION_TOP_LAYER=$(1) \
	$(PNR_RUN) flow/congestion.tcl > $(2)/congestion.log 2>&1
congestion_figures = grep -E '^(macro row|congested|worst|report)' $(1)/congestion.log

check-congestion:
	mkdir -p $(CHECKS)/congestion
	$(call congestion_run,M7,$(CHECKS)/congestion); status=$$?; $(call congestion_figures,$(CHECKS)/congestion); exit $$status

# Signals on M2 to M4 alone, which can't cross the macros
check-congestion-bad:
	mkdir -p $(CHECKS)/bad/congestion
	! $(call congestion_run,M4,$(CHECKS)/bad/congestion)
	$(call congestion_figures,$(CHECKS)/bad/congestion)
	grep -q 'FAIL: overflow' $(CHECKS)/bad/congestion/congestion.log
	@echo "check-congestion-bad: the congestion check failed with signals on M2 to M4, as it must"
