# Dianthus abstract and netlists
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FINAL_DB)
set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]
progress "design loaded"

# Abstract
set lef $views_dir/dianthus.lef
write_abstract_lef $lef
progress "wrote $lef"

# Read the abstract back
# The summary comes from the written LEF, so that it shows what the integrator gets.
set handle [open $lef]
set text [read $handle]
close $handle
set pin ""
set use ""
set layer ""
set signal_pins {}
set supply_rects {}
set obstructions {}
foreach line [split $text \n] {
  if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set use ""
    set layer ""
    continue
  }
  if {[regexp {^  OBS$} $line]} {
    set pin OBS
    continue
  }
  if {[regexp {^  END\M} $line]} {
    set pin ""
    continue
  }
  if {[regexp {^\s+USE (\S+) ;} $line -> use]} {
    continue
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {$pin eq "" || ![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
    continue
  }
  if {$pin eq "OBS"} {
    dict incr obstructions $layer
  } elseif {$use in {POWER GROUND}} {
    dict incr supply_rects "$pin $layer"
  } elseif {![dict exists $signal_pins $pin]} {
    dict set signal_pins $pin [list $x0 $y0 $x1 $y1 $layer]
  }
}

# Signal pins by side and layer
# Every signal pin must touch the block's edge.
set by_side {}
set inside {}
dict for {pin box} $signal_pins {
  lassign $box x0 y0 x1 y1 layer
  if {$x0 == 0} {
    set side west
  } elseif {$x1 == $width} {
    set side east
  } elseif {$y0 == 0} {
    set side south
  } elseif {$y1 == $height} {
    set side north
  } else {
    lappend inside $pin
    continue
  }
  dict incr by_side "$side $layer"
}
puts "flow: abstract $width by $height um, [dict size $signal_pins] signal pins"
foreach key [lsort [dict keys $by_side]] {
  puts "flow: pins $key [dict get $by_side $key]"
}
foreach key [lsort [dict keys $supply_rects]] {
  puts "flow: supply pin $key [dict get $supply_rects $key] straps"
}
foreach layer [dict keys $obstructions] {
  puts "flow: obstructions $layer [dict get $obstructions $layer] rectangles"
}

# Stop on a pin inside the block, a missing port or a supply without its M8 and M9 straps
set problems {}
if {[llength $inside] > 0} {
  lappend problems "pins off the edge: [lrange $inside 0 9]"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != [dict size $signal_pins]} {
  lappend problems "$signal_ports signal ports in the database, [dict size $signal_pins] in the abstract"
}
foreach supply {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $supply_rects "$supply $layer"]} {
      lappend problems "no $supply pin on $layer"
    }
  }
}
if {[llength $problems] > 0} {
  error "flow: abstract: [join $problems {; }]"
}

# Netlists
# The logical netlist leaves out fillers, taps and antenna cells, as the final stage's does. The physical one
# keeps every cell and the supply connections, for LVS at the top.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && [$master getName] ni $physical_only} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $views_dir/dianthus.v
write_verilog -include_pwr_gnd $views_dir/dianthus_physical.v
progress "wrote $views_dir/dianthus.v and dianthus_physical.v"
