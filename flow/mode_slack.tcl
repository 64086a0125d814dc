# Slack of one mode at one corner before detailed routing
source [file join [file dirname [info script]] setup.tcl]

# Load one database at one corner
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set database $::env(REPORT_DB)
if {![file readable $database]} {
  error "slack: cannot read $database"
}
read_libraries [list $corner]
read_db $database

# Time the clocks as built, or ideal on a placement without a tree
set ideal [expr {[info exists ::env(REPORT_IDEAL)] && $::env(REPORT_IDEAL) ne ""}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_constraints [file join $script_dir constraints $mode.sdc]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# Estimate the wires from the placement
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the worst setup or hold path
set check [expr {$corner eq "ff" ? "min" : "max"}]
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
puts [format "slack: %s %s at %s, WNS %.1f ps TNS %.1f ps on the placement estimate%s" $mode \
  [expr {$check eq "max" ? "setup" : "hold"}] [string toupper $corner] $worst $total \
  [expr {$ideal ? ", ideal clocks" : ""}]]
report_checks -path_delay $check -group_path_count 3 -digits 1 -format end
