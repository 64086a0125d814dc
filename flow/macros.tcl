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
# The banks stand in two columns under the window stores and face each other across the entry channel.
set bank_width [macro_width u_acc_bank0]
set bank_height [macro_height u_acc_bank0]
place u_acc_bank0 [expr {[corner u_window_store1 2] - $bank_width}] [expr {[corner u_window_store1 1] - $stack_gap - $bank_height}] R0
place u_acc_bank1 [corner u_acc_bank0 0] [expr {[corner u_acc_bank0 1] - $stack_gap - $bank_height}] R0
place u_acc_bank2 [corner u_window_store0 0] [corner u_acc_bank0 1] MY
place u_acc_bank3 [corner u_window_store0 0] [corner u_acc_bank1 1] MY

# Reference raw tile
# It stands back to back with the bank column and faces the accumulator body, 7.4 um below the lowest bank as
# in the plan but never within 14 um of the south edge.
set raw_width [macro_width u_ref_raw]
set raw_x [expr {[corner u_acc_bank2 0] - $back_gap - $raw_width}]
set raw_y [expr {max([corner u_acc_bank3 1] - 7.4, $south + 14.0)}]
if {[snap_y $raw_y] < $south + 14.0} {
  set raw_y [expr {$raw_y + $y_step}]
}
place u_ref_raw $raw_x $raw_y R0

# Luma stores
# The luma store lies flush with the west and north edges, and the reference luma faces it across the luma
# channel at the plan's position scaled to the core.
set luma_height [macro_height u_luma_store]
place u_luma_store $west [expr {$north - $luma_height}] MY
place u_ref_luma [expr {$west + 50.0 * $side / 175.0}] [expr {$north - $luma_height}] R0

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

# Blockage between the backs of the reference raw tile and the bank column
# It spans the height where both stand, from the lowest bank up to the top of the reference raw tile.
lassign [dict get $placed u_ref_raw] x1 y1 x2 y2
set gap_bottom [expr {max($y1, [corner u_acc_bank3 1])}]
set gap_top [expr {min($y2, [corner u_window_store0 3])}]
create_blockage -region [list $x2 $gap_bottom [corner u_acc_bank2 0] $gap_top]
puts [format "macros: back gap %.2f um from %.2f to %.2f" [expr {[corner u_acc_bank2 0] - $x2}] $gap_bottom $gap_top]
