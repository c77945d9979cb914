# Figures of the timing note and the integration notes, taken from the
# signed-off spare layout with `make port-timing` (after make signoff).

PORT_DEF ?= $(BUILD)/spares/final.def
PORT_SPEF_DIR ?= $(BUILD)/signoff/balonne_llr-spares/parasitics
PORT_FIGURES ?= $(BUILD)/port_timing

# Sign-off times the layout in OpenROAD, and the flow's own timer picks the
# register that the port delays count from in another way, which moved an
# output's slack by 30 ps. The figures are taken in OpenROAD for that reason.
PORT_TIMING_RUN = openroad -no_init -no_splash -exit

.PHONY: port-timing port-timing-always

# One session a corner and reference, as sign-off times one corner a
# session. The neighbour runs scale the fast corner by the mean runs.
port_timing = mkdir -p $(PORT_FIGURES) && \
	PORT_CORNER=$(1) PORT_REFERENCE=$(2) PORT_FIGURES=$(PORT_FIGURES) PORT_DEF=$(PORT_DEF) \
	PORT_SPEF_DIR=$(PORT_SPEF_DIR) FUNC_SDC=$(FUNC_SDC) \
	$(PORT_TIMING_RUN) flow/port_timing.tcl > $(PORT_FIGURES)/$(1)_$(2).log 2>&1 || \
	{ rm -f $(PORT_FIGURES)/$(1)_$(2).txt; tail -20 $(PORT_FIGURES)/$(1)_$(2).log; exit 1; }

# The layout is no prerequisite, since the flow's rules would build it
# again, so the figures are taken afresh at every call. Static pattern
# rules stop at a missing parasitics file, where a plain pattern rule would
# let an old figures file stand.
PORT_MEAN = $(PORT_FIGURES)/SS_mean.txt $(PORT_FIGURES)/FF_mean.txt
PORT_NEIGHBOUR = $(PORT_FIGURES)/SS_neighbour.txt $(PORT_FIGURES)/FF_neighbour.txt

$(PORT_MEAN): $(PORT_FIGURES)/%_mean.txt: $(PORT_SPEF_DIR)/%.spef port-timing-always
	$(call port_timing,$*,mean)

$(PORT_NEIGHBOUR): $(PORT_FIGURES)/%_neighbour.txt: $(PORT_SPEF_DIR)/%.spef $(PORT_MEAN)
	$(call port_timing,$*,neighbour)

port-timing-always:

port-timing: $(PORT_MEAN) $(PORT_NEIGHBOUR)
	cat $^

# The worst setup paths of clk_port at SS, classed, for the run records
WORST_PATHS ?= 20

.PHONY: worst-paths

worst-paths:
	mkdir -p $(PORT_FIGURES)
	PATHS_SPEF=$(PORT_SPEF_DIR)/SS.spef PATHS_DEF=$(PORT_DEF) PATHS_COUNT=$(WORST_PATHS) \
	PATHS_REPORT=$(PORT_FIGURES)/worst_paths.txt FUNC_SDC=$(FUNC_SDC) \
	$(PORT_TIMING_RUN) flow/worst_paths.tcl > $(PORT_FIGURES)/worst_paths.log 2>&1 || \
		{ rm -f $(PORT_FIGURES)/worst_paths.txt; tail -20 $(PORT_FIGURES)/worst_paths.log; exit 1; }
	cat $(PORT_FIGURES)/worst_paths.txt
