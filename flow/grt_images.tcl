# Global route pictures
read_db $::env(GRT_DB)
set report_dir $::env(FLOW_DIR)/reports

# Draw the routed layout and the router's congestion
# The database keeps the router's capacity and usage of each gcell, which the congestion map shows. save_image
# works only inside a shown viewer, so the drawing runs as the viewer's start script.
proc draw {} {
  global report_dir
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Draw cells at 1000 pixels
  # Below about 1000 pixels across the viewer leaves the standard cells out.
  save_image -width 1000 $report_dir/5_1_grt_layout.png
  puts "flow: wrote $report_dir/5_1_grt_layout.png"

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 700 $report_dir/5_1_grt_congestion.png
  puts "flow: wrote $report_dir/5_1_grt_congestion.png"
}
gui::show draw false
