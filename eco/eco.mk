# The ECO's layout: flow/eco_change.tcl makes the change on release 1.1's
# routed database (flow/eco_function.tcl), and on the release's synthesis
# netlist (flow/eco_netlist.tcl), which sign-off's equivalence check holds
# the layout to. A synthesis of the patched RTL gives the hints with which
# that netlist is proved equal to the patched RTL (make eco-equivalence).
# Stages keep content sums as in flow/flow.mk.

# The synthesis run record goes with the ECO's reports, not over the release's.
ECO_SYNTH_RUN = $(subst $(BUILD)/reports/,$(ECO_DIR)/reports/,$(SYNTH_RUN))

.PHONY: eco eco-synth eco-gds eco-picture eco-overview-picture

eco: $(ECO_DIR)/synth.v $(ECO_DIR)/final.gds $(ECO_DIR)/final.png
eco-synth: $(ECO_DIR)/synth.v
eco-gds: $(ECO_DIR)/final.gds
eco-picture: $(ECO_DIR)/final.png
eco-overview-picture: $(ECO_DIR)/overview.png

# Content sums
HASH_eco/synth = $(BUILD)/synth.v $(STAGE_SCRIPTS) flow/eco_change.tcl flow/eco_netlist.tcl
HASH_eco/resynth = $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl
HASH_eco/final = $(BUILD)/final.odb $(FUNC_SDC) $(SHIFT_SDC) $(CORNER_SCRIPTS) flow/eco_change.tcl flow/eco_function.tcl \
	$(ECO_REPAIR_HOOK)
HASH_eco/gds = $(ECO_DIR)/final.def flow/stream.py
HASH_eco/layout_picture = $(ECO_DIR)/final.def flow/layout_picture.tcl
HASH_eco/overview_picture = $(ECO_DIR)/final.def flow/overview_picture.tcl flow/picture_macros.tcl

$(ECO_DIR)/synth.hash: $(BUILD)/synth.v
$(ECO_DIR)/resynth.hash: $(ECO_RTL)
$(ECO_DIR)/final.hash: $(BUILD)/final.odb
$(ECO_DIR)/gds.hash: $(ECO_DIR)/final.def
$(ECO_DIR)/layout_picture.hash: $(ECO_DIR)/final.def
$(ECO_DIR)/overview_picture.hash: $(ECO_DIR)/final.def

# The change on the release's synthesis netlist
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	BUILD=$(ECO_DIR) NETLIST=$(BUILD)/synth.v ECO_NETLIST=$@ \
	$(PNR_RUN) flow/eco_netlist.tcl > $(ECO_DIR)/eco_netlist.log 2>&1 || { tail -20 $(ECO_DIR)/eco_netlist.log; exit 1; }

# Synthesis of the patched copy, for its stages
$(ECO_DIR)/resynth.v: $(ECO_DIR)/resynth.hash
	SYNTH_TOP=balonne_llr SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_DIR)/synth_stages SYNTH_REPORTS=$(ECO_DIR)/reports \
	$(ECO_SYNTH_RUN) > $(ECO_DIR)/resynth.log 2>&1 || { tail -20 $(ECO_DIR)/resynth.log; exit 1; }

# The change on the routed database; writes the ECO's database, DEF and netlist
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/final.hash
	BUILD=$(ECO_DIR) ECO_START=$(BUILD)/final.odb SDC=$(FUNC_SDC) \
	$(PNR_RUN) flow/eco_function.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.hash
	$(STREAM_RUN) -r flow/stream.py -rd def=$(ECO_DIR)/final.def -rd out=$@ -rd top=balonne_llr \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
		> $(ECO_DIR)/stream.log 2>&1 || { tail -20 $(ECO_DIR)/stream.log; exit 1; }

$(ECO_DIR)/final.png: $(ECO_DIR)/layout_picture.hash
	BUILD=$(ECO_DIR) $(PICTURE_RUN) flow/layout_picture.tcl > $(ECO_DIR)/layout_picture.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/layout_picture.log; exit 1; }

$(ECO_DIR)/overview.png: $(ECO_DIR)/overview_picture.hash
	BUILD=$(ECO_DIR) $(PICTURE_RUN) flow/overview_picture.tcl > $(ECO_DIR)/overview_picture.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/overview_picture.log; exit 1; }
