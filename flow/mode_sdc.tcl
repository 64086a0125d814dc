# Dianthus mode constraints for the integrator
source [file join [file dirname [info script]] setup.tcl]

# Every corner with its parasitics
# Each budget counts from the register nearest the mean clock arrival at every corner loaded, so all three are.
set corners {ss tt ff}
set views_dir $::env(VIEWS_DIR)
read_libraries $corners
read_db $::env(FINAL_DB)
foreach corner $corners {
  read_spef -corner $corner $views_dir/dianthus_$corner.spef
}
progress "design and parasitics loaded"

# Constraints of the mode
set mode $::env(VIEW_MODE)
set source_sdc $::env(VIEW_SOURCE_SDC)
set ::clock_tree_built 1
read_constraints $source_sdc
set_propagated_clock [all_clocks]
progress "constraints read"

# Reference registers
# The project SDC finds each budget's reference register with a helper of the sign-off installation, which the
# integrator does not have. The helper also propagates the clocks once the tree is built. The copy does both in
# plain SDC, naming the registers found on this layout, and keeps every comment.
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set comma [string first , $key]
  set clock [string range $key 0 [expr {$comma - 1}]]
  set pin [string range $key [expr {$comma + 1}] end]
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "flow: the reference pin $pin of $clock is not found by its name"
  }
  dict set references $clock $pin
  puts "flow: $mode budgets on $clock count from $pin"
}

# Copy with the registers named
set handle [open $source_sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set copy {}
foreach line $lines {
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    lappend copy "# The clocks are propagated, and each budget counts from the register nearest the mean arrival."
    lappend copy "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {\[at_mean_arrival (\S+)\]} $line -> clock]} {
    if {![dict exists $references $clock]} {
      error "flow: no reference register was chosen for $clock"
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set line [string map [list "\[at_mean_arrival $clock\]" $words] $line]
  }
  if {[regexp {clock_arrival|/opt/signoff} $line]} {
    error "flow: $source_sdc: the copy would still need the sign-off helper: $line"
  }
  lappend copy $line
}
set output $views_dir/dianthus_$mode.sdc
set handle [open $output w]
puts $handle [join $copy \n]
close $handle
progress "wrote $output"
