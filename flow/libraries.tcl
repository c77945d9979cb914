# Kit views shared by every stage: slow corner, LVT and SLVT, and the macro.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef

foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

# Cells that synthesis may not use are barred from repair too: DFFHQx4 has
# no scan twin, and the small xp cells crowd the lower layers.
set_dont_use {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}

# Constraints, held to match the design: a name that matches nothing or an
# exception that does nothing stops the stage.
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    set misses [regexp -all -line {STA-\d+\].*(not found|does nothing)} $messages]
    if {$misses} {
        error "$file: $misses constraints match nothing"
    }
}
