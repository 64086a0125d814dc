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
# The output net takes the buffer's name with a suffix, since Verilog keeps nets and instances in one name space.
proc add_buffer {master name location net loads} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  place_at $buffer $location
  return $output
}

proc place_at {inst location} {
  global dbu
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc position {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Split pins into leaves by halving
# Each set is cut at the median of its longer side until it holds no more than the limit and spans no more
# than the given width and height together, so that every leaf is compact.
proc leaves {pins limit span} {
  set points [lmap iterm $pins {list {*}[position $iterm] $iterm}]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= $limit && ([llength $pins] == 1 || $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaves [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [leaves [lrange $sorted $half end] $limit $span]]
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
# A tap is a clock gate or a group buffer. Below it the walk follows leaf buffers and balance delay to the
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
      set output [$load findITerm Y]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc tap_list {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^p?clk_group_[0-9]+$} $name]} {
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

# Check the macro clocks
# Every macro clock pin hangs on the clock gate of its wrapper, which the tree treats as a tap like any other gate.
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![is_clock_gate [$driver getInst]]} {
      error "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a clock gate's output"
    }
    incr macro_clock_pins
  }
}
progress "$macro_clock_pins macro clock pins behind their gates"

# Clock gates by region
# Each gate's registers are split into regions of at most 96 within 60 um of width and height together, and
# every region gets a copy of the gate at its centre, in SLVT, with the same clock, enable and test enable.
# Everything above the gates toggles while the block idles, so the copies are few and what hangs below them
# (leaf buffers and balance delay) stops with the gate.
set region_limit 96
set region_span 60
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
set copies 0
set all_gates {}
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set index 0
  foreach region [leaves $sinks $region_limit $region_span] {
    set centre [centroid [lmap iterm $region {position $iterm}]]
    if {$index == 0} {
      place_at $gate $centre
      lappend all_gates $gate
    } else {
      set name "[$gate getName]_region_$index"
      set copy [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $region {
        $iterm disconnect
        $iterm connect $net
      }
      place_at $copy $centre
      lappend all_gates $copy
      incr copies
    }
    incr index
  }
}
progress "[llength $gates] clock gates in SLVT with $copies region copies"

# Leaves below the gates
# A gate whose region holds more than one leaf of at most 24 registers within 30 um drives a BUFx12f at the
# centre of each leaf, so that the leaves toggle only while the gate is open.
set leaf_limit 24
set leaf_span 30
set leaf_buffer BUFx12f_ASAP7_75t_SL
set leaf_count 0
foreach gate $all_gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set leaves [leaves $sinks $leaf_limit $leaf_span]
  if {[llength $leaves] < 2} continue
  set index 0
  foreach leaf $leaves {
    add_buffer $leaf_buffer "[$gate getName]_leaf_$index" [centroid [lmap iterm $leaf {position $iterm}]] $output $leaf
    incr index
    incr leaf_count
  }
}
progress "$leaf_count leaf buffers below the gates"

# Ungated leaves
# Registers on the clock port itself are split the same way, each leaf behind a buffer at its centre. These
# taps toggle all the time and sit early in the tree, so the buffer is a small LVT one: its delay replaces
# balance delay, and its power is about half that of a BUFx12f.
set group_buffer BUFx6f_ASAP7_75t_L
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm] && ![is_clock_gate [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  set index 0
  foreach leaf [leaves $pins $leaf_limit $leaf_span] {
    set centre [centroid [lmap iterm $leaf {position $iterm}]]
    add_buffer $group_buffer ${clock}_group_$index $centre $net $leaf
    incr index
  }
  progress "$index ungated leaves on $clock"
}

global_connect
detailed_placement
progress "leaves placed"

# Test-enable tree
# The test enables of the clock gates leave the repair tree of scan_en and get a tree of their own, built from
# the gates' places: a BUFx4f at the centre of each leaf of at most 16 gates within 60 um, a BUFx12f at the
# centre of each group of about six leaves and a BUFx16f at the centre of those, fed by the port buffer. scan_en
# is constant in both modes, so only slew counts here. On the repair tree the gates' pins came to 317.5 ps at SS
# against the kit's 320 ps. The tree is kept from later repairs.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1 || [set port_buffer [$port_loads getInst]] eq "" || \
    [[$port_buffer findITerm Y] getNet] eq "NULL"} {
  error "flow: scan_en has no port buffer of its own"
}
set enable_root [[$port_buffer findITerm Y] getNet]
set enable_pins {}
set old_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set iterm [$inst findITerm SE]
  lappend enable_pins $iterm
  dict set old_nets [[$iterm getNet] getName] 1
  $iterm disconnect
}

proc add_enable_buffer {master name location net loads} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  place_at $buffer $location
  return $buffer
}

set leaf_inputs {}
set leaf_points {}
set index 0
foreach leaf [leaves $enable_pins 16 60] {
  set centre [centroid [lmap iterm $leaf {position $iterm}]]
  set buffer [add_enable_buffer BUFx4f_ASAP7_75t_R scan_en_leaf_$index $centre $enable_root $leaf]
  lappend leaf_inputs [$buffer findITerm A]
  lappend leaf_points $centre
  incr index
}
set branch_inputs {}
set branch_points {}
set branch_index 0
foreach group [cluster $leaf_points [expr {int(ceil([llength $leaf_points] / 6.0))}]] {
  set centre [centroid [lmap i $group {lindex $leaf_points $i}]]
  set buffer [add_enable_buffer BUFx12f_ASAP7_75t_R scan_en_branch_$branch_index $centre $enable_root \
    [lmap i $group {lindex $leaf_inputs $i}]]
  lappend branch_inputs [$buffer findITerm A]
  lappend branch_points $centre
  incr branch_index
}
add_enable_buffer BUFx16f_ASAP7_75t_R scan_en_root [centroid $branch_points] $enable_root $branch_inputs

# Keep the tree from later repairs
# The supplies are connected first, since global_connect leaves a dont_touch cell alone.
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# Remove the repair buffers that drove only test enables
set removed 0
set nets [dict keys $old_nets]
while {[llength $nets] > 0} {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || $net eq $enable_root || [llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $inst eq $port_buffer} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend nets [$input getName]
  }
}
detailed_placement
progress "test-enable tree of [llength $enable_pins] gates: $index leaves, $branch_index branches, $removed repair buffers removed"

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
# A trunk of SLVT buffers runs straight from the clk pin to the flip-flop centre, and two levels of branch
# buffers fan out from there to the taps. The lower level splits the taps by halving, at most 14 a buffer
# within 80 um, which holds the slew at the gates' clock pins; the upper one groups those buffers by k-means
# (a group of one keeps its buffer on the trunk). pclk has one buffer at its pin and one branch.
set trunk_buffer BUFx24_ASAP7_75t_SL
set branch_count(clk) {0 16}
set branch_limit 14
set branch_span 80
set branch_count(pclk) 1
set branch_buffers(clk) {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set branch_buffers(pclk) BUFx24_ASAP7_75t_SL
set trunk_nets {}
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  set start_x [expr {max($pin_x, [$core xMin]) / double($dbu)}]
  set start_y [expr {max($pin_y, [$core yMin]) / double($dbu)}]
  set points [list [list $start_x $start_y]]
  if {$clock eq "clk"} {
    lappend points [list [expr {($start_x + $centre_x) / 2}] [expr {($start_y + $centre_y) / 2}]]
    lappend points [list $centre_x $centre_y]
  }
  set points_trunk $points
  set tap_box [dict create]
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
  set boxes [lmap point $points {list {*}$point {*}$point}]
  set level 0
  foreach count $branch_count($clock) master $branch_buffers($clock) {
    set index 0
    set branches {}
    set branch_points {}
    set branch_boxes {}
    if {$level == 0 && $clock eq "clk"} {
      set groups [lmap leaf [leaves $taps $branch_limit $branch_span] {lmap iterm $leaf {lsearch -exact $taps $iterm}}]
    } else {
      set groups [cluster $points $count]
    }
    foreach group $groups {
      if {$level > 0 && [llength $group] == 1} {
        # A branch of one tap adds a stage and no split: the tap stays on the driver above.
        set i [lindex $group 0]
        lappend branches [lindex $taps $i]
        lappend branch_points [lindex $points $i]
        lappend branch_boxes [lindex $boxes $i]
        continue
      }
      set centre [centroid [lmap i $group {lindex $points $i}]]
      set name ${clock}_branch_${level}_$index
      add_buffer $master $name $centre $net [lmap i $group {lindex $taps $i}]
      lappend branches [[$block findInst $name] findITerm A]
      lappend branch_points $centre
      set box [lindex $boxes [lindex $group 0]]
      foreach i $group {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
          [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
      }
      lappend branch_boxes $box
      dict set tap_box $name $box
      incr index
    }
    puts "cts: $clock branch level $level, $index buffers"
    set taps $branches
    set points $branch_points
    set boxes $branch_boxes
    incr level
  }

  # Move the upper branches onto the shortest paths
  # Going down from the trunk, each upper branch buffer moves to the point of its taps' bounding box nearest its
  # driver, so that its taps are reached along paths no longer than their distance from the trunk's end. A
  # lower branch buffer stays at the centre of its taps: at the corner nearest its driver it reached gates up
  # to 36 um away on wires of their own, with up to 90 ps of slew at their clock pins at TT.
  set drivers [list [list [$block findInst ${clock}_trunk_[expr {[llength $points_trunk] - 1}]] [lindex $points_trunk end]]]
  while {[llength $drivers] > 0} {
    lassign [lindex $drivers 0] driver place
    set drivers [lrange $drivers 1 end]
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $tap_box [$load getName]]} continue
      # A lower branch buffer stays at its taps' centre.
      if {[string match *_branch_0_* [$load getName]]} continue
      lassign [dict get $tap_box [$load getName]] x0 y0 x1 y1
      set point [list [expr {min(max([lindex $place 0], $x0), $x1)}] [expr {min(max([lindex $place 1], $y0), $y1)}]]
      place_at $load $point
      lappend drivers [list $load $point]
    }
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
progress "upper trees placed"

# Balance the taps
# Each tap gets a chain of delay cells, so that its latest sink at SS comes within 15 ps of the latest sink of
# its clock. A clock gate takes its chain at its output, where the chain stops with the gate while the block
# idles; the ungated leaves take theirs at their input. Balancing the latest sinks rather than
# the middles keeps chains off the latest path. A first round counts a stage generously. The second tops up
# with the delay that each tap's own chain gave in the first, but no less than the average, and taps without a
# chain count the largest stage seen, so that neither round goes past the latest sink.
set delay_buffer HB1xp67_ASAP7_75t_L
set balance_tolerance 15
set gated_driver BUFx4f_ASAP7_75t_L
set stage_delay 25
set tap_stage [dict create]
set added 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latencies [tap_latencies]
  foreach clock {clk pclk} {
    set latest($clock) ""
  }
  foreach item $latencies {
    lassign $item inst arrival low high count clock
    if {$latest($clock) eq "" || $high > $latest($clock)} {
      set latest($clock) $high
    }
  }
  if {$round == 0} {
    foreach item [lrange [lsort -real -decreasing -index 3 $latencies] 0 11] {
      lassign $item inst arrival low high count clock
      lassign [$inst getLocation] x y
      puts [format "cts: late tap %-50s %s input %.1f sinks %.1f to %.1f ps, %d sinks, at %.1f %.1f" [$inst getName] $clock \
        $arrival $low $high $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set stages 0
  set counts {}
  foreach item $latencies {
    lassign $item inst arrival low high count clock
    set name [$inst getName]
    set step [expr {[dict exists $tap_stage $name] ? [dict get $tap_stage $name] : $stage_delay}]
    set count [expr {int(($latest($clock) - $balance_tolerance - $high) / $step)}]
    dict set counts $name $count
    set input [tap_input $inst]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      if {[is_clock_gate $inst]} {
        # Below the gate the chain toggles only while the gate is open. The stage next to the loads drives
        # them at the leaf buffers' slew; the rest are delay cells.
        set output [[$inst findITerm GCLK] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set master [expr {$round == 0 && $i == 0 ? $gated_driver : $delay_buffer}]
        add_buffer $master "${name}_gdelay_$added" $location $output $loads
      } else {
        add_buffer $delay_buffer "${name}_delay_$added" $location [$input getNet] [list $input]
      }
      incr added
      incr stages
    }
  }
  detailed_placement
  puts [format "cts: balance round %d, %d delay buffers, latest sinks clk %.1f pclk %.1f ps" $round $stages $latest(clk) \
    $latest(pclk)]
  if {$round == 0 && $stages > 0} {
    estimate_parasitics -placement
    set gained 0.0
    set inserted 0
    set largest 0.0
    foreach item $latencies after [tap_latencies] {
      set name [[lindex $item 0] getName]
      set count [dict get $counts $name]
      if {$count == 0} continue
      set gain [expr {[lindex $after 3] - [lindex $item 3]}]
      dict set tap_stage $name [expr {$gain / $count}]
      set largest [expr {max($largest, $gain / $count)}]
      set gained [expr {$gained + $gain}]
      incr inserted $count
    }
    set average [expr {$gained / $inserted}]
    dict for {name step} $tap_stage {
      dict set tap_stage $name [expr {max($step, $average)}]
    }
    set stage_delay [expr {min($largest, 1.5 * $average)}]
    puts [format "cts: %.1f ps a delay stage on average, %.1f at most" $average $largest]
  }
}

# Trunk rule
# Double spacing at the default width on the clock layers. ASAP7's width rules allow no double-width wire on M4
# to M7, and the global router has no layer range of a net's own, so the trunk routes on M4 to M7 like every
# clock net.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Scan chains by leaf
# Restitched now that every register has its leaf, so that nearly every shift link stays under one leaf
# and needs no hold delay.
set scan_by_leaf 1
source $script_dir/scan_stitch.tcl
progress "scan chains restitched by leaf"

# Constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers once the tree is there.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks {clk pclk} -scenes ss
report_clock_latency -clocks {clk pclk} -scenes ff
progress "tree timed"
write_db $flow_dir/4_cts_tree.odb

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
repair_hold 5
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
