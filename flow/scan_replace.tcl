# Scan flip-flop swap
set block [ord::get_db_block]
set db [ord::get_db]

# Clock root of a register
# Follow the clock pin back through clock gates and buffers to the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Flip-flops in name order
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}

# Swap each flip-flop for its scan twin
set swapped 0
set chains [dict create]
foreach entry [lsort -index 0 $flops] {
  lassign $entry name inst
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> strength flavour
  set twin [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan: $name has no clock port"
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
  dict lappend chains $root $flop
  incr swapped
}

# Link scan inputs
# Until the chains are stitched by placement, each flip-flop shifts from the one before it in name order within
# its clock domain, and the first one of a domain from a tie cell.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
dict for {root flops} $chains {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$root]
  set tie_net [odb::dbNet_create $block scan_tie_$root]
  [$tie findITerm L] connect $tie_net
  set previous $tie_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set name [$flop getName]
      set previous [odb::dbNet_create $block scan_link_[regsub -all {[^A-Za-z0-9_]} $name _]]
      [$flop findITerm QN] connect $previous
    }
  }
  puts "scan: [llength $flops] flip-flops on $root"
}

# Refuse flip-flops without a twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan: [$inst getName] ($name) is left without a scan twin"
  }
}
puts "scan: $swapped flip-flops swapped"
