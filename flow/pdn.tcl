# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Upper strap offset
# The M7 to M9 straps come in pairs, VSS then VDD 5 um to its east or north, on a 10 um pitch. The offset
# centres the pairs on the core, so that the macros flush with the edges sit as close to a pair as those
# inside. It also sets the block's supply pins, which follow the core side. A 128x64 register file is 8.36 um
# wide and draws its current at one point in the sign-off solver, so on a 20 um pitch the drop at one depends
# on how far a strap of each rail lies from its centre: VDD dropped 2.42% at u_acc_bank1, 10 um from a VDD
# strap, and 1.20% on this pitch (run full-7).
set core [[ord::get_db_block] getCoreArea]
set core_side [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_pairs [expr {int(floor(($core_side - 7.5) / 10.0)) + 1}]
set strap_offset [expr {round(($core_side - 5.0 - 10.0 * ($strap_pairs - 1)) * 5.0) / 10.0}]
puts [format "floorplan: %d supply strap pairs, the first %.3f um in from the core edge" $strap_pairs $strap_offset]

# Core grid
# M1 and M2 follow the rows, M5 and M6 carry the current across the rows, and M8 and M9 form the block's supply
# pins. M6 and M8 both run east to west, so narrow M7 straps under the M9 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias
# pdngen's default V6 arrays break the kit's cut spacing and its V8 arrays the wire rules, so both get a wider
# cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# The macros' supply pins are M4 bars across their width; the core grid's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
