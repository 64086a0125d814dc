# Dianthus final database
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/checks.tcl

# Both corners after the tree
read_libraries {ss ff}
read_db $::env(ECO_DB)
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
progress "design loaded"

# Filler cells
# Only fillers go in after routing. The kit's decap cells are wider and can land against routed M1 and M2 wires
# closer than the spacing rules allow. The placer fills each gap with the threshold voltage of its neighbours, so
# every flavour in use needs its fillers.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
progress "fillers placed"

# Supplies of the new cells
check_supplies 1
progress "supplies checked"

# Net names apart from instance names
# Verilog keeps nets and instances in one name space, and the clock-tree stage names each tap buffer's output
# net after the buffer, so such nets take a suffix before the netlist is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
progress "$renamed nets renamed apart from their instances"

# Upper supply layers
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the grid. These are the
# extraction rules' values at minimum width, and the database carries them to later readers.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# Database, layout and netlist
# Extraction drops the router's patches, so the database and the DEF are written before it.
write_db $::env(FINAL_DB)
set final_stem [file rootname $::env(FINAL_DB)]
write_def $final_stem.def
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && [$master getName] ni $physical_only} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $final_stem.v
progress "wrote $::env(FINAL_DB), $final_stem.def and $final_stem.v without [join $physical_only {, }]"

# Extracted parasitics
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_stem.spef
read_spef -corner ss $final_stem.spef
read_spef -corner ff $final_stem.spef
progress "parasitics extracted"

# Timing summary
set prefix $report_dir/6_final
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $prefix\_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $prefix\_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.txt
set setup_scene [sta::find_scene ss]
set hold_scene [sta::find_scene ff]
set summary [format "flow: 6_final setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
  [expr {[sta::worst_slack_scene $setup_scene max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $setup_scene max] * 1e12}] \
  [expr {[sta::worst_slack_scene $hold_scene min] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $hold_scene min] * 1e12}]]
append summary [format "\nflow: 6_final %d slew and %d capacitance violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
puts $summary
set handle [open $prefix\_summary.txt w]
puts $handle $summary
close $handle
