# Dianthus floorplan
source [file join [file dirname [info script]] setup.tcl]

# Netlist
read_verilog $::env(NETLIST)
link_design dianthus
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

progress "netlist read"

# Scan flip-flops
source $script_dir/scan_replace.tcl

progress "scan flip-flops swapped"

# Core size
# The core is sized so that the cells, scan flip-flops included, and the macros fill 54% of it. The side is a
# whole number of 0.54 um steps, which holds both the site width and the row height.
set utilization 0.54
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set side [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization) / 0.54) * 0.54}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core side %.2f um" $cell_area $macro_area $side]

# Core side override
# CORE_SIDE sets the side directly, rounded up to the same step, so that the arrangement can be tried on a
# core of another netlist's size. The utilization then no longer meets the target.
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) ne ""} {
  set side [expr {ceil($::env(CORE_SIDE) / 0.54 - 1e-9) * 0.54}]
  puts [format "floorplan: core side %.2f um from CORE_SIDE, utilization %.1f%%" $side \
    [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]
}

# Die and core
# A 2.16 um margin, a whole number of sites, rows and M4 tracks, keeps the pins clear of macros flush with the core.
set margin 2.16
set die_side [expr {$side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform/openRoad/make_tracks.tcl
routing_layers

# Macros, keep-outs and pins
source $script_dir/macros.tcl
source $script_dir/pins.tcl

progress "macros and pins placed"

# Taps
# Endcaps close every row piece, so the short rows beside the macros carry taps too.
# Row pieces narrower than 4 um, which only the gaps behind the reference raw tile and the reference luma
# leave, are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 4

progress "taps inserted"

# Power grid
source $script_dir/pdn.tcl

progress "power grid built"

# Supply check
# The grid check runs here, where the grid is built. Once the cells are legal in rows they sit on its rails, so
# the placement stage checks only their pins.
source $script_dir/checks.tcl
check_supplies 1

progress "supplies checked"
write_db $::env(FLOORPLAN_DB)
