# Final pictures
source [file join [file dirname [info script]] setup.tcl]
read_libraries ss
read_db $::env(FINAL_DB)
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Draw the routed block and the clock tree
# save_image works only inside a shown viewer, so the drawing runs as the viewer's start script. The clock viewer
# needs the timing above.
proc draw {} {
  global report_dir
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1000 $report_dir/6_final_layout.png
  puts "flow: wrote $report_dir/6_final_layout.png"

  # Draw a small picture without the cells
  save_image -width 480 $report_dir/6_final_layout_small.png
  puts "flow: wrote $report_dir/6_final_layout_small.png"

  # Draw the clock tree by latency
  save_clocktree_image -clock clk -width 1000 -height 600 $report_dir/6_final_clock_tree.png
  puts "flow: wrote $report_dir/6_final_clock_tree.png"
}
gui::show draw false
