# Stage reports
source [file join [file dirname [info script]] setup.tcl]

# Unit of an instance
# Flat names start with the unit's instance name; cells of the top level have none.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return $name
  }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Path summary: start, end, slack in ps and logic depth
# The depth counts the cells between the start and the end, buffers included.
proc path_summary {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_instance [pin_instance $start]
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" \
        && [pin_instance $pin] ne $start_instance} {
      incr depth
    }
  }
  return [list [pin_instance $start] [pin_instance $end] [expr {[$path_end slack] * 1e12}] $depth]
}

# Worst paths grouped by unit
# The worst endpoints are grouped by the units of their start and end, with their count, worst slack and
# deepest logic.
proc report_units {scene count file} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    lassign [path_summary $path_end] start end slack depth
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack 0 $start $end]
    }
    lassign [dict get $groups $key] number worst deepest first_start first_end
    dict set groups $key [list [incr number] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}] \
      $first_start $first_end]
  }
  set handle [open $file w]
  puts $handle [format "%-32s %6s %10s %6s  %s" "units" "paths" "worst ps" "depth" "worst path"]
  foreach key [lsort -command {apply {{a b} {
      upvar groups groups
      expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}}}} [dict keys $groups]] {
    lassign [dict get $groups $key] number worst deepest start end
    puts $handle [format "%-32s %6d %10.1f %6d  %s -> %s" $key $number $worst $deepest $start $end]
  }
  close $handle
}

# Cell count by unit and flavour
proc report_cells {file} {
  set units {}
  set flavours {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] || [string match TAPCELL* $master]} {
      continue
    }
    dict incr units [unit_of [$inst getName]]
    dict incr flavours $flavour
    incr total
  }
  set handle [open $file w]
  foreach unit [lsort [dict keys $units]] {
    puts $handle [format "%-18s %8d" $unit [dict get $units $unit]]
  }
  puts $handle [format "%-18s %8d" total $total]
  foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts $handle [format "%-18s %8d %5.1f%%" $name [dict get $flavours $flavour] \
      [expr {100.0 * [dict get $flavours $flavour] / $total}]]
  }
  close $handle
  puts [format "report: %d cells, SLVT %.1f%%" $total [expr {100.0 * [dict get $flavours SL] / $total}]]
}

# Stage report
# Setup at SS and hold at FF, with the worst paths, the units they run between, the cells and the area.
proc report_stage {stage} {
  global report_dir
  set prefix $report_dir/$stage

  report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix\_setup.txt
  report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix\_hold.txt
  report_units ss 2000 $prefix\_units.txt
  report_cells $prefix\_cells.txt
  sta::redirect_file_begin $prefix\_area.txt
  report_design_area
  sta::redirect_file_end
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.txt

  set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ff] min] * 1e12}]
  set summary [format "report: %s setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
  append summary [format "\nreport: %s %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  puts $summary
  puts "report: [string trim [exec cat $prefix\_area.txt]]"
  set handle [open $prefix\_summary.txt w]
  puts $handle $summary
  close $handle
}

# Report the saved database at both corners in the functional mode
read_libraries {ss ff}
read_db $::env(REPORT_DB)
design_settings
read_constraints $::env(SDC)
estimate_parasitics -placement
report_stage $::env(REPORT_STAGE)
