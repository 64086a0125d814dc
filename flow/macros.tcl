# Macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$core xMin] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set side [expr {$north - $south}]

# Grids
# x steps by the site. y steps by 2.16 um, which is both a whole number of rows and of M4 tracks, so the
# macro pins land on tracks.
set site_width 0.054
set y_step 2.16

# Channel widths from the plan
set east_strip 14.28
set read_channel 14.28
set back_gap 4.28
set stack_gap 0.2

# Macro by instance name
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_width {name} {
  set master [[find_macro $name] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
  set master [[find_macro $name] getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap to the grids
# x rounds to the nearest site, y rounds down to the nearest 2.16 um step, both from the core origin.
proc snap_x {x} {
  global west site_width
  return [expr {$west + round(($x - $west) / $site_width) * $site_width}]
}

proc snap_y {y} {
  global south y_step
  return [expr {$south + floor(($y - $south) / $y_step + 1e-6) * $y_step}]
}

proc snap_y_up {y} {
  global south y_step
  return [expr {$south + ceil(($y - $south) / $y_step - 1e-6) * $y_step}]
}

set placed {}
proc place {name x y orientation} {
  global placed
  set inst [find_macro $name]
  set x [snap_x $x]
  set y [snap_y $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set placed $name [list $x $y [expr {$x + [macro_width $name]}] [expr {$y + [macro_height $name]}] $orientation]
  puts [format "macros: %-16s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

proc corner {name index} {
  global placed
  return [lindex [dict get $placed $name] $index]
}

# Window stores
# They face each other across the read channel, flush with the north edge, and the east column keeps a 14 um
# strip for the drain and the tile-stream pins.
set store_width [macro_width u_window_store1]
set store_height [macro_height u_window_store1]
place u_window_store1 [expr {$east - $east_strip - $store_width}] [expr {$north - $store_height}] R0
place u_window_store0 [expr {[corner u_window_store1 0] - $read_channel - $store_width}] [corner u_window_store1 1] MY

# Accumulator banks
# The banks stand flush with the south edge in two columns under the window stores and face each other across
# the entry channel, which opens into the read channel above. Below a 166 um core there is no room for them
# 14 um clear of the south edge.
set bank_width [macro_width u_acc_bank0]
set bank_height [macro_height u_acc_bank0]
place u_acc_bank1 [expr {[corner u_window_store1 2] - $bank_width}] $south R0
place u_acc_bank0 [corner u_acc_bank1 0] [snap_y_up [expr {[corner u_acc_bank1 3] + $stack_gap}]] R0
place u_acc_bank3 [corner u_window_store0 0] $south MY
place u_acc_bank2 [corner u_window_store0 0] [corner u_acc_bank0 1] MY

# Reference raw tile
# It stands flush with the south edge, back to back with the bank column, and faces the accumulator body.
set raw_width [macro_width u_ref_raw]
place u_ref_raw [expr {[corner u_acc_bank3 0] - $back_gap - $raw_width}] $south R0

# Luma stores
# The luma store lies flush with the west and north edges. The reference luma stands back to back with the
# west window store, so the luma channel between the two takes whatever width the core side leaves.
set luma_width [macro_width u_ref_luma]
set luma_height [macro_height u_ref_luma]
place u_luma_store $west [expr {$north - $luma_height}] MY
place u_ref_luma [expr {[corner u_window_store0 0] - $back_gap - $luma_width}] [expr {$north - $luma_height}] R0

# Keep-outs
# Rows stop 1.08 um beside each macro and 2.16 um above and below it. Beyond that, each pin edge keeps a 3 um
# strip free of logic for the hold buffers that its inputs will need. The strips are placement blockages until
# the clock tree stage removes them ahead of hold repair.
# The endcap that closes each row at the halo, one site further where the row start rounds up to a site, stays
# outside the strip.
set halo_x 1.08
set halo_y 2.16
set strip_width 3.0
set endcap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set strip_start [expr {$halo_x + $site_width + $endcap / double($dbu)}]
foreach name [dict keys $placed] {
  lassign [dict get $placed $name] x1 y1 x2 y2 orientation
  if {$orientation eq "R0"} {
    set region [list [expr {$x1 - $strip_start - $strip_width}] $y1 [expr {$x1 - $strip_start}] $y2]
  } else {
    set region [list [expr {$x2 + $strip_start}] $y1 [expr {$x2 + $strip_start + $strip_width}] $y2]
  }
  create_blockage -region $region
  puts [format "macros: %-16s pin strip %s" $name [lmap value $region {format %.2f $value}]]
}

# Blockages between macro backs
# The gaps behind the reference raw tile and behind the reference luma are too narrow for a tapped row, so each
# is blocked where a neighbour stands across it. Between the banks and the window stores the gap stays open,
# because the rows there run on east under the window stores and their endcaps sit in it.
proc back_gap_blockage {west_name east_names} {
  global placed
  lassign [dict get $placed $west_name] x1 y1 x2 y2
  foreach name $east_names {
    lassign [dict get $placed $name] east_x1 east_y1 east_x2 east_y2
    set bottom [expr {max($y1, $east_y1)}]
    set top [expr {min($y2, $east_y2)}]
    if {$top <= $bottom} continue
    create_blockage -region [list $x2 $bottom $east_x1 $top]
    puts [format "macros: back gap of %s %.2f um beside %s from %.2f to %.2f" $west_name [expr {$east_x1 - $x2}] \
      $name $bottom $top]
  }
}
back_gap_blockage u_ref_raw {u_acc_bank3 u_acc_bank2 u_window_store0}
back_gap_blockage u_ref_luma {u_window_store0}
