# Scan chain stitch by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock
# Chains 0 to 7 shift on clk and chain 8 on pclk, as the shift constraints state.
set chain_clocks {clk {0 1 2 3 4 5 6 7} pclk {8}}
if {![info exists scan_by_leaf]} {
  set scan_by_leaf 0
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Clock root of a register
# Follow the clock pin back through clock gates and buffers to the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Centre of an instance or a pin in microns
proc centre {object} {
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [list $x $y]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Position on a Hilbert curve
# The curve runs over a 1024 by 1024 grid laid on the core. It starts at the south-west corner and ends at the
# south-east one, and points that follow each other on it lie close together.
set hilbert_side 1024
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set grid_step [expr {max([$core dx], [$core dy]) / double($dbu) / $hilbert_side}]
proc hilbert_index {point} {
  set side $::hilbert_side
  set x [expr {min($side - 1, max(0, int(([lindex $point 0] - $::core_x) / $::grid_step)))}]
  set y [expr {min($side - 1, max(0, int(([lindex $point 1] - $::core_y) / $::grid_step)))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Shorten a chain
# A windowed two-opt pass reverses any stretch of up to 30 units whose reversal shortens the two links at its
# ends. The first and last units stay in place.
proc shorten {units} {
  set points [lmap unit $units {centre [lindex $unit 0]}]
  set count [llength $units]
  for {set pass 0} {$pass < 4} {incr pass} {
    set reversed 0
    for {set a 0} {$a < $count - 2} {incr a} {
      set b [expr {$a + 1}]
      for {set c [expr {$a + 2}]} {$c < min($count - 1, $a + 30)} {incr c} {
        set d [expr {$c + 1}]
        set saving [expr {[distance [lindex $points $a] [lindex $points $b]] \
          + [distance [lindex $points $c] [lindex $points $d]] \
          - [distance [lindex $points $a] [lindex $points $c]] \
          - [distance [lindex $points $b] [lindex $points $d]]}]
        if {$saving > 0.01} {
          set points [lreplace $points $b $c {*}[lreverse [lrange $points $b $c]]]
          set units [lreplace $units $b $c {*}[lreverse [lrange $units $b $c]]]
          incr reversed
        }
      }
    }
    if {$reversed == 0} {
      break
    }
  }
  return $units
}

# Order key of a flip-flop
# Along the curve by place, or once the tree is built, by the place of its leaf's driver first, so that the
# flip-flops of one leaf follow each other.
proc unit_key {inst} {
  set key [hilbert_index [centre $inst]]
  if {$::scan_by_leaf} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set key [expr {[hilbert_index [centre [$driver getInst]]] * $::hilbert_side * $::hilbert_side + $key}]
  }
  return $key
}

# Net that feeds a chain's first flip-flop
# The scan input reaches it through its port buffer and any repair buffers.
proc chain_head {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "scan: no scan input found behind [$port getName]"
}

# Scan flip-flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_clocks $root]} {
    error "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
}
dict for {clock flops} $domains {
  puts "scan: [llength $flops] flip-flops on $clock"
}

# Synchronizer pairs
# A synchronizer's first stage shifts straight into its second stage, so that its metastable output reaches
# nothing but that stage and no chain ends on it. Each pair is ordered as one unit, first stage first.
set first_stage {(sync_|\.)stage1(\$|\\\[)}
set second_stages {}
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $first_stage $name]} {
    continue
  }
  set partner_name [regsub $first_stage $name {\1stage2\2}]
  set partner [$block findInst $partner_name]
  if {$partner eq "NULL"} {
    error "scan: the synchronizer stage $name has no second stage $partner_name"
  }
  if {[clock_root [$inst findITerm CLK]] ne [clock_root [$partner findITerm CLK]]} {
    error "scan: the synchronizer stages $name and $partner_name have different clocks"
  }
  dict set pairs $name $partner
  lappend second_stages $partner_name
  puts "scan: synchronizer [regsub {\.?(sync_)?stage1.*$} $name {}] shifts from its first stage to its second"
}

# Order each domain along the curve
# Each unit, a flip-flop or a synchronizer pair, is keyed by the position of its first flip-flop.
set chains [dict create]
dict for {clock flops} $domains {
  set keyed {}
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $second_stages} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $pairs $name]} {
      lappend unit [dict get $pairs $name]
    }
    lappend keyed [list [unit_key $inst] $unit]
  }
  set units [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  # Cut the curve into balanced chains
  # A pair that would straddle two chains swaps places with the next single flip-flop.
  set indices [dict get $chain_clocks $clock]
  set count [llength $flops]
  set position 0
  foreach index $indices {
    set length [expr {$count / [llength $indices] + ($index - [lindex $indices 0] < $count % [llength $indices])}]
    set chain {}
    set taken 0
    while {$taken < $length} {
      set unit [lindex $units $position]
      if {$taken + [llength $unit] > $length} {
        set single [expr {$position + 1}]
        while {[llength [lindex $units $single]] != 1} {
          if {[incr single] >= [llength $units]} {
            error "scan: no single flip-flop left to balance chain $index"
          }
        }
        set units [lreplace $units $position $position [lindex $units $single]]
        set units [lreplace $units $single $single $unit]
        set unit [lindex $units $position]
      }
      lappend chain $unit
      incr taken [llength $unit]
      incr position
    }

    if {!$scan_by_leaf} {
      set chain [shorten $chain]
    }

    # Start each chain at the end nearer its ports
    set input_pin [centre [$block findBTerm "scan_in\[$index\]"]]
    set output_pin [centre [$block findBTerm "scan_out\[$index\]"]]
    set first [centre [lindex $chain 0 0]]
    set last [centre [lindex $chain end end]]
    if {[distance $input_pin $last] + [distance $first $output_pin] <
        [distance $input_pin $first] + [distance $last $output_pin]} {
      set chain [lreverse $chain]
    }
    dict set chains $index [list $clock [concat {*}$chain]]
  }
}

# Scan-out drivers
# The RTL ties the scan outputs low. Remove that constant, the tie cell and any buffers after it, back to a net
# that still has other loads.
proc remove_constant_driver {net port} {
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} {
    error "scan: $port has [llength $drivers] drivers where a constant was expected"
  }
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![regexp {^(BUF|INV)} $master]} {
    error "scan: $port is driven by [$inst getName] ($master), not by a constant"
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
    remove_constant_driver $input $port
    odb::dbNet_destroy $input
  }
}

# Stitch the chains
set heads [dict create]
foreach index [dict keys $chains] {
  set port [$block findBTerm "scan_in\[$index\]"]
  dict set heads $index [expr {$scan_by_leaf ? [chain_head $port] : [$port getNet]}]
}
set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file "# chain: clock, length and inversion from scan_in to scan_out"
puts $chain_file "# flip-flop: position from scan_in, inversion at its QN, instance"
set total_wire 0.0
set flop_wire 0.0
set longest_link 0.0
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock flops
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  set previous_net [dict get $heads $index]
  set previous_place [centre $input_port]
  set chain_wire 0.0
  set position 0
  puts $chain_file "chain $index clock $clock length [llength $flops] inversion [expr {[llength $flops] % 2}]"
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous_net
    set place [centre $flop]
    set link [distance $previous_place $place]
    set chain_wire [expr {$chain_wire + $link}]
    if {$position > 0} {
      set flop_wire [expr {$flop_wire + $link}]
      set longest_link [expr {max($longest_link, $link)}]
    }
    incr position
    puts $chain_file "  $position [expr {$position % 2}] [string map {\\ {}} [$flop getName]]"
    set previous_net [[$flop findITerm QN] getNet]
    set previous_place $place
  }

  # Drive the scan output from the last flip-flop through a buffer beside it
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    set port_net [$output_port getNet]
    remove_constant_driver $port_net [$output_port getName]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $previous_net
  set location [[lindex $flops end] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set chain_wire [expr {$chain_wire + [distance $previous_place [centre $output_port]]}]

  set total_wire [expr {$total_wire + $chain_wire}]
  puts [format "scan: chain %d on %s, %d flip-flops, %.0f um of scan wire" $index $clock [llength $flops] $chain_wire]
}
close $chain_file
puts [format "scan: %.0f um of scan wire in all, %.0f um between flip-flops, longest link %.1f um" $total_wire \
  $flop_wire $longest_link]
puts "scan: chains written to $report_dir/scan_chains.txt"

# Buffers left without loads
# A restitch can leave repair buffers that fed an old link with nothing to drive.
set removed 0
set found $scan_by_leaf
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match {BUF*} [[$inst getMaster] getName]]} continue
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 &&
        [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
if {$scan_by_leaf} {
  puts "scan: $removed buffers without loads removed"
}
