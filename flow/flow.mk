# Implementation flow of balonne_llr, synthesis to GDS. The top Makefile
# includes this file and tools/tools.mk.
#
# A stage runs again when the content of one of its inputs or settings
# changes: each stage keeps the SHA-256 sums of its inputs in a .hash file,
# which is rewritten only when they differ, and the stage depends on that
# file alone.

BUILD ?= build
RTL ?= $(wildcard rtl/*.v)
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
export SHIFT_SDC

export BUILD
export FLOW_DIR := flow

STAGE_SCRIPTS := flow/libraries.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/regions.tcl flow/scan.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan.tcl flow/test_trees.tcl
CORNER_SCRIPTS := flow/corners.tcl

.PHONY: synth floorplan place picture check-floorplan check-floorplan-test ci-flow FORCE
.PHONY: cts groute droute fill final gds layout-picture overview-picture

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
picture: $(BUILD)/place.png
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/droute.odb
fill: $(BUILD)/fill.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds
layout-picture: $(BUILD)/final.png
overview-picture: $(BUILD)/overview.png
ci-flow: check-floorplan check-floorplan-test equivalence

# Content sums
HASH_synth = $(RTL) $(FUNC_SDC) tools/synth.tcl
HASH_floorplan = $(BUILD)/synth.v $(FUNC_SDC) $(STAGE_SCRIPTS) $(FLOORPLAN_SCRIPTS)
HASH_place = $(BUILD)/floorplan.odb $(FUNC_SDC) $(STAGE_SCRIPTS) $(PLACE_SCRIPTS)
HASH_picture = $(BUILD)/place.def flow/picture.tcl
HASH_cts = $(BUILD)/place.odb $(FUNC_SDC) $(SHIFT_SDC) $(CORNER_SCRIPTS) flow/cts.tcl
HASH_groute = $(BUILD)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(CORNER_SCRIPTS) flow/groute.tcl flow/test_trees.tcl
HASH_droute = $(BUILD)/groute.odb $(FUNC_SDC) $(CORNER_SCRIPTS) flow/droute.tcl
HASH_fill = $(BUILD)/droute.odb $(CORNER_SCRIPTS) flow/fill.tcl
HASH_final = $(BUILD)/fill.odb $(FUNC_SDC) $(SHIFT_SDC) $(CORNER_SCRIPTS) flow/eco.tcl
HASH_gds = $(BUILD)/final.def flow/stream.py
HASH_layout_picture = $(BUILD)/final.def flow/layout_picture.tcl
HASH_overview_picture = $(BUILD)/final.def flow/overview_picture.tcl flow/picture_macros.tcl

$(BUILD)/floorplan.hash: $(BUILD)/synth.v
$(BUILD)/place.hash: $(BUILD)/floorplan.odb
$(BUILD)/picture.hash: $(BUILD)/place.def
$(BUILD)/cts.hash: $(BUILD)/place.odb
$(BUILD)/groute.hash: $(BUILD)/cts.odb
$(BUILD)/droute.hash: $(BUILD)/groute.odb
$(BUILD)/fill.hash: $(BUILD)/droute.odb
$(BUILD)/final.hash: $(BUILD)/fill.odb
$(BUILD)/gds.hash: $(BUILD)/final.def
$(BUILD)/layout_picture.hash: $(BUILD)/final.def
$(BUILD)/overview_picture.hash: $(BUILD)/final.def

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

# Clock tree and timing repair at both corners
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }

# Global route, repair on its parasitics, antenna check
$(BUILD)/groute.odb: $(BUILD)/groute.hash
	SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/groute.tcl > $(BUILD)/groute.log 2>&1 || { tail -20 $(BUILD)/groute.log; exit 1; }

# Detailed route
$(BUILD)/droute.odb: $(BUILD)/droute.hash
	SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/droute.tcl > $(BUILD)/droute.log 2>&1 || { tail -20 $(BUILD)/droute.log; exit 1; }

# Fill cells
$(BUILD)/fill.odb: $(BUILD)/fill.hash
	$(PNR_RUN) flow/fill.tcl > $(BUILD)/fill.log 2>&1 || { tail -20 $(BUILD)/fill.log; exit 1; }

# Timing ECO on the routed database; writes the final database, DEF and netlist
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.hash
	SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }

# GDS: the final DEF merged with the kit's cell layouts
$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(STREAM_RUN) -r flow/stream.py -rd def=$(BUILD)/final.def -rd out=$@ -rd top=balonne_llr \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
		> $(BUILD)/stream.log 2>&1 || { tail -20 $(BUILD)/stream.log; exit 1; }

$(BUILD)/final.png: $(BUILD)/layout_picture.hash
	$(PICTURE_RUN) flow/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/layout_picture.log; exit 1; }

# Overview for the README: macros, cells by regional gate, pins by interface
$(BUILD)/overview.png: $(BUILD)/overview_picture.hash
	$(PICTURE_RUN) flow/overview_picture.tcl > $(BUILD)/overview_picture.log 2>&1 || { tail -20 $(BUILD)/overview_picture.log; exit 1; }

check-floorplan: $(BUILD)/place.def
	python3 flow/check_floorplan.py --build $(BUILD) --lef-dir $(PLATFORM_DIR)/lef

# The floorplan check must fail on a placed DEF with a flipped macro, and
# on one with a grown outline, and on a chain that passes between clock
# domains without a lockup latch
check-floorplan-test: $(BUILD)/place.def
	python3 tests/cases/floorplan_flipped_macro.py --build $(BUILD) --lef-dir $(PLATFORM_DIR)/lef
	python3 tests/cases/floorplan_wrong_outline.py --build $(BUILD) --lef-dir $(PLATFORM_DIR)/lef
	python3 tests/cases/floorplan_domain_hop.py --build $(BUILD) --lef-dir $(PLATFORM_DIR)/lef
