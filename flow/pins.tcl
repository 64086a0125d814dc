# Pin placement

# Bus bits in order
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West edge
# The window stream runs up from the south-west corner and stops short of the luma store, whose M4 blockage
# reaches the edge. The clock pin takes the corner itself.
set luma_bottom [lindex [dict get $placed u_luma_store] 1]
set west_top [expr {$luma_bottom - $halo_y}]
set_io_pin_constraint -pin_names {clk} -region left:0-3
set window_pins [concat rst_n s_win_tvalid s_win_tready s_win_tlast [bus s_win_tuser 24] [bus s_win_tdata 128]]
set_io_pin_constraint -pin_names $window_pins -region left:4-$west_top
set_io_pin_constraint -group -order -pin_names $window_pins

# East edge
set tile_pins [concat m_tile_tvalid m_tile_tready m_tile_tlast [bus m_tile_tuser 24] [bus m_tile_tdata 128]]
set_io_pin_constraint -pin_names $tile_pins -region right:*
set_io_pin_constraint -group -order -pin_names $tile_pins

# South edge
# The APB and test ports stop short of the reference raw tile, which stands flush with the south edge.
set south_end [expr {[lindex [dict get $placed u_ref_raw] 0] - $halo_y}]
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pstrb 4] [bus apb_pwdata 32] \
  apb_pready apb_pslverr apb_irq [bus apb_prdata 32]]
set test_pins [concat scan_en test_mode [bus scan_in 9] [bus scan_out 9]]
set_io_pin_constraint -pin_names [concat $apb_pins $test_pins] -region bottom:4-$south_end
set_io_pin_constraint -group -order -pin_names $apb_pins
set_io_pin_constraint -group -order -pin_names $test_pins

# Place on M4 across the west and east edges and on M5 across the south edge
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.2
