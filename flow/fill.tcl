# Fill of balonne_llr: every gap in the rows gets a decap or a filler cell.

source $::env(FLOW_DIR)/corners.tcl

read_db $build/droute.odb
set block [ord::get_db_block]

set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/fill.odb
