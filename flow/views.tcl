# Dianthus timing view of one corner
source [file join [file dirname [info script]] setup.tcl]

# One corner a session
# With several corners loaded, a timing model takes the slow corner's clock-to-output at the fast corner too,
# which hides hold misses at the top. make runs this script once for each corner.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
read_libraries [list $corner]
read_db $::env(FINAL_DB)
progress "design loaded at [string toupper $corner]"

# Extracted parasitics
# The kit has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/dianthus_$corner.spef
read_spef $views_dir/dianthus_$corner.spef
progress "parasitics extracted"

# Functional constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from that input, and the clock's into every
# arc of the block. The derived SDC leaves them out, so that the top counts its own drivers once.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
progress "constraints read"

# Timing model
write_timing_model -library_name dianthus_$corner -cell_name dianthus $views_dir/dianthus_$corner.lib
progress "wrote $views_dir/dianthus_$corner.lib"
