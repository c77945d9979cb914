# Spare cells on the flow's routed database (flow/spares.tcl), and the
# checks of that layout. Stages keep content sums as in flow/flow.mk.

SPARES_DIR = $(BUILD)/spares
SPARES_CONFIG := signoff/balonne_llr_spares.toml
SPARES_SIGNOFF = $(BUILD)/signoff/balonne_llr-spares
SPARES_SCRIPTS := flow/spares.tcl flow/spares_plan.tcl

.PHONY: spares spares-gds spares-picture spares-overview-picture spares-map-picture spares-checks check-spares \
	check-spares-bad damage-spares

spares: $(SPARES_DIR)/final.gds $(SPARES_DIR)/final.png
spares-gds: $(SPARES_DIR)/final.gds
spares-picture: $(SPARES_DIR)/final.png
spares-overview-picture: $(SPARES_DIR)/overview.png
spares-map-picture: $(SPARES_DIR)/spares_map.png

# Content sums
HASH_spares/final = $(BUILD)/final.odb $(BUILD)/reports/scan_chains.tsv $(FUNC_SDC) $(SHIFT_SDC) $(CORNER_SCRIPTS) \
	$(SPARES_SCRIPTS) $(ECO_REPAIR_HOOK)
HASH_spares/gds = $(SPARES_DIR)/final.def flow/stream.py
HASH_spares/layout_picture = $(SPARES_DIR)/final.def flow/layout_picture.tcl
HASH_spares/overview_picture = $(SPARES_DIR)/final.def flow/overview_picture.tcl flow/picture_macros.tcl
HASH_spares/spares_picture = $(SPARES_DIR)/final.def flow/spares_picture.tcl flow/picture_macros.tcl

$(SPARES_DIR)/final.hash: $(BUILD)/final.odb $(BUILD)/reports/scan_chains.tsv
$(SPARES_DIR)/gds.hash: $(SPARES_DIR)/final.def
$(SPARES_DIR)/layout_picture.hash: $(SPARES_DIR)/final.def
$(SPARES_DIR)/overview_picture.hash: $(SPARES_DIR)/final.def
$(SPARES_DIR)/spares_picture.hash: $(SPARES_DIR)/final.def

$(SPARES_DIR)/final.odb $(SPARES_DIR)/final.def $(SPARES_DIR)/final.v $(SPARES_DIR)/reports/scan_chains.tsv &: \
		$(SPARES_DIR)/final.hash
	BUILD=$(SPARES_DIR) SPARES_START=$(BUILD)/final.odb SPARES_START_CHAINS=$(BUILD)/reports/scan_chains.tsv \
	SDC=$(FUNC_SDC) $(PNR_RUN) flow/spares.tcl > $(SPARES_DIR)/spares.log 2>&1 || { tail -20 $(SPARES_DIR)/spares.log; exit 1; }

$(SPARES_DIR)/final.gds: $(SPARES_DIR)/gds.hash
	$(STREAM_RUN) -r flow/stream.py -rd def=$(SPARES_DIR)/final.def -rd out=$@ -rd top=balonne_llr \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
		> $(SPARES_DIR)/stream.log 2>&1 || { tail -20 $(SPARES_DIR)/stream.log; exit 1; }

$(SPARES_DIR)/final.png: $(SPARES_DIR)/layout_picture.hash
	BUILD=$(SPARES_DIR) $(PICTURE_RUN) flow/layout_picture.tcl > $(SPARES_DIR)/layout_picture.log 2>&1 || \
		{ tail -20 $(SPARES_DIR)/layout_picture.log; exit 1; }

$(SPARES_DIR)/overview.png: $(SPARES_DIR)/overview_picture.hash
	BUILD=$(SPARES_DIR) $(PICTURE_RUN) flow/overview_picture.tcl > $(SPARES_DIR)/overview_picture.log 2>&1 || \
		{ tail -20 $(SPARES_DIR)/overview_picture.log; exit 1; }

$(SPARES_DIR)/spares_map.png: $(SPARES_DIR)/spares_picture.hash
	BUILD=$(SPARES_DIR) $(PICTURE_RUN) flow/spares_picture.tcl > $(SPARES_DIR)/spares_picture.log 2>&1 || \
		{ tail -20 $(SPARES_DIR)/spares_picture.log; exit 1; }

# The plan's figures on the layout: count by kind, reach, and the flops'
# leaves and chains
# $(call spares_run,DATABASE,LOG)
spares_run = CHECK_DB=$(1) $(PNR_RUN) flow/check_spares.tcl > $(2) 2>&1
spares_figures = grep -E '^(database|clusters|kind|reach|flop|chain|spare check)' $(1)

check-spares:
	mkdir -p $(CHECKS)
	$(call spares_run,$(SPARES_DIR)/final.odb,$(CHECKS)/spares.log); status=$$?; \
		$(call spares_figures,$(CHECKS)/spares.log); exit $$status

# The flow's layout without spares, and the spare layout with one cluster's
# AO22 gates removed
check-spares-bad:
	mkdir -p $(CHECKS)/bad
	! $(call spares_run,$(BUILD)/final.odb,$(CHECKS)/bad/spares_none.log)
	grep -q 'spare check: FAIL' $(CHECKS)/bad/spares_none.log
	$(MAKE) damage-spares DAMAGE_IN=$(SPARES_DIR)/final.odb DAMAGE_OUT=$(CHECKS)/bad/spares_dropped.odb
	! $(call spares_run,$(CHECKS)/bad/spares_dropped.odb,$(CHECKS)/bad/spares_dropped.log)
	$(call spares_figures,$(CHECKS)/bad/spares_dropped.log)
	grep -q 'spare check: FAIL: AO22x1' $(CHECKS)/bad/spares_dropped.log
	@echo "check-spares-bad: the spare check failed without spares and with a cluster's AO22 gates gone, as it must"

damage-spares: damage-files
	DAMAGE_IN=$(DAMAGE_IN) DAMAGE_OUT=$(DAMAGE_OUT) $(PNR_RUN) tests/faults/drop_spares.tcl > $(DAMAGE_OUT).log 2>&1 || \
		{ tail -20 $(DAMAGE_OUT).log; exit 1; }

# The project's own checks on the spare layout
spares-checks:
	status=0; \
	$(MAKE) check-scan CHECK_NETLIST=$(SPARES_DIR)/final.v SCAN_REPORT=$(SPARES_DIR)/reports/scan_chains.tsv \
		CHECKS=$(CHECKS)/spares || status=1; \
	$(MAKE) check-reset-x CHECKS=$(CHECKS)/spares || status=1; \
	$(MAKE) check-clock CHECK_DB=$(SPARES_DIR)/final.odb CHECK_PARASITICS=$(SPARES_SIGNOFF)/parasitics \
		CHECKS=$(CHECKS)/spares || status=1; \
	$(MAKE) check-cells CHECK_DB=$(SPARES_DIR)/final.odb CHECKS=$(CHECKS)/spares || status=1; \
	$(MAKE) check-spares CHECKS=$(CHECKS)/spares || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status
