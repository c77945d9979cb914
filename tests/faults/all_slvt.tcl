# Damage: every LVT cell swapped for its SLVT twin, as a repair with LVT
# barred would leave the block.
#
# DAMAGE_IN names the database (.odb, or .def with the kit's LEF),
# DAMAGE_OUT the database written.

set platform $::env(PLATFORM_DIR)
set input $::env(DAMAGE_IN)
if {[file extension $input] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_256x256.lef
    read_def $input
} else {
    read_db $input
}
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+_ASAP7_75t_)L$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
        error "no SLVT twin of $name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $held
    incr swapped
}
if {$swapped == 0} {
    error "no LVT cell in $input"
}
puts "all SLVT: $swapped cells swapped"
write_db $::env(DAMAGE_OUT)
