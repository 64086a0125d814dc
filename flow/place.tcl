# Dianthus placement
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/checks.tcl

# Setup corner only
# The repairs work at SS alone; hold at FF is reported from the saved database.
read_libraries ss
read_db $::env(FLOORPLAN_DB)
design_settings
read_constraints $::env(SDC)

# Constraint check with the test ports free
# Freed from their case analysis and given the clk budget, scan_en and test_mode expose the shift paths and the
# reset bypass too, so that nothing in either mode is left unconstrained. Placement itself runs in the
# functional mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
check_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
progress "constraints checked"

# Tie cells
# One tie cell for each load, so that no tie net spans the block.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Global placement
# With full effort the placement is timing driven, reweighting the critical nets once the cells have spread.
set full_effort [expr {$::env(FLOW_EFFORT) eq "full"}]
if {$full_effort} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density 0.60 -pad_left 1 -pad_right 1
} else {
  global_placement -density 0.60 -pad_left 1 -pad_right 1
}
progress "global placement done"

# Scan chains by location
source $script_dir/scan_stitch.tcl
progress "scan chains stitched"

# Port buffers
# Every input and output meets a buffer at its pin. The test ports are freed from their case analysis first,
# since buffer_ports leaves such inputs alone. The clock ports get theirs from the clock-tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set_case_analysis 0 [get_ports {scan_en test_mode}]
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in {clk pclk} || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic [lmap iterm [$net getITerms] {
    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
  if {[llength $logic] > 0} {
    lappend unbuffered $name
  }
}
if {[llength $unbuffered] > 0} {
  error "flow: ports without a buffer of their own: [join $unbuffered {, }]"
}
progress "port buffers inserted"

# Electrical repair with the test ports free
# The resizer leaves a net under case analysis alone, which would leave scan_en one unbuffered net across the
# block.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
progress "electrical repair done"

# Setup repair in the functional mode
if {$full_effort} {
  repair_timing -setup -skip_last_gasp
  progress "setup repair done"
}

# Detailed placement
detailed_placement
check_placement -verbose
progress "detailed placement done"
check_supplies 0
progress "supplies checked"

write_db $::env(PLACE_DB)
