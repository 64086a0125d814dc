# Dianthus clock tree
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/checks.tcl

# Setup at SS, hold at FF
read_libraries {ss ff}
read_db $::env(PLACE_DB)
design_settings
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire parasitics
# The kit's clock wire resistance of 51 ohm/um is far above that of the clock layers, so the tree is
# estimated on M5.
set_wire_rc -clock -layer M5

# Cell kinds in the clock network
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet "*/[[$inst getMaster] getName]"] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[llength $pin] > 0 && [get_property $pin is_register_clock]}]
}

# LVT clock gates
# Synthesis maps the clock_gate wrapper to the RVT ICGx4, and the tree budget counts on LVT.
set lvt_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    if {[[$inst getMaster] getName] eq "ICGx4_ASAP7_75t_R"} {
      $inst swapMaster $lvt_gate
    }
    lappend gates $inst
  }
}
progress "[llength $gates] clock gates in LVT"

# Detach the macro clock pins
# The tree builder gives macros a tree of their own, clocked well before the registers. Their pins are taken
# off the clock nets here and hung on the register tree once it is built.
set macro_pins {}
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $clock [$iterm getInst] [$iterm getMTerm]]
      $iterm disconnect
    }
  }
}
progress "[llength $macro_pins] macro clock pins detached"

# Fixed buffer below each gate
# The gate then drives one buffer input whatever the size of its group. The master is kept out of the tree's
# buffer list, since the tree builder leaves alone any net that already holds one of its own buffers.
set fixed_buffer BUFx24_ASAP7_75t_L
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $fixed_buffer -net [$net getName] -buffer_name "[$gate getName]_fixed" \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
progress "[llength $gates] fixed buffers under the gates"

# Trunk from the clk pin to the centre of the flip-flops
# A chain of LVT buffers, one at the pin and one every trunk_step um along an L from the pin towards the mean
# position of the clk flip-flops, where the tree builder puts its root. Its master is kept out of the tree's
# buffer list too. M5 wire is cheap beside a buffer stage, so the stages are long.
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_step 90.0
set sum_x 0.0
set sum_y 0.0
set flops 0
foreach inst [$block getInsts] {
  if {[string match {S[Dd]F*} [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + double($x) / $dbu}]
    set sum_y [expr {$sum_y + double($y) / $dbu}]
    incr flops
  }
}
set centre_x [expr {$sum_x / $flops}]
set centre_y [expr {$sum_y / $flops}]
set clk_pin [$block findBTerm clk]
lassign [$clk_pin getFirstPinLocation] found pin_x pin_y
set pin_x [expr {double($pin_x) / $dbu}]
set pin_y [expr {double($pin_y) / $dbu}]
set core [$block getCoreArea]
set start_x [expr {max($pin_x, [$core xMin] / double($dbu))}]
set start_y [expr {max($pin_y, [$core yMin] / double($dbu))}]
set points [list [list $start_x $start_y]]
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
for {set distance $trunk_step} {$distance < $length} {set distance [expr {$distance + $trunk_step}]} {
  if {$distance <= $centre_y - $pin_y} {
    lappend points [list $start_x [expr {$pin_y + $distance}]]
  } else {
    lappend points [list [expr {$pin_x + $distance - ($centre_y - $pin_y)}] $centre_y]
  }
}

# Place the trunk buffers
# Each new buffer takes over all loads of the net, so one load, followed, finds the net that it drives.
set net [$clk_pin getNet]
set index 0
foreach point $points {
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  insert_buffer -buffer_cell $trunk_buffer -net [$net getName] -buffer_name clk_trunk_$index -location $point
  set net [$load getNet]
  incr index
}
detailed_placement
puts [format "cts: flip-flop centre (%.1f, %.1f) um, trunk of %d buffers from the pin at (%.1f, %.1f)" \
  $centre_x $centre_y [llength $points] $pin_x $pin_y]
progress "trunk placed"

# Tree
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
progress "tree built"

# Register tree leaves
# A leaf is a buffer that drives register clock pins, reached from the clock port through buffers only.
proc register_leaves {clock_port} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register_clock $iterm] && ![is_clock_gate $inst]} {
        set drives_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Hang the macro clock pins on the register tree
# Each macro gets a buffer of its own, a twin of the nearest register leaf placed beside it on the same net,
# so that the macro is clocked at the depth of the registers around it.
foreach clock {clk pclk} {
  set leaves($clock) [register_leaves $clock]
}
set macro_groups {}
foreach item $macro_pins {
  lassign $item clock inst mterm
  dict lappend macro_groups [list $clock $inst] $mterm
}
dict for {key mterms} $macro_groups {
  lassign $key clock inst
  set first [$inst getITerm [lindex $mterms 0]]
  lassign [$first getAvgXY] found x y
  set best ""
  foreach leaf $leaves($clock) {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "[$inst getName]_clock"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach mterm $mterms {
    [$inst getITerm $mterm] connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside %s, %.1f um away" [$inst getName] $name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement
progress "macro clock pins on the register tree"

# Constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers once the tree is there.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks {clk pclk} -scenes ss
report_clock_latency -clocks {clk pclk} -scenes ff
progress "tree timed"

# Electrical repair with the test ports free
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
repair_clock_nets
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
progress "electrical repair done"

# Setup repair at SS in the functional mode
repair_timing -setup -skip_last_gasp
progress "setup repair done"

# Release the hold-buffer strips
# Each strip is a hard blockage along a macro's pin edge, on the side where its pins are. The gap behind the
# reference raw tile has no pins beside it and stays.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set pin_side [expr {[string match *MY* [$inst getOrient]] ? "east" : "west"}]
    set edge [expr {$pin_side eq "east" ? [$macro xMax] : [$macro xMin]}]
    set near [expr {$pin_side eq "east" ? [$box xMin] - $edge : $edge - [$box xMax]}]
    if {$near >= 0 && $near < 5 * $dbu && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
      puts "cts: strip released beside [$inst getName]"
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# Hold repair at FF with the test ports free
# The shift paths from one scan flip-flop to the next need hold buffers too. Both ports are constant in
# every mode, so the paths that start at them are left out of the hold repair.
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
progress "hold repair done, $hold_buffers cells added"

# Legalize
detailed_placement
check_placement -verbose
check_supplies 0
estimate_parasitics -placement
progress "placement legal"

# Summary
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ff] min] * 1e12}]
puts [format "cts: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF, %d hold cells" \
  $setup_wns $setup_tns $hold_wns $hold_tns $hold_buffers]
report_clock_latency -clocks {clk pclk} -scenes ss
report_clock_latency -clocks {clk pclk} -scenes ff
report_design_area

write_db $::env(CTS_DB)
