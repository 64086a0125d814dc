# Dianthus global routing
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/checks.tcl

# Congestion summary
# The router's final table gives the demand and overflow of each layer. Its congestion report lists the gcells
# still over capacity, by direction only, and exists only when some are left.
proc report_congestion {route_log report} {
  set overflow 0
  set in_table 0
  foreach line [split $route_log \n] {
    if {[string match "*Final congestion report*" $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
        -> layer resource demand usage horizontal vertical total]} {
      if {$layer eq "Total"} {
        set overflow $total
        puts [format "flow: congestion %-5s usage %6.2f%%, overflow %d" all $usage $total]
        break
      }
      if {$resource > 0} {
        puts [format "flow: congestion %-5s usage %6.2f%%, overflow %d" $layer $usage $total]
      }
    }
  }
  if {!$in_table} {
    error "flow: the global router printed no congestion table"
  }

  if {![file exists $report]} {
    puts "flow: no gcell is over capacity, so the router wrote no $report"
    return $overflow
  }
  set cells {}
  set handle [open $report]
  set direction ""
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type: (\S+) congestion} $line -> direction]} {
      continue
    }
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      dict lappend cells $direction $amount
    }
  }
  close $handle
  dict for {direction amounts} $cells {
    puts [format "flow: %s lists %d %s gcells over capacity, overflow %d" [file tail $report] [llength $amounts] \
      [string tolower $direction] [tcl::mathop::+ {*}$amounts]]
  }
  return $overflow
}

# Legalize and route the changes
# The incremental route stops the stage on any overflow, as the first one does.
proc route_changes {report} {
  detailed_placement
  check_placement -verbose
  file delete $report
  tee -variable route_log [list global_route -end_incremental -congestion_report_file $report -allow_congestion \
    -verbose]
  set overflow [report_congestion $route_log $report]
  if {$overflow > 0} {
    error "flow: incremental global routing ends with an overflow of $overflow"
  }
  estimate_parasitics -global_routing
}

# Setup at SS and hold at FF
proc slack_summary {} {
  set setup_scene [sta::find_scene ss]
  set hold_scene [sta::find_scene ff]
  return [format "setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
    [expr {[sta::worst_slack_scene $setup_scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $setup_scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $hold_scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $hold_scene min] * 1e12}]]
}

# Both corners
read_libraries {ss ff}
read_db $::env(CTS_DB)
design_settings

# Budgets from the tree
# With the tree built, the SDC takes its port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set cell_count [llength [[ord::get_db_block] getInsts]]
progress "design loaded, $cell_count instances"

# Layer adjustments
# M2 holds the cells' pin access from M1 and its rails, and M3 the vias that lift pins to M4, so both keep back
# more capacity for the detailed router than the upper layers, which carry long wires with few vias.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Global route
# Routing runs to the end despite congestion so that the stage can report it, and then stops on any overflow.
set congestion_report $report_dir/5_1_grt_congestion.rpt
file delete $congestion_report
tee -variable route_log [list global_route -congestion_report_file $congestion_report -allow_congestion -verbose]
set overflow [report_congestion $route_log $congestion_report]
if {$overflow > 0} {
  error "flow: global routing ends with an overflow of $overflow"
}
progress "global route done"

# Repairs on routed parasitics
global_route -start_incremental
estimate_parasitics -global_routing

# Repair slew and capacitance with the test ports free
# Under case analysis the resizer would leave the scan_en and test_mode nets alone. The ports get no input delay,
# since neither mode times their paths, so that hold repair does not pad them.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
progress "electrical repair done"

# Repair setup at SS in the functional mode
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 100
progress "setup repair done"

# Repair hold at FF with the shift paths
# The 10 ps margin covers hold that a block loses when timed flat with its top.
unset_case_analysis $test_ports
repair_hold 10
set_case_analysis 0 $test_ports
progress "hold repair done"

# Legalize and route the changes
route_changes $report_dir/5_1_grt_congestion_repair.rpt
progress "repairs routed, [slack_summary]"

# Repair setup again on the new routes
# Legalizing the hold buffers and routing them costs the tightest paths some of the slack that the first pass
# won.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
route_changes $report_dir/5_1_grt_congestion_setup.rpt
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cell_count}]
progress "second setup repair routed, $added instances added in all"

# Antennas
# The kit's LEFs hold no antenna rules and no diode cell, so both steps find nothing on ASAP7 and say so in the
# log. They stay so that a net over a rule stops the flow.
repair_antennas -iterations 3
check_placement -verbose
set antenna_report $report_dir/5_1_grt_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
  error "flow: $antenna_nets nets break the antenna rules, see $antenna_report"
}
progress "antennas checked"
check_supplies 0

# Slack on the final routes
puts "flow: 5_1_grt [slack_summary]"
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/5_1_grt_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/5_1_grt_hold.txt

# The guides stay in the database for the detailed router.
write_db $::env(GRT_DB)
progress "wrote $::env(GRT_DB)"
