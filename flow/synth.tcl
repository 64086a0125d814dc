# Dianthus synthesis
yosys -import

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports

# Standard cells at SS, in the three flavours
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib]

# Kit cells and macros as black boxes
foreach lib [concat $cell_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $flop_lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
# Every memory is a macro behind a wrapper, so arrays in the RTL are registers.
read_slang --top dianthus -G SAD_LANES=$::env(SAD_LANES) --keep-hierarchy --ignore-assertions --no-implicit-memories \
  {*}$::env(RTL_FILES)
hierarchy -check -top dianthus

# Keep one module per unit
# The units stay apart through mapping so that every cell name starts with its unit's instance name.
setattr -mod -set keep_hierarchy 1 dianthus/c:* %M

# Generic synthesis
synth -top dianthus -flatten -booth -run :fine
synth -top dianthus -noabc -run fine:check

# Name flip-flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flip-flops to cells that have a scan twin
# DFFHQx4 has no scan twin, so only DFFHQN cells are left, and the scan swap later turns each into its SDFH twin.
set flop_dont_use {}
foreach cell {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt -purge

# Map logic for area under the clock period
# ABC maps with &nf, which meets the period in its own delay model and recovers area on every path with slack,
# and then sizes gates on the critical paths. It inserts no buffers, since placement repair buffers the nets
# that the wires make slow. Small xp and x1p cells are left out.
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

# Raise the SLVT areas
# ABC sees the three flavours at one area and would take SLVT almost anywhere. It maps from copies of the SLVT
# views whose areas are raised by half, so that it takes SLVT only where a path needs the speed.
set slvt_area_scale 1.5
set abc_libs {}
foreach lib $cell_libs {
  if {[string match *_SLVT_* $lib]} {
    set input [open $lib rb]
    zlib push gunzip $input
    set lines {}
    foreach line [split [read $input] \n] {
      if {[regexp {^(\s*area : )([0-9.]+)(;.*)$} $line -> head area tail]} {
        set line $head[expr {$area * $slvt_area_scale}]$tail
      }
      lappend lines $line
    }
    close $input
    set lib $out_dir/[file rootname [file tail $lib]]
    set output [open $lib w]
    puts -nonewline $output [join $lines \n]
    close $output
  }
  lappend abc_libs -liberty $lib
}
set abc_script "+&get -n;&st;&dch;&nf {D};&put;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

# Name the mapped cells
# Cells keep a public name inside their unit, so that after flattening every name starts with the unit's instance.
yosys rename -enumerate -pattern c% c:*

# Join the units into one level
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge

# Check and write
tee -o $report_dir/synth_check.txt check -mapped
set stat_libs [list -liberty $flop_lib]
foreach lib $cell_libs {
  lappend stat_libs -liberty $lib
}
foreach lib $macro_libs {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
