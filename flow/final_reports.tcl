# Dianthus final reports
source [file join [file dirname [info script]] setup.tcl]

# Check the inputs
# make runs this script once a report, at one corner and in one mode, because with several corners loaded one
# corner's view can take another's delays.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set check $::env(REPORT_CHECK)
set spef $::env(REPORT_SPEF)
set report $::env(REPORT_FILE)
set sdc [file join $script_dir constraints $mode.sdc]
foreach input [list $::env(FINAL_DB) $spef $sdc] {
  if {![file readable $input] || [file size $input] == 0} {
    error "final: cannot read $input"
  }
}
if {$check ni {setup hold gate enable macro}} {
  error "final: no report of kind $check"
}

# Load the final database at one corner
read_libraries [list $corner]
read_db $::env(FINAL_DB)
progress "design loaded at [string toupper $corner]"

# Annotate before and after the constraints
# The SDC picks each budget's reference register from the clock arrivals when it is read, so the wires are
# annotated by then, as in sign-off. The SPEF is read again once the SDC has asked for arrivals.
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
progress "$spef and the $mode constraints read"

# Stop on a loaded net without parasitics
# Unused macro outputs and input port bits drive no load and have no wire, so the annotation report lists them
# too. Only a driver with a load counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set listed {unannotated {} partially {}}
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partially"}]
    dict set counts $section $count
  } elseif {$name ne "" && $section ne ""} {
    dict lappend listed $section $name
  }
}
foreach section {unannotated partially} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
    error "final: the parasitic annotation report does not list its $section drivers"
  }
}
if {[dict get $counts partially] > 0} {
  error "final: [dict get $counts partially] nets are only partly annotated from $spef"
}
set missing {}
foreach name [dict get $listed unannotated] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    set terminals [llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]]
  } elseif {[set port [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
    set terminals [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
  } else {
    error "final: the unannotated driver $name is not found by its name"
  }
  if {$terminals > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "final: [llength $missing] loaded nets have no parasitics in $spef: [lrange $missing 0 9]"
}
progress "[dict get $counts unannotated] drivers without parasitics, none with a load"

# Write a report with its summary line on top
proc write_report {file summary text} {
  set handle [open $file w]
  puts $handle $summary
  puts $handle ""
  puts $handle $text
  close $handle
  puts $summary
}

# Clock-pin slew of every clock gate
if {$check eq "gate"} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "final: no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]]
  }
  if {[llength $slews] == 0} {
    error "final: the final database has no clock gate"
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set lines [list [format "%8s  %-20s %s" "slew ps" "cell" "gate"]]
  set over_55 0
  set over_60 0
  foreach entry $slews {
    lassign $entry slew name master
    lappend lines [format "%8.1f  %-20s %s" $slew $master $name]
    if {$slew > 55} {
      incr over_55
    }
    if {$slew > 60} {
      incr over_60
    }
  }
  lassign [lindex $slews 0] worst worst_gate
  set summary [format "final: gate clock-pin slew at %s worst %.1f ps at %s, %d of %d gates over 55 ps, %d over 60 ps" \
    [string toupper $corner] $worst $worst_gate $over_55 [llength $slews] $over_60]
  write_report $report $summary [join $lines \n]
} elseif {$check eq "enable"} {

  # Test-enable slew of every clock gate
  # scan_en is constant in both modes, and a pin under case analysis gets no slew, so the port is freed for this
  # report. Its driver stays the one that the SDC gives it.
  unset_case_analysis [get_ports scan_en]
  set slews {}
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_* [$inst getName]]} {
      incr buffers
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == SE"]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
      error "final: no slew at [get_full_name $pin]"
    }
    set driver [get_full_name [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
    lappend slews [list $slew [string map {\\ {}} [$inst getName]] [string map {\\ {}} $driver]]
  }
  if {[llength $slews] == 0} {
    error "final: the final database has no clock gate"
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set lines [list [format "%8s  %-48s %s" "slew ps" "driver" "gate"]]
  set over_250 0
  foreach entry $slews {
    lassign $entry slew name driver
    lappend lines [format "%8.1f  %-48s %s" $slew $driver $name]
    if {$slew > 250} {
      incr over_250
    }
  }
  lassign [lindex $slews 0] worst worst_gate

  # Scan flip-flops, on the resizer's tree
  set flop_worst 0.0
  set flop_pin ""
  set flops 0
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "final: no slew at [get_full_name $pin]"
    }
    incr flops
    if {$slew > $flop_worst} {
      set flop_worst $slew
      set flop_pin [string map {\\ {}} [get_full_name $pin]]
    }
  }
  set summary [format "final: test-enable slew at %s worst %.1f ps at %s, %d of %d gates over 250 ps, %d tree buffers" \
    [string toupper $corner] $worst $worst_gate $over_250 [llength $slews] $buffers]
  set lines [linsert $lines 0 [format "Scan enable of %d scan flip-flops, worst %.1f ps at %s" $flops $flop_worst $flop_pin] ""]
  write_report $report $summary [join $lines \n]
} elseif {$check eq "macro"} {

  # Enable paths of the macro clock gates
  # Each macro's gate takes its enable at its own clock pin, earlier than the macro pin, so the enable's slack
  # there is listed beside that of the access pins of the macro.
  set lines [list [format "%8s  %8s  %-40s %s" "gate ps" "pin ps" "gate" "macro access pin"]]
  set paths ""
  set gates 0
  set worst ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getName]
    set clock_net [[$inst findITerm [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "rclk"}]] getNet]
    set gate [[$clock_net getFirstOutput] getInst]
    while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
      set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "final: $macro is not clocked by a clock gate"
    }
    set gate_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    foreach access {ce_in ren_in wen_in} {
      set pin [get_pins -quiet $macro/$access]
      if {[llength $pin] == 0} {
        continue
      }
      lappend lines [format "%8.1f  %8.1f  %-40s %s" $gate_slack [get_property $pin slack_max] \
        [string map {\\ {}} [$gate getName]] $macro/$access]
    }
    if {$worst eq "" || $gate_slack < $worst} {
      set worst $gate_slack
      set worst_gate [$gate getName]
    }
    sta::redirect_string_begin
    report_checks -path_delay max -to [get_pins [$gate getName]/ENA] -format full_clock_expanded -digits 1
    append paths [sta::redirect_string_end]
    incr gates
  }
  if {$gates != 9} {
    error "final: $gates macros found, 9 expected"
  }
  set summary [format "final: macro gate enable slack at %s worst %.1f ps at %s, %d gates" [string toupper $corner] \
    $worst [string map {\\ {}} $worst_gate] $gates]
  write_report $report $summary "[join $lines \n]\n\n$paths"
} else {

  # Worst paths by group
  set path_delay [dict get {setup max hold min} $check]
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -format full_clock_expanded -fields {slew cap fanout input_pins} \
    -group_path_count 20 -sort_by_slack -digits 1
  set text [sta::redirect_string_end]
  set paths [regexp -all -line {^Startpoint: } $text]
  if {$paths == 0} {
    error "final: the $mode $check report at [string toupper $corner] holds no path"
  }
  set scene [sta::find_scene $corner]
  set failing [llength [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  set summary [format "final: %s %s WNS %.1f ps TNS %.1f ps at %s, %d failing endpoints, %d paths reported" $mode $check \
    [expr {[sta::worst_slack_scene $scene $path_delay] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $path_delay] * 1e12}] [string toupper $corner] $failing $paths]
  write_report $report $summary $text
}
