# Scan flip-flop swap
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Flip-flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap each flip-flop for its scan twin
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> strength flavour
  set name [$inst getName]
  set twin [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }

  # Rebuild the instance on the twin, since the masters' pins differ
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  # Hold the scan input on the flop's own output until the stitch
  # The chains are stitched by location after global placement. Until then each scan input takes its own flop's
  # output, which keeps every endpoint driven and constrained without pulling flops together in name order.
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_link_[regsub -all {[^A-Za-z0-9_]} $name _]]
  }
  [$flop findITerm SI] connect [$output getNet]
  incr swapped
}

# Refuse flip-flops without a twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan: [$inst getName] ($name) is left without a scan twin"
  }
}
puts "scan: $swapped flip-flops swapped"
