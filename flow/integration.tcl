# Integration files of the routed block: the netlist with and without
# supply pins, and the constraints of both modes as this layout resolves
# them, port budgets against its own mean clock arrival included.

source $::env(FLOW_DIR)/corners.tcl

read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SPEF_SS)
read_spef -corner fast $::env(HANDOFF_SPEF_FF)

set out $::env(HANDOFF_DIR)
write_verilog $out/balonne_llr.v
write_verilog -include_pwr_gnd $out/balonne_llr_pg.v

set ::clock_tree_built 1
read_constraints $::env(SDC)
add_shift_mode
write_sdc -mode func -digits 4 $out/balonne_llr_func.sdc
write_sdc -mode shift -digits 4 $out/balonne_llr_shift.sdc
