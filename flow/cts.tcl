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
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[llength $pin] > 0 && [get_property $pin is_register_clock]}]
}

# Buffer that takes over some loads of a net
proc add_buffer {master name location net loads} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign $location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Net that the only load of a net drives
proc driven_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

proc position {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Group points by k-means
# Points are {x y}; the result is a list of member index lists, one for each centre that kept members.
proc cluster {points count} {
  set total [llength $points]
  set count [expr {min($count, $total)}]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [expr {($k * $total) / $count}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres {}
    foreach group $members {
      if {[llength $group] == 0} {
        lappend centres {-1e9 -1e9}
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach i $group {
        lassign [lindex $points $i] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return [lmap group $members {expr {[llength $group] ? $group : [continue]}}]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Taps of the upper tree
# A tap is a clock gate, a group buffer or a macro buffer. Below it the walk follows buffers and gates to the
# register and macro clock pins.
proc tap_sinks {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set outputs [lmap output [$load getITerms] {
        expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? $output : [continue]}
      }]
      set passes [expr {[llength $outputs] > 0 && ![[$load getMaster] isBlock]}]
      if {$passes && ![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
        foreach output $outputs {
          lappend nets [$output getNet]
        }
      } else {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Clock gates, group buffers and macro buffers
proc tap_list {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^p?clk_group_[0-9]+$} $name] || [string match *_macro_clock $name]} {
      lappend taps $inst
    }
  }
  return $taps
}

proc tap_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Clock port that drives a tap, through buffers
proc tap_clock {inst} {
  set net [[tap_input $inst] getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Late arrivals at SS in ps
# One item a tap: the instance, the arrival at its input, the earliest and latest of its sinks, their count and
# the clock port.
proc tap_latencies {} {
  set result {}
  foreach inst [tap_list] {
    set input [tap_input $inst]
    set arrival [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] arrival_max_rise]
    set low ""
    set high ""
    set sinks [tap_sinks $inst]
    foreach pin $sinks {
      set value [get_property [get_pins $pin] arrival_max_rise]
      if {$value eq ""} continue
      if {$low eq "" || $value < $low} {
        set low $value
      }
      if {$high eq "" || $value > $high} {
        set high $value
      }
    }
    lappend result [list $inst $arrival $low $high [llength $sinks] [tap_clock $inst]]
  }
  return $result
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
# Each gate moves to the centre of its registers, with its fixed buffer beside it, so that the local tree
# starts among its sinks; the gate then drives one buffer input whatever the size of its group. The master is
# kept out of the tree's buffer list.
set fixed_buffer BUFx24_ASAP7_75t_L
set local_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set centre [centroid [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [position $iterm] : [continue]}}]]
  $gate setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $fixed_buffer -net [$net getName] -buffer_name "[$gate getName]_fixed" \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend local_nets [driven_net [[$gate findITerm GCLK] getNet]]
}
progress "[llength $gates] fixed buffers under the gates"

# Ungated groups
# Registers on the clock port itself are split by place into groups of about 80, each behind a buffer that
# serves as a tap like a clock gate.
set group_size 80
set group_buffer BUFx24_ASAP7_75t_L
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set pins {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm] && ![is_clock_gate [$iterm getInst]]} {
      lappend pins $iterm
      lappend points [position $iterm]
    }
  }
  set count [expr {([llength $pins] + $group_size - 1) / $group_size}]
  set index 0
  foreach group [cluster $points $count] {
    set centre [centroid [lmap i $group {lindex $points $i}]]
    set name ${clock}_group_$index
    lappend local_nets [add_buffer $group_buffer $name $centre $net [lmap i $group {lindex $pins $i}]]
    puts [format "cts: %s %d registers at (%.1f, %.1f)" $name [llength $group] {*}$centre]
    incr index
  }
}

# Macro clock buffers
# Each macro gets a buffer of its own at its clock pin, a tap of the upper tree like a clock gate.
set macro_buffer BUFx12f_ASAP7_75t_L
set macro_groups {}
foreach item $macro_pins {
  lassign $item clock inst mterm
  dict lappend macro_groups [list $clock $inst] $mterm
}
dict for {key mterms} $macro_groups {
  lassign $key clock inst
  set name "[$inst getName]_clock"
  lassign [position [$inst getITerm [lindex $mterms 0]]] x y
  set net [add_buffer $macro_buffer $name [list $x $y] [[$block findBTerm $clock] getNet] {}]
  foreach mterm $mterms {
    [$inst getITerm $mterm] connect $net
  }
  puts [format "cts: %s clocked by %s at (%.1f, %.1f)" [$inst getName] $name $x $y]
}
global_connect
detailed_placement
progress "groups, fixed and macro buffers placed"

# Local trees
# Only the nets below the taps get a tree from the builder, which then leaves the upper tree and its balance
# to this script.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 12 -sink_clustering_max_diameter 20 -dont_use_dummy_load -clk_nets [join [lmap net $local_nets {$net getName}] " "]
progress "local trees built"

# Flip-flop centre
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

# Upper trees
# A trunk of LVT buffers along an L from the clk pin to the flip-flop centre, then two levels of branch
# buffers, 16 at the centres of their taps and 4 above those. pclk has one buffer at its pin and one branch.
# The nets are repaired for length here, ahead of the balance.
set trunk_buffer BUFx24_ASAP7_75t_L
set branch_count(clk) {16 4}
set branch_count(pclk) 1
set branch_buffers(clk) {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set branch_buffers(pclk) BUFx24_ASAP7_75t_L
set trunk_nets {}
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  set start_x [expr {max($pin_x, [$core xMin]) / double($dbu)}]
  set start_y [expr {max($pin_y, [$core yMin]) / double($dbu)}]
  set points [list [list $start_x $start_y]]
  if {$clock eq "clk"} {
    lappend points [list $start_x $centre_y]
    lappend points [list $centre_x $centre_y]
  }
  set index 0
  set net [$port getNet]
  foreach point $points {
    set name ${clock}_trunk_$index
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [add_buffer $trunk_buffer $name $point $net $loads]
    lappend trunk_nets $net
    incr index
  }
  set taps {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend taps $iterm
      lappend points [position $iterm]
    }
  }
  set level 0
  foreach count $branch_count($clock) master $branch_buffers($clock) {
    set index 0
    set branches {}
    set branch_points {}
    foreach group [cluster $points $count] {
      set centre [centroid [lmap i $group {lindex $points $i}]]
      set name ${clock}_branch_${level}_$index
      set output [add_buffer $master $name $centre $net [lmap i $group {lindex $taps $i}]]
      lappend branches [[$block findInst $name] findITerm A]
      lappend branch_points $centre
      puts [format "cts: %s %d loads at (%.1f, %.1f)" $name [llength $group] {*}$centre]
      incr index
    }
    set taps $branches
    set points $branch_points
    incr level
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
progress "upper trees placed"

# Balance the taps
# Each tap gets a chain of delay buffers at its input, so that the middle of its sinks' arrivals at SS
# meets that of the latest tap of its clock. A first round counts a stage generously, the second tops up with
# the delay measured in the first.
set delay_buffer BUFx2_ASAP7_75t_L
set stage_delay 25
set added 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latencies [tap_latencies]
  foreach clock {clk pclk} {
    set latest($clock) ""
  }
  foreach item $latencies {
    lassign $item inst arrival low high count clock
    set middle [expr {($low + $high) / 2}]
    if {$latest($clock) eq "" || $middle > $latest($clock)} {
      set latest($clock) $middle
    }
  }
  set stages 0
  set counts {}
  foreach item $latencies {
    lassign $item inst arrival low high count clock
    set short [expr {$latest($clock) - ($low + $high) / 2}]
    set count [expr {$round == 0 ? int($short / $stage_delay) : int(round($short / $stage_delay))}]
    dict set counts [$inst getName] $count
    set input [tap_input $inst]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      add_buffer $delay_buffer "[$inst getName]_delay_$added" [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [$input getNet] [list $input]
      incr added
      incr stages
    }
  }
  detailed_placement
  puts [format "cts: balance round %d, %d delay buffers, latest middles clk %.1f pclk %.1f ps" $round $stages $latest(clk) $latest(pclk)]
  if {$round == 0 && $stages > 0} {
    estimate_parasitics -placement
    set gained 0.0
    set inserted 0
    foreach item $latencies after [tap_latencies] {
      set count [dict get $counts [[lindex $item 0] getName]]
      if {$count == 0} continue
      set gained [expr {$gained + ([lindex $after 2] + [lindex $after 3] - [lindex $item 2] - [lindex $item 3]) / 2}]
      incr inserted $count
    }
    set stage_delay [expr {$gained / $inserted}]
    puts [format "cts: %.1f ps a delay stage" $stage_delay]
  }
}

# Trunk rule
# Double width and spacing on the clock layers. The global router has no layer range of a net's own, so the
# trunk routes on M4 to M7 like every clock net, not on M7 alone.
if {[catch {
  create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
} message]} {
  puts "cts: trunk rule not applied: $message"
}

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
