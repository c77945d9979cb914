# Detailed routing of balonne_llr on the global routes.

source $::env(FLOW_DIR)/corners.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl

detailed_route -output_drc $reports/droute_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/droute_antenna.txt]
puts "antenna violations $antennas"

write_db $build/droute.odb
