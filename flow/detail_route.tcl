# Dianthus detailed routing
source [file join [file dirname [info script]] setup.tcl]

# Routing only
# The router needs no timing views.
read_db $::env(GRT_DB)
routing_layers
if {![grt::have_routes]} {
  error "flow: $::env(GRT_DB) holds no global routing guides"
}
progress "design loaded"

# Detailed route
# The layer range is set_routing_layers', M2 to M7 as in global routing. The run stops after 20 iterations: past
# that the router seldom clears what is left, and the markers are then worth reading before any longer run.
# Every fifth iteration rewrites the DRC report, so that a run that does not converge can be judged while it
# goes on.
set drc_report $report_dir/5_2_route_drc.rpt
detailed_route -droute_end_iter 20 -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
progress "detailed route done, $violations violations"

# Violations left
# The database goes on to the final stage even with violations, so that the sign-off run can judge the whole
# layout; its routing check fails on every marker left, and the DRC report lists them.
if {$violations > 0} {
  puts "flow: $violations routing violations remain, see $drc_report"
}

# Routed nets and antennas
if {![design_is_routed -verbose]} {
  puts "flow: some nets are not routed"
}
set antenna_report $report_dir/5_2_route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
  error "flow: $antenna_nets nets break the antenna rules, see $antenna_report"
}
progress "routing checked"

write_db $::env(ROUTE_DB)
progress "wrote $::env(ROUTE_DB)"
