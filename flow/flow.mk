# Implementation flow of balonne_llr, synthesis to placement. The top
# Makefile includes this file and tools/tools.mk.
#
# A stage runs again when the content of one of its inputs or settings
# changes: each stage keeps the SHA-256 sums of its inputs in a .hash file,
# which is rewritten only when they differ, and the stage depends on that
# file alone.

BUILD ?= build
RTL ?= $(wildcard rtl/*.v)
FUNC_SDC ?= constraints/func.sdc

export BUILD
export FLOW_DIR := flow

STAGE_SCRIPTS := flow/libraries.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/regions.tcl flow/scan.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan.tcl

.PHONY: synth floorplan place picture check-floorplan check-floorplan-test ci-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
picture: $(BUILD)/place.png
ci-flow: check-floorplan check-floorplan-test equivalence

# Content sums
HASH_synth = $(RTL) $(FUNC_SDC) tools/synth.tcl
HASH_floorplan = $(BUILD)/synth.v $(FUNC_SDC) $(STAGE_SCRIPTS) $(FLOORPLAN_SCRIPTS)
HASH_place = $(BUILD)/floorplan.odb $(FUNC_SDC) $(STAGE_SCRIPTS) $(PLACE_SCRIPTS)
HASH_picture = $(BUILD)/place.def flow/picture.tcl

$(BUILD)/floorplan.hash: $(BUILD)/synth.v
$(BUILD)/place.hash: $(BUILD)/floorplan.odb
$(BUILD)/picture.hash: $(BUILD)/place.def

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)/reports
	@new=$@.$$$$; { sha256sum $(HASH_$*); echo "$(PLATFORM_DIR) $(THREADS)"; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Synthesis
$(BUILD)/synth.v: $(BUILD)/synth.hash
	SYNTH_TOP=balonne_llr SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(BUILD)/synth_stages SYNTH_REPORTS=$(BUILD)/reports \
	$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }

# Floorplan: outline, macros, pins, power grid, regions, scan flops
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	NETLIST=$(BUILD)/synth.v SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

# Placement: global placement, scan stitching, detailed placement, timing
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.hash
	SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

$(BUILD)/place.png: $(BUILD)/picture.hash
	$(PICTURE_RUN) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

check-floorplan: $(BUILD)/place.def
	python3 flow/check_floorplan.py --build $(BUILD) --lef-dir $(PLATFORM_DIR)/lef

# The floorplan check must fail on a placed DEF with a flipped macro
check-floorplan-test: $(BUILD)/place.def
	python3 tests/cases/floorplan_flipped_macro.py --build $(BUILD) --lef-dir $(PLATFORM_DIR)/lef
