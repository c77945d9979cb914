# Power grid: M1 and M2 rails, M5 straps down to the rails, the mesh
# on M8 and M9, and M5 straps over each macro's M4 rails. The block's supply
# pins are its M9 straps.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps every 5.4 um, and M8 straps every 20.2 um, so that the first
# and the last pair lie about 2 um inside the core's edges. With M5 at
# 10.8 and M8 at 21.6, cells in the gaps between macros and above the top
# M8 strap drew their current along the 18 nm rails for up to 11 um, and
# sign-off read 5.6% of drop on VDD and 7.5% on VSS there. M8 at 10.8 cured
# that too, but its via stacks down to M5 crowded M6 and doubled the
# detailed routing time.
# The M5 straps are 0.216 um wide. At 0.12 um, sign-off read 3.2% of drop on
# VDD in the channel between the south macros, where the cells draw the most
# current, and an analysis of that layout with each layer made ideal in turn
# put most of it on the M5 straps between the M8 straps: 15.0 mV fell to 6.1
# with M5 ideal, and to 12.1 with the M5 to M8 stacks ideal. Re-gridded at
# 0.216 um, the same layout read 8.9 mV; M5 every 2.7 um read 7.5 and M8
# every 10.1 um read 7.6, at twice the via stacks.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stack from M5 to M8 passes V6, whose cuts need 78 nm between them; the
# M8 to M9 cuts need 114 nm. Tighter default arrays break the kit's spacing.
# A stack under a 1.6 um M8 strap is kept to six rows of cuts, or its M6
# landing grows taller than M6's largest width (640 nm). Two rows cleared
# the rule too, but a drop analysis of the placed design read 4.0% against
# 3.3% with six and 3.0% with no bound.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
define_pdn_grid -name macros -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
