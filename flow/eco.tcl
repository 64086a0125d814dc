# Dianthus hold ECO, first part: repair, placement and global route of the changes
# flow/eco_route.tcl routes the changes in detail from the database that this part writes, in a process of its
# own (see there), and writes the ECO database.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Routed design at all three corners
read_libraries $corners
read_db $::env(ROUTE_DB)
design_settings
set block [ord::get_db_block]
progress "design loaded"

# Net names apart from instance names
# A net named like an instance gets SPEF nodes such as clk_branch_0_10:8, which the reader takes for pins of the
# instance and drops (STA-1652), leaving the clock tree without wire delay. Such nets take a suffix here, as in
# the final stage.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
progress "$renamed nets renamed apart from their instances"

# Parasitics and constraints
set eco_stem [file rootname $::env(ECO_DB)]
timing_setup ${eco_stem}_before.spef
progress "parasitics extracted"
slack_summary before

# Repair slew and capacitance on the routed wires
# On the extracted wires a few nets pass the slew limit at SS, and others come within a picosecond of it. With
# the test ports free the resizer buffers the nets of scan_en and test_mode too. Every pin is repaired to 5%
# under its limit (304 ps against the kit's 320 ps), so that the routes of the new cells cannot push a pin over.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before"
repair_design -slew_margin 5
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after"

# Repair hold at every corner
# Timed so, the routed database gives sign-off's hold slack to within 0.5 ps at each corner. The 10 ps hold
# margin restores the global routing stage's margin, which routing had worn down at about 800 endpoints at FF,
# and covers the wires that the router moves around the new cells. The setup margin keeps 10 ps at SS for the
# wires of the new cells, which the repair can only estimate. The kit's delay cells are freed for this repair, as
# in the clock-tree and global routing stages.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 10
set_dont_use $delay_cells
slack_summary repaired

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set cell_counts {}
foreach inst [dict keys $changed] {
  dict incr cell_counts [[$inst getMaster] getName]
}
progress "[dict size $changed] cells new or resized, $added added"
dict for {master count} $cell_counts {
  puts [format "eco: %5d %s" $count $master]
}

# Place only the changed cells
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
progress "new cells placed"

# Remove the wires of every net whose pins changed
set touched {}
foreach inst [dict keys $changed] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
progress "wires of [llength $touched] nets removed"

# Global route the changes
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt -verbose
progress "changes routed globally"

# Database for the detailed route
write_db $::env(ECO_PLACED_DB)
progress "wrote $::env(ECO_PLACED_DB)"
