# Clock tree slew reports before routing
source [file join [file dirname [info script]] setup.tcl]

# Load one database at one corner
# Run once a corner, because with several corners loaded one corner's view can take another's delays.
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
if {![file readable $database]} {
  error "tree: cannot read $database"
}
read_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_constraints [file join $script_dir constraints func.sdc]
set_propagated_clock [all_clocks]

# Estimate the wires from the placement
# The clock nets are routed only at global route, so every stage before detailed routing is judged on the same
# placement estimate, with the clock wires on M5 as the tree stage estimates them.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
progress "$database loaded at [string toupper $corner] with wires estimated from the placement"

# Worst slew over a set of pins
proc worst_slew {pins} {
  set worst 0.0
  set where ""
  set count 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "tree: no slew at [get_full_name $pin]"
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "tree: no pin to report"
  }
  return [list $worst $where $count]
}

# Clock pins of the gates and of every register and macro
set gate_pins {}
set sink_pins {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gate_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    lappend sink_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name =~ *clk*"] {
      lappend macro_pins $pin
    }
  }
}
lassign [worst_slew $gate_pins] worst where count
puts [format "tree: gate clock-pin slew at %s worst %.1f ps at %s, %d gates" [string toupper $corner] $worst $where $count]
lassign [worst_slew $sink_pins] worst where count
puts [format "tree: flip-flop clock-pin slew at %s worst %.1f ps at %s, %d pins" [string toupper $corner] $worst $where $count]
lassign [worst_slew $macro_pins] worst where count
puts [format "tree: macro clock-pin slew at %s worst %.1f ps at %s, %d pins" [string toupper $corner] $worst $where $count]

# Test enable of every gate
# scan_en is constant in both modes, and a pin under case analysis gets no slew, so the port is freed here.
unset_case_analysis [get_ports scan_en]
set enable_pins {}
foreach pin $gate_pins {
  lappend enable_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SE"]
}
lassign [worst_slew $enable_pins] worst where count
puts [format "tree: test-enable slew at %s worst %.1f ps at %s, %d gates" [string toupper $corner] $worst $where $count]
