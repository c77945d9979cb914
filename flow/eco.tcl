# Timing ECO on the routed and filled database: the last setup, hold and
# slew misses are repaired on extracted parasitics and rerouted in place.
# The final database, DEF and netlist are written before the last
# extraction, which would drop the router's patches.

source $::env(FLOW_DIR)/corners.tcl

read_db $build/fill.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Port budgets count from the mean clock arrival at the moment the
# constraints are read, so the wires are extracted first. Read before them,
# the budgets took the clocks with no wires, and a scan output's hold miss
# of 12 ps at FF was left for sign-off to find.
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
add_shift_mode

set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Repair
# Fillers come out so that new and resized cells find room, and go back in
# once the repair has routed.
stage_reports eco_before
remove_fillers
repair_routed_timing -rounds 3 -hold_margin 5 \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_pin_swap} \
    -hold_args {-allow_setup_violations}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
puts "antenna violations $antennas"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -for_timing -ext_model_file $rules
stage_reports final

# Threshold mix of the final cells, fill and taps aside
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr fast
    }
}
set mix [open $reports/final_vt.txt w]
puts $mix "cells $cells"
puts $mix "slvt $fast"
puts $mix [format "slvt_share %.3f" [expr {double($fast) / $cells}]]
close $mix
