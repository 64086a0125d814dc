# Layout pictures
read_db $::env(PLACE_DB)
set report_dir $::env(FLOW_DIR)/reports

# Draw the placed cells and the congestion estimate
# save_image works only inside a shown viewer, so the drawing runs as the viewer's start script.
proc draw {} {
  global report_dir
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $report_dir/3_place_layout.png
  puts "flow: wrote $report_dir/3_place_layout.png"

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width 1200 $report_dir/3_place_congestion.png
  puts "flow: wrote $report_dir/3_place_congestion.png"
}
gui::show draw false
