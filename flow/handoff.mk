# Hand-off views of balonne_llr, built from the signed-off spare layout into
# $(BUILD)/handoff. The top Makefile includes this file after flow/flow.mk
# and flow/checks.mk.
#
# The routed database and the GDS come from the spare-cell stage, and the extracted
# parasitics from its sign-off run (make signoff). This file never builds
# them: a missing one stops the target. Each stage reruns when the content of
# an input changes, as the flow's stages do.

HANDOFF := $(BUILD)/handoff
HANDOFF_DB := $(BUILD)/spares/final.odb
PARASITICS := $(BUILD)/signoff/balonne_llr-spares/parasitics
VIEW_CORNERS := SS TT FF
VIEW_SCRIPTS := flow/handoff_session.tcl flow/timing_view.tcl

HANDOFF_FILES := $(HANDOFF)/balonne_llr.gds $(HANDOFF)/balonne_llr.lef \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/balonne_llr_$(corner).lib $(HANDOFF)/balonne_llr_$(corner).spef) \
	$(HANDOFF)/balonne_llr.v $(HANDOFF)/balonne_llr_pins.csv

.PHONY: handoff update-views check-views check-views-bad check-views-timing check-views-timing-bad \
	check-views-lef check-views-lef-bad

handoff: $(HANDOFF_FILES)

# Content sums
HANDOFF_HASH_gds = $(BUILD)/spares/final.gds
HANDOFF_HASH_abstract = $(HANDOFF_DB) flow/handoff_session.tcl flow/abstract.tcl
HANDOFF_HASH_liberty_SS = $(HANDOFF_DB) $(PARASITICS)/SS.spef $(HANDOFF)/view.sdc $(VIEW_SCRIPTS)
HANDOFF_HASH_liberty_TT = $(HANDOFF_DB) $(PARASITICS)/TT.spef $(HANDOFF)/view.sdc $(VIEW_SCRIPTS)
HANDOFF_HASH_liberty_FF = $(HANDOFF_DB) $(PARASITICS)/FF.spef $(HANDOFF)/view.sdc $(VIEW_SCRIPTS)
HANDOFF_HASH_spef_SS = $(PARASITICS)/SS.spef
HANDOFF_HASH_spef_TT = $(PARASITICS)/TT.spef
HANDOFF_HASH_spef_FF = $(PARASITICS)/FF.spef
HANDOFF_HASH_integration = $(HANDOFF_DB) $(PARASITICS)/SS.spef $(PARASITICS)/FF.spef $(FUNC_SDC) $(SHIFT_SDC) \
	$(CORNER_SCRIPTS) flow/integration.tcl
HANDOFF_HASH_pins = $(HANDOFF_DB) flow/pin_order.tcl

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/liberty_$(corner).hash): $(HANDOFF)/view.sdc

# The sums stay, or every call would copy the parasitics again.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/spef_$(corner).hash)

# This rule wins over the flow's own for files in $(HANDOFF), and names the
# input that is missing.
$(HANDOFF)/%.hash: FORCE
	@mkdir -p $(@D)
	@for input in $(HANDOFF_HASH_$*); do \
		[ -f $$input ] || { echo "handoff: $$input is missing; the hand-off starts from a signed-off build (make signoff)"; exit 1; }; \
	done
	@new=$@.$$$$; { sha256sum $(HANDOFF_HASH_$*) && echo "$(PLATFORM_DIR)"; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# GDS, merged and filled by the flow
$(HANDOFF)/balonne_llr.gds: $(HANDOFF)/gds.hash
	cp $(BUILD)/spares/final.gds $@

# LEF abstract
$(HANDOFF)/balonne_llr.lef: $(HANDOFF)/abstract.hash
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ \
	$(PNR_RUN) flow/abstract.tcl > $(HANDOFF)/abstract.log 2>&1 || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

# Liberty, one corner a session
$(HANDOFF)/view.sdc: $(FUNC_SDC) flow/view_sdc.py
	@mkdir -p $(@D)
	python3 flow/view_sdc.py $(FUNC_SDC) $@

$(HANDOFF)/balonne_llr_%.lib: $(HANDOFF)/liberty_%.hash
	HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(PARASITICS)/$*.spef HANDOFF_SDC=$(HANDOFF)/view.sdc \
	HANDOFF_VIEW=$@ $(PNR_RUN) flow/timing_view.tcl > $(HANDOFF)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF)/liberty_$*.log; exit 1; }

# Parasitics of sign-off's extraction
$(HANDOFF)/balonne_llr_%.spef: $(HANDOFF)/spef_%.hash
	cp $(PARASITICS)/$*.spef $@

# Netlists and the constraints of both modes
$(HANDOFF)/balonne_llr.v $(HANDOFF)/balonne_llr_pg.v $(HANDOFF)/balonne_llr_func.sdc $(HANDOFF)/balonne_llr_shift.sdc &: \
		$(HANDOFF)/integration.hash
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF_SS=$(PARASITICS)/SS.spef HANDOFF_SPEF_FF=$(PARASITICS)/FF.spef \
	HANDOFF_DIR=$(HANDOFF) SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/integration.tcl > $(HANDOFF)/integration.log 2>&1 || { tail -20 $(HANDOFF)/integration.log; exit 1; }

# Pin order
$(HANDOFF)/balonne_llr_pins.csv: $(HANDOFF)/pins.hash
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_PINS=$@ \
	$(PNR_RUN) flow/pin_order.tcl > $(HANDOFF)/pins.log 2>&1 || { tail -20 $(HANDOFF)/pins.log; exit 1; }

# The committed views are copies of the built ones; the sign-off check
# rebuilt compares them.
update-views: $(HANDOFF)/balonne_llr.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/balonne_llr_$(corner).lib) \
		$(HANDOFF)/balonne_llr_pins.csv
	cp $^ views/

# Checks of the views against the routed database
# VIEW_DIR names the views to judge, the built ones by default. The timing
# check times every port through the view and through the routed database
# with the same corner's SPEF, under the functional SDC without its driving
# cell, and compares the worst setup and hold slack at each port. It reads
# the hand-off's copies of the parasitics, which a copy of the build keeps.
VIEW_DIR ?= $(HANDOFF)
VIEW_TOLERANCE_PS ?= 2.0

# $(call view_timing,CORNER,LIBERTY,FOLDER)
view_timing = mkdir -p $(3) && \
	python3 flow/view_sdc.py $(FUNC_SDC) $(3)/view.sdc > /dev/null && \
	python3 flow/check_views.py wrapper --netlist $(BUILD)/spares/final.v --out $(3)/wrapper.v && \
	{ HANDOFF_CORNER=$(1) CHECK_SIDE=routed CHECK_DB=$(HANDOFF_DB) CHECK_SPEF=$(HANDOFF)/balonne_llr_$(1).spef \
		CHECK_SDC=$(3)/view.sdc CHECK_OUT=$(3)/routed_$(1).tsv $(PNR_RUN) flow/check_views.tcl > $(3)/routed_$(1).log 2>&1 || \
		{ tail -5 $(3)/routed_$(1).log; false; }; } && \
	{ CHECK_SIDE=view CHECK_LIBERTY=$(2) CHECK_WRAPPER=$(3)/wrapper.v CHECK_SDC=$(3)/view.sdc \
		CHECK_OUT=$(3)/view_$(1).tsv $(PNR_RUN) flow/check_views.tcl > $(3)/view_$(1).log 2>&1 || \
		{ tail -5 $(3)/view_$(1).log; false; }; } && \
	python3 flow/check_views.py timing --corner $(1) --routed $(3)/routed_$(1).tsv --view $(3)/view_$(1).tsv \
		--tolerance $(VIEW_TOLERANCE_PS)

# $(call view_lef,LEF,FOLDER)
view_lef = mkdir -p $(2) && \
	{ CHECK_SIDE=pins CHECK_DB=$(HANDOFF_DB) CHECK_OUT=$(2)/pins.tsv $(PNR_RUN) flow/check_views.tcl > $(2)/pins.log 2>&1 || \
		{ tail -5 $(2)/pins.log; false; }; } && \
	python3 flow/check_views.py lef --lef $(1) --pins $(2)/pins.tsv

check-views: check-views-timing check-views-lef
check-views-bad: check-views-timing-bad check-views-lef-bad

check-views-timing:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(call view_timing,$$corner,$(VIEW_DIR)/balonne_llr_$$corner.lib,$(CHECKS)/views) || status=1; \
	done; \
	exit $$status

# The slow view in place of the fast one
check-views-timing-bad:
	mkdir -p $(CHECKS)/bad
	! { $(call view_timing,FF,$(VIEW_DIR)/balonne_llr_SS.lib,$(CHECKS)/bad/views); } > $(CHECKS)/bad/views_timing.txt
	cat $(CHECKS)/bad/views_timing.txt
	grep -q 'FAIL: FF view: [0-9]* port slacks differ' $(CHECKS)/bad/views_timing.txt
	@echo "check-views-timing-bad: the timing check failed on the slow view given as the fast one, as it must"

check-views-lef:
	$(call view_lef,$(VIEW_DIR)/balonne_llr.lef,$(CHECKS)/views)

# One receive data pin moved a track up the east edge
check-views-lef-bad:
	mkdir -p $(CHECKS)/bad/views
	python3 flow/check_views.py bad-lef --lef $(VIEW_DIR)/balonne_llr.lef --pin 'pcs_rx_data[7]' \
		--out $(CHECKS)/bad/views/moved_pin.lef
	! { $(call view_lef,$(CHECKS)/bad/views/moved_pin.lef,$(CHECKS)/bad/views); } > $(CHECKS)/bad/views_lef.txt
	cat $(CHECKS)/bad/views_lef.txt
	grep -q 'pin pcs_rx_data\[7\]: shapes' $(CHECKS)/bad/views_lef.txt
	grep -q 'FAIL: LEF does not match the routed database (1 found)' $(CHECKS)/bad/views_lef.txt
	@echo "check-views-lef-bad: the LEF check failed on the moved pin, as it must"
