# Liberty view of the routed block at one corner (HANDOFF_CORNER), with that
# corner's extracted parasitics.

source $::env(FLOW_DIR)/handoff_session.tcl

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The view's arcs count from the clock at the block's pins, so the tree is
# not taken as built here: port delays stay on the plain clock, and the
# clocks are propagated by hand.
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set view $::env(HANDOFF_VIEW)
write_timing_model -library_name balonne_llr_$corner -cell_name balonne_llr $view
drop_stamp $view
