# Synthesis of balonne_llr at the slow corner. Settings come from the
# environment, which tools.mk fills in.

set top $::env(SYNTH_TOP)
set platform $::env(PLATFORM_DIR)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# Libraries: LVT first, since the first file gives the units and the flops'
# threshold, then SLVT, and the macros last.
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, and the scan flops are put in after the
# floorplan. The small xp cells are barred as the platform does, to keep
# the lower layers routable.
set_dont_use {*DFFHQx4* *DFFLQx4* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names and polarity, so that equivalence and the
# register check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The CRC terms are written bit by bit; rebuild them as balanced XOR trees.
set_design_rules -rebuild {parities chains}

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $::env(SYNTH_NETLIST)
