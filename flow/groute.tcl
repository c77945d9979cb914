# Global routing of balonne_llr: signals on M2 to M7 with M1 for pin access,
# M8 and M9 for the grid alone, then timing repair on the global routes and
# the antenna check.

source $::env(FLOW_DIR)/corners.tcl

read_db $build/cts.odb
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Port budgets count from the mean clock arrival when the constraints are
# read, so the wires are estimated first, and the constraints are read again
# on the global routes.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
add_shift_mode

set_routing_layers -signal M2-M7 -clock M4-M7

# The macros block M1 to M4, and the 512-bit buses cross both rows on M6.
# M2 and M3 lose part of their room to pin access in the rows of cells. M5
# to M7 hold no pins, and over the macro rows they are the only room, so
# they keep their whole capacity.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5-M7 0.0

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
read_constraints $::env(SDC)
read_constraints $::env(SHIFT_SDC) shift
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5 -allow_setup_violations
source $::env(FLOW_DIR)/test_trees.tcl
strengthen_test_trees $block
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# Antennas
# The kit's LEF has no antenna rules, so this stays a check; the router
# would cure what it finds.
set antennas [check_antennas -report_file $reports/groute_antenna.txt]
puts "antenna violations $antennas"

estimate_parasitics -global_routing
stage_reports groute
write_db $build/groute.odb
