# Flow checks

# Constraints
# Every endpoint must be constrained, every input must have a delay or a bound, and no loop or clockless
# register may be left. check_setup only warns, so its report decides. An endpoint that only a set_max_delay
# reaches, such as a reset synchronizer's first stage, counts as constrained.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
    -generated_clocks
  set report [sta::redirect_string_end]

  # Group the listed objects under their warnings
  set warnings {}
  set heading ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      dict set warnings $heading {}
    } elseif {[string trim $line] ne "" && $heading ne ""} {
      dict lappend warnings $heading [string trim $line]
    }
  }

  # Excuse only endpoints bounded by a set_max_delay
  set failures {}
  dict for {heading names} $warnings {
    set unexcused [lmap name $names {
      if {[string match "*unconstrained endpoints*" $heading] && [bounded_by_max_delay $name]} continue
      set name
    }]
    if {[llength $names] == 0 || [llength $unexcused] > 0} {
      lappend failures "$heading [lrange $unexcused 0 9]"
    }
  }
  if {[llength $failures] > 0} {
    puts [join $failures \n]
    error "checks: the constraints leave paths or ports unchecked"
  }
  puts "checks: every endpoint and port is constrained"
}

proc bounded_by_max_delay {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    return 0
  }
  foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
    if {[$path_end is_path_delay]} {
      return 1
    }
  }
  return 0
}

# Supplies
# Every supply pin must be on its net. With the grid check, each net must also reach its pins, the macros' M4
# bars included, in one piece.
proc check_supplies {grid} {
  global_connect
  set block [ord::get_db_block]
  set expected 0
  set supply_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $supply_pins $name]} {
      set count 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          incr count
        }
      }
      dict set supply_pins $name $count
    }
    incr expected [dict get $supply_pins $name]
  }
  set connected 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      incr connected [llength [$net getITerms]]
    }
  }
  if {$connected != $expected} {
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
    error "checks: [expr {$expected - $connected}] supply pins are not connected"
  }
  if {$grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
  puts "checks: all $expected supply pins are connected"
}
