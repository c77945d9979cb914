# Damage: the placed database's signal layers cut to M2 to M4, which leaves
# no room over the macros.
#
# DAMAGE_IN names the placed database, DAMAGE_OUT the one written.

read_db $::env(DAMAGE_IN)
set_routing_layers -signal M2-M4 -clock M2-M4
set block [ord::get_db_block]
puts "routing layers: [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName] at the top"
write_db $::env(DAMAGE_OUT)
