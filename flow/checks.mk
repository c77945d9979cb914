# The project's own checks on the RTL and the layouts, beyond sign-off. The
# top Makefile includes this file after tools/tools.mk and flow/flow.mk.
#
# Each check fails when it can't run. CHECK_DB names the database of the
# clock and cell reports and CHECK_NETLIST the netlist of the scan check (the
# final ones by default), CHECK_PARASITICS the folder of the SPEF files that
# sign-off extracted at each corner, CONGESTION_DB the placed database that
# is routed globally, CHECKS the work folder. Each target ending in -bad
# feeds a broken input and passes only when the check fails on it with the
# expected message. The damages live in tests/faults, and the faults of
# signoff/balonne_llr.toml plant the same ones in a copy of the build.

include tools/checks.mk

# The simulations run inside their folders, so the folder is absolute.
CHECKS ?= $(abspath $(BUILD))/checks
CHECK_DB ?= $(BUILD)/final.odb
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_PARASITICS ?= $(BUILD)/signoff/balonne_llr/parasitics
CONGESTION_DB ?= $(BUILD)/place.odb
MODELS_DIR = $(PLATFORM_DIR)/verilog
SCAN_REPORT = $(BUILD)/reports/scan_chains.tsv

.PHONY: checks checks-bad check-scan check-scan-bad check-reset-x check-reset-x-bad check-clock check-clock-bad \
	check-clock-extracted check-cells check-cells-bad check-congestion check-congestion-bad \
	damage-files damage-clock-lvt damage-all-slvt damage-routing-layers

# The views follow the spare layout, so spares-checks holds them.
checks: check-scan check-reset-x check-clock check-cells check-congestion
checks-bad: check-scan-bad check-reset-x-bad check-clock-bad check-cells-bad check-congestion-bad check-views-bad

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

# Four-state reset of the RTL with idle ports. RESET_DESIGN and
# RESET_CHECK_DIR name the design description and the check's own files.
# $(call reset_run,STEP,FOLDER)
RESET_DESIGN ?= design.json
RESET_CHECK_DIR ?= flow
reset_run = rm -rf $(2) && mkdir -p $(2) && python3 $(RESET_CHECK_DIR)/check_reset_x.py $(1) --design $(RESET_DESIGN) \
	--models $(MODELS_DIR) --bench $(RESET_CHECK_DIR)/check_reset_x.sv --work $(2) && \
	cd $(2) && { $(call SIM_RUN,reset_x_bench,files.f) > sim.log 2>&1; echo $$? > sim.status; }

check-reset-x:
	$(call reset_run,prepare,$(CHECKS)/reset)
	python3 $(RESET_CHECK_DIR)/check_reset_x.py judge --log $(CHECKS)/reset/sim.log

# mac_rx_start without its port reset, in a patched copy of the RTL
check-reset-x-bad:
	$(call reset_run,bad --patch tests/faults/mac_rx_start_unreset.patch,$(CHECKS)/bad/reset)
	! python3 flow/check_reset_x.py judge --log $(CHECKS)/bad/reset/sim.log > $(CHECKS)/bad/reset.txt
	cat $(CHECKS)/bad/reset.txt
	grep -Eq 'RESET mac_rx_(valid|start) unknown_cycles [1-9]' $(CHECKS)/bad/reset.txt
	@echo "check-reset-x-bad: the reset check failed on mac_rx_start without its reset, as it must"

# Clock tree of clk_port at SS and FF, on sign-off's parasitics
# $(call clock_run,DATABASE,PARASITICS,LOG)
clock_run = CHECK_DB=$(1) CHECK_SPEF_SS=$(2)/SS.spef CHECK_SPEF_FF=$(2)/FF.spef SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/check_clock.tcl > $(3) 2>&1
clock_figures = grep -E '^(clock|parasitics|insertion|sinks|skew|gates|trunk|gated)' $(1)

check-clock:
	mkdir -p $(CHECKS)
	$(call clock_run,$(CHECK_DB),$(CHECK_PARASITICS),$(CHECKS)/clock.log); status=$$?; \
		$(call clock_figures,$(CHECKS)/clock.log); exit $$status

# The faults check works on a copy of the project, which holds no sign-off
# run, so here the final database is extracted and the one file serves both
# corners. Without sign-off's via resistances its arrivals come out about
# 3 ps earlier.
check-clock-extracted:
	mkdir -p $(CHECKS)/parasitics
	CHECK_DB=$(CHECK_DB) SPEF=$(CHECKS)/parasitics/SS.spef $(PNR_RUN) flow/extract_spef.tcl > $(CHECKS)/parasitics/extract.log 2>&1
	cp $(CHECKS)/parasitics/SS.spef $(CHECKS)/parasitics/FF.spef
	$(MAKE) check-clock CHECK_PARASITICS=$(CHECKS)/parasitics

# The placed database, which has no tree; the tree taken to LVT and
# extracted again; no FF parasitics
check-clock-bad:
	mkdir -p $(CHECKS)/bad
	! $(call clock_run,$(BUILD)/place.odb,$(CHECK_PARASITICS),$(CHECKS)/bad/clock.log)
	$(call clock_figures,$(CHECKS)/bad/clock.log)
	grep -q 'FAIL: .* holds no clock tree' $(CHECKS)/bad/clock.log
	$(MAKE) damage-clock-lvt DAMAGE_IN=$(CHECK_DB) DAMAGE_OUT=$(CHECKS)/bad/clock_lvt.odb
	! $(MAKE) check-clock-extracted CHECK_DB=$(CHECKS)/bad/clock_lvt.odb CHECKS=$(CHECKS)/bad/clock_lvt
	grep -q 'FAIL: insertion window at SS' $(CHECKS)/bad/clock_lvt/clock.log
	mkdir -p $(CHECKS)/bad/parasitics
	ln -sf $(abspath $(CHECK_PARASITICS))/SS.spef $(CHECKS)/bad/parasitics/SS.spef
	rm -f $(CHECKS)/bad/parasitics/FF.spef
	! $(call clock_run,$(CHECK_DB),$(CHECKS)/bad/parasitics,$(CHECKS)/bad/clock_spef.log)
	grep 'FAIL' $(CHECKS)/bad/clock_spef.log
	grep -q 'FAIL: no parasitics file .*FF.spef' $(CHECKS)/bad/clock_spef.log
	@echo "check-clock-bad: the clock check failed on the placed database, the LVT tree and the missing file, as it must"

# Cells, SLVT share and hold buffers on macro inputs
# $(call cells_run,DATABASE,LOG)
cells_run = CHECK_DB=$(1) $(PNR_RUN) flow/check_cells.tcl > $(2) 2>&1
cells_figures = grep -E '^(database|cells|slvt|utilization|hold|cell check)' $(1)

check-cells:
	mkdir -p $(CHECKS)
	$(call cells_run,$(CHECK_DB),$(CHECKS)/cells.log); status=$$?; $(call cells_figures,$(CHECKS)/cells.log); exit $$status

# The placed database with every cell turned SLVT
check-cells-bad:
	mkdir -p $(CHECKS)/bad
	$(MAKE) damage-all-slvt DAMAGE_IN=$(BUILD)/place.odb DAMAGE_OUT=$(CHECKS)/bad/all_slvt.odb
	! $(call cells_run,$(CHECKS)/bad/all_slvt.odb,$(CHECKS)/bad/cells.log)
	$(call cells_figures,$(CHECKS)/bad/cells.log)
	grep -q 'FAIL: SLVT share' $(CHECKS)/bad/cells.log
	@echo "check-cells-bad: the cell check failed on the SLVT bar, as it must"

# Global-route congestion over the macro rows, on the database's own layers
# $(call congestion_run,DATABASE,FOLDER)
congestion_run = CONGESTION_DB=$(1) CONGESTION_DIR=$(2) $(PNR_RUN) flow/congestion.tcl > $(2)/congestion.log 2>&1
congestion_figures = grep -E '^(signal layers|macro row|congested|worst|report|congestion check)' $(1)/congestion.log

check-congestion:
	mkdir -p $(CHECKS)/congestion
	$(call congestion_run,$(CONGESTION_DB),$(CHECKS)/congestion); status=$$?; \
		$(call congestion_figures,$(CHECKS)/congestion); exit $$status

# Signals on M2 to M4 alone, which can't cross the macros
check-congestion-bad:
	mkdir -p $(CHECKS)/bad/congestion
	$(MAKE) damage-routing-layers DAMAGE_IN=$(CONGESTION_DB) DAMAGE_OUT=$(CHECKS)/bad/congestion/place_m4.odb
	! $(call congestion_run,$(CHECKS)/bad/congestion/place_m4.odb,$(CHECKS)/bad/congestion)
	$(call congestion_figures,$(CHECKS)/bad/congestion)
	grep -q 'FAIL: overflow' $(CHECKS)/bad/congestion/congestion.log
	@echo "check-congestion-bad: the congestion check failed with signals on M2 to M4, as it must"

# Damaged databases
# DAMAGE_IN is read and DAMAGE_OUT written. Neither has a default, so that
# a stray call can't overwrite the build.
damage_run = DAMAGE_IN=$(DAMAGE_IN) DAMAGE_OUT=$(DAMAGE_OUT) $(PNR_RUN) tests/faults/$(1) > $(DAMAGE_OUT).log 2>&1 || \
	{ tail -5 $(DAMAGE_OUT).log; exit 1; }

damage-clock-lvt damage-all-slvt damage-routing-layers: damage-files

damage-files:
	@test -n "$(DAMAGE_IN)" -a -n "$(DAMAGE_OUT)" || { echo "DAMAGE_IN and DAMAGE_OUT must be given"; exit 1; }

damage-clock-lvt:
	$(call damage_run,clock_tree_lvt.tcl)
	tail -1 $(DAMAGE_OUT).log

damage-all-slvt:
	$(call damage_run,all_slvt.tcl)
	tail -1 $(DAMAGE_OUT).log

damage-routing-layers:
	$(call damage_run,routing_layers_m4.tcl)
	tail -1 $(DAMAGE_OUT).log
