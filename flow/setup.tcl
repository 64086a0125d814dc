# Dianthus flow setup
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set script_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

# Progress with the time since the stage started
set stage_start [clock seconds]
proc progress {message} {
  puts [format "flow: %-40s %5d s" $message [expr {[clock seconds] - $::stage_start}]]
}

# Macro masters
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Timing views
# Setup is judged at SS and hold at FF. The macros have only typical views, so the same view serves both.
proc read_libraries {corners} {
  global platform macro_masters
  suppress_message STA 1212
  define_corners {*}$corners
  set lib_dir $platform/lib/NLDM
  foreach corner $corners {
    set process [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# Read constraints strictly
# A get command that finds nothing only warns in OpenSTA, so each is wrapped while the SDC is read to stop the
# flow instead.
proc read_constraints {sdc} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [flow_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  puts "flow: reading $sdc"
  set failed [catch {read_sdc $sdc} message]
  foreach command $commands {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$failed} {
    error "flow: $sdc: $message"
  }
}

# Routing layers
# Signals route on M2 to M7 and clocks on M4 to M7. M1 serves the cells' pins, and M8 and M9 carry the supplies.
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Design settings
# Each timing stage applies these once its design is loaded.
proc design_settings {} {
  global platform

  # Cells kept out of repair
  # Small xp and x1p cells crowd the pins. DFFHQx4 has no scan twin, and scan flip-flops, clock gates and latches
  # are placed by the flow alone.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}

  # Wire parasitics and routing layers
  source $platform/setRC.tcl
  routing_layers
}

# Hold repair with the kit's delay cells
# The platform bars every xp cell, the hold buffers HB1xp67 to HB4xp67 among them. They give several times the
# delay of a BUFx2 for their area, so they are freed for this repair alone.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}
