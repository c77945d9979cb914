# Damage: the AO22 gates of the first spare cluster removed, as a stage that
# lost part of its plan would leave them.
#
# DAMAGE_IN names the database, DAMAGE_OUT the database written.

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_00_AO22x1_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {$removed == 0} {
    error "no AO22 gate in spare cluster 00"
}
write_db $::env(DAMAGE_OUT)
puts "damage: removed $removed AO22 gates of spare cluster 00"
