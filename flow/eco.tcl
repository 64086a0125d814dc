# Dianthus hold ECO
source [file join [file dirname [info script]] setup.tcl]

set corners {ss tt ff}

# Extract and annotate every corner
# Extraction rewrites every routed wire and drops the router's patches, and the detailed router then stops on
# broken nets (DRT-0206). Each wire is copied aside first and put back afterwards, without its RC network. The
# kit has one set of extraction rules, read for each corner.
proc annotate {spef} {
  global platform corners
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      dict set copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  dict for {net copy} $copies {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Setup and hold at each corner
proc slack_summary {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set failing [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco: %-9s %s setup WNS %6.1f ps, hold WNS %6.1f ps TNS %7.1f ps, %d hold endpoints failing" \
      $label [string toupper $corner] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] $failing]
  }
}

# Nets named in the router's pin access errors
# The messages name an instance pin or a net.
proc access_nets {route_log} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $route_log \n] {
    if {![string match "*DRT-1231*" $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s(),]+} $line] {
      set net [$block findNet $word]
      set slash [string last / $word]
      if {$net eq "NULL" && $slash > 0} {
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set pin [$inst findITerm [string range $word [expr {$slash + 1}] end]]
          if {$pin ne "NULL"} {
            set net [$pin getNet]
          }
        }
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Markers in a router report
proc count_markers {report} {
  if {![file exists $report]} {
    error "eco: $report is missing, so the routing markers cannot be compared"
  }
  set handle [open $report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $markers
}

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

# Parasitics before the constraints
# The SDC picks the register nearest the mean clock arrival as the port budgets' reference when it is read, so
# the wires must be annotated by then, as sign-off does. Read after the SDC, the choice moved port hold by
# 13 ps at FF. The SPEF is read again once the SDC has asked for arrivals. The SDC carries the 5% derates on
# cells and nets.
define_process_corner -ext_model_index 0 X
set eco_stem [file rootname $::env(ECO_DB)]
annotate ${eco_stem}_before.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner ${eco_stem}_before.spef
}
progress "parasitics extracted"

# Free the test ports
# The shift mode's hold paths are repaired with the functional ones. The ports get no input delay, and hold repair
# is kept off their fan-out in case one is given later.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_false_path -hold -from $test_ports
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

# Detailed route the changes
# On a routed block the router can stop at a pin without an access point (DRT-1231), on a net the ECO did not
# touch, and it finds an access point once that net's wires are removed. A stopped route leaves its partial wires
# in the database, and the next route cannot repair them: in run full-8 the retry kept 121 shorts and end-of-line
# markers at the edges of the first pass's routing windows, while the same route started again from the wires
# before the first attempt, with the stopped net's wires removed, ended with none. So every wire is copied aside
# before the route, and after a stop all wires are put back from the copies and the nets named in the errors lose
# theirs before the route runs again.
proc copy_wires {} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      dict set copies $net $copy
    }
  }
  return $copies
}
proc restore_wires {copies} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict for {net copy} $copies {
    set wire [odb::dbWire_create $block]
    $wire append $copy
    $wire attach $net
  }
}
set drc_report $report_dir/5_3_eco_drc.rpt
set unrouted {}
set wires_before [copy_wires]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -droute_end_iter 20 -output_drc $drc_report \
      -verbose 1]} message]} {
    break
  }
  set stuck [access_nets $route_log]
  if {$attempt == 3 || [llength $stuck] == 0} {
    error "eco: detailed routing failed: $message"
  }
  foreach net $stuck {
    if {$net ni $unrouted} {
      lappend unrouted $net
    }
  }
  restore_wires $wires_before
  foreach net $unrouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  progress "attempt $attempt stopped at [llength $stuck] nets without pin access; wires restored, [llength $unrouted] removed"
}
# The copies belong to no net, and the database warns as it destroys each one (ODB-0062).
suppress_message ODB 62
dict for {net copy} $wires_before {
  odb::dbWire_destroy $copy
}
unsuppress_message ODB 62
progress "detailed route done"

# Markers against the routed database
set markers_before [count_markers $report_dir/5_2_route_drc.rpt]
set markers [drt::detailed_route_num_drvs]
puts "eco: routing markers $markers_before before, $markers after"
if {$markers > $markers_before} {
  error "eco: the ECO leaves [expr {$markers - $markers_before}] routing markers more, see $drc_report"
}

# Slack on the new wires
annotate $eco_stem.spef
slack_summary after
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/5_3_eco_hold.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/5_3_eco_setup.txt

write_db $::env(ECO_DB)
progress "wrote $::env(ECO_DB)"
