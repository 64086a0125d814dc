# Dianthus hold ECO, second part: detailed route of the changes, parasitics and the ECO database
# On a routed block the router can stop at a pin without an access point (DRT-1231), on a net the ECO did not
# touch, and it finds an access point once that net's wires are removed. A second route in the process that
# stopped cannot repair the first one's work: in run full-8 it kept 121 shorts and end-of-line markers at the
# edges of the first pass's routing windows through 20 passes, also when every wire had been put back as it was
# before the first route. A new process that reads the database of flow/eco.tcl, removes that net's wires and
# routes ended with none. So each attempt runs in a process of its own (flow/eco.sh): a stopped attempt
# adds the nets named in its errors to a list and exits with status 3, and the next attempt removes their wires
# before it routes.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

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

# Placed and globally routed changes at all three corners
read_libraries $corners
read_db $::env(ECO_PLACED_DB)
design_settings
set block [ord::get_db_block]
progress "design loaded"

# Nets that stopped an earlier attempt
set access_list $report_dir/5_3_eco_access_nets.txt
set unrouted {}
if {[file exists $access_list]} {
  set handle [open $access_list]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $access_list is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend unrouted $name
  }
  close $handle
}
progress "wires of [llength $unrouted] nets without pin access removed"

# Detailed route the changes
set drc_report $report_dir/5_3_eco_drc.rpt
if {[catch {tee -variable route_log [list detailed_route -droute_end_iter 20 -output_drc $drc_report -verbose 1]} \
    message]} {
  set stuck [access_nets $route_log]
  set new {}
  foreach net $stuck {
    if {[$net getName] ni $unrouted} {
      lappend new [$net getName]
    }
  }
  if {[llength $new] == 0} {
    error "eco: detailed routing failed: $message"
  }
  set handle [open $access_list a]
  puts $handle [join $new \n]
  close $handle
  progress "stopped at [llength $new] nets without pin access: [join $new]"
  exit 3
}
progress "detailed route done"

# Markers against the routed database
set markers_before [count_markers $report_dir/5_2_route_drc.rpt]
set markers [drt::detailed_route_num_drvs]
puts "eco: routing markers $markers_before before, $markers after"
if {$markers > $markers_before} {
  error "eco: the ECO leaves [expr {$markers - $markers_before}] routing markers more, see $drc_report"
}

# Slack on the new wires
set eco_stem [file rootname $::env(ECO_DB)]
timing_setup $eco_stem.spef
progress "parasitics extracted"
slack_summary after
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/5_3_eco_hold.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/5_3_eco_setup.txt

write_db $::env(ECO_DB)
progress "wrote $::env(ECO_DB)"
