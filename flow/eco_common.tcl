# Dianthus hold ECO: procedures and timing set-up of both parts
# flow/eco.tcl repairs, places and routes the changes globally; flow/eco_route.tcl routes them in detail in a
# process of its own, then extracts the wires and writes the ECO database.

set corners {ss tt ff}

# Extract and annotate every corner
# Extraction rewrites every routed wire and drops the router's patches, and the detailed router then stops on
# broken nets (DRT-0206). Each wire is copied aside first and put back afterwards, without its RC network. The
# kit has one set of extraction rules, read for each corner.
proc annotate {spef} {
  global platform corners
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      dict set copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  dict for {net copy} $copies {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Setup and hold at each corner
proc slack_summary {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set failing [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco: %-9s %s setup WNS %6.1f ps, hold WNS %6.1f ps TNS %7.1f ps, %d hold endpoints failing" \
      $label [string toupper $corner] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] $failing]
  }
}

# Parasitics before the constraints
# The SDC picks the register nearest the mean clock arrival as the port budgets' reference when it is read, so
# the wires must be annotated by then, as sign-off does. Read after the SDC, the choice moved port hold by
# 13 ps at FF. The SPEF is read again once the SDC has asked for arrivals. The SDC carries the 5% derates on
# cells and nets.
#
# The shift mode's hold paths are repaired with the functional ones. The test ports get no input delay, and hold
# repair is kept off their fan-out in case one is given later.
proc timing_setup {spef} {
  global corners
  define_process_corner -ext_model_index 0 X
  annotate $spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_false_path -hold -from $test_ports
}
