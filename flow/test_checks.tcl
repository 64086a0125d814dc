# Flow checks on bad inputs
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/checks.tcl

read_libraries ss
read_db $::env(FLOORPLAN_DB)
design_settings
set failures 0

# Expect a check to stop with its message
proc expect_error {label script pattern} {
  global failures
  if {![catch {uplevel 1 $script} message]} {
    puts "test: FAIL  $label passed"
    incr failures
  } elseif {![string match $pattern $message]} {
    puts "test: FAIL  $label stopped with another message: $message"
    incr failures
  } else {
    puts "test: PASS  $label stops: $message"
  }
}

# Write a constraint that matches nothing
set bad_sdc $::env(FLOW_DIR)/bad/unmatched.sdc
file mkdir [file dirname $bad_sdc]
set input [open $::env(SDC)]
set output [open $bad_sdc w]
puts $output [read $input]
puts $output "set_load 4 \[get_ports s_win_tlast_missing\]"
close $input
close $output
expect_error "constraint matching nothing" {read_constraints $bad_sdc} "*matches nothing*"

# Leave an input without its delay
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
unset_input_delay -clock clk [get_ports s_win_tlast]
expect_error "input without a delay" {check_constraints} "*unchecked*"

# Disconnect one supply pin
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
rename global_connect flow_global_connect
proc global_connect {} {}
expect_error "unconnected supply pin" {check_supplies 0} "*supply pins are not connected*"

puts "test: $failures failed"
exit [expr {$failures > 0}]
