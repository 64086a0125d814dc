# Always-on clock power estimate at TT, for judging a clock tree before routing
# Clock activity on every net, placement parasitics, clock wires as M5. Cells are sorted by name: trunk, branch,
# ungated group, delay cell above a tap (NAME_delay_N), delay cell below a gate (NAME_gdelay_N), leaf buffer
# below a gate, clock gate. The first four toggle while the block idles. The
# sign-off power check measures the real figures; this one only ranks trees. Usage: make clock-power-estimate
# ESTIMATE_DB=FILE
source [file join [file dirname [info script]] setup.tcl]
read_libraries tt
read_db $::env(ESTIMATE_DB)
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set kinds {trunk branch group delay gdelay leaf gate}
foreach k $kinds { set sum($k) 0.0; set n($k) 0 }
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^p?clk_trunk_[0-9]+$} $name]} { set k trunk
  } elseif {[regexp {^p?clk_branch_[0-9]+_[0-9]+$} $name]} { set k branch
  } elseif {[regexp {^p?clk_group_[0-9]+$} $name]} { set k group
  } elseif {[regexp {_gdelay_[0-9]+$} $name]} { set k gdelay
  } elseif {[regexp {_delay_[0-9]+$} $name]} { set k delay
  } elseif {[regexp {_leaf_[0-9]+$} $name]} { set k leaf
  } elseif {[string match ICG* $master]} { set k gate
  } else continue
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { puts "power_est: FAIL, no timing cell for $name"; exit 1 }
  set p [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set sum($k) [expr {$sum($k) + $p}]
  incr n($k)
}
set on 0.0
foreach k {trunk branch group delay} { set on [expr {$on + $sum($k)}] }
puts [format "power_est: always-on buffers %.3f mW (%d cells)" [expr {$on * 1e3}] [expr {$n(trunk)+$n(branch)+$n(group)+$n(delay)}]]
foreach k $kinds {
  puts [format "power_est:   %-7s %5d cells %.3f mW" $k $n($k) [expr {$sum($k) * 1e3}]]
}
