# Clock insertion delay and skew

import argparse
import os
import sys
from pathlib import Path

try:
    from openroad import Design, Tech
except ImportError:
    print("clock_tree: FAIL, no openroad module: run this script with openroad -no_init -python -exit")
    sys.exit(1)

ROOT = Path(__file__).resolve().parents[1]

# Clock network walk
# Each line that the procedure returns is one of:
#   sink CLOCK CORNER LATENCY_PS register|macro PIN
#   stage CLOCK KIND INSTANCE MASTER FANOUT LATENCY_SS_PS
#   dummy CLOCK INSTANCE MASTER
#   note CLOCK TEXT
#   problem CLOCK TEXT
# A stage is a cell that passes the clock on (buffer, inverter, clock gate). A dummy is a buffer that the tree
# builder left without load. The latency of a sink is the late arrival of its active edge at its clock pin. The
# kit's register file view has no timing arc on its write clock, so a macro clock pin without arcs is taken on
# its rising edge.
MEASURE = r"""
proc clock_tree_walk {corners} {
  set block [ord::get_db_block]
  set lines {}
  sta::find_timing 1
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![get_property $clock is_propagated]} {
      lappend lines "problem $name the clock is not propagated"
      continue
    }
    set nets {}
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend lines "problem $name source [get_full_name $source] is no connected port"
        continue
      }
      lappend nets [$bterm getNet]
    }
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] == 0} {
          lappend lines "problem $name no timing pin $pin_name"
          continue
        }
        set outputs [clock_tree_outputs $inst]
        if {[llength $outputs] > 0} {
          lappend lines "stage $name [clock_tree_kind $inst] [$inst getName] [[$inst getMaster] getName]\
 [clock_tree_fanout $outputs] [clock_tree_latency $pin rise [lindex $corners 0]]"
          foreach output $outputs {
            lappend nets [$output getNet]
          }
        } elseif {[get_property $pin is_register_clock] || [clock_tree_macro_clock $inst $iterm]} {
          set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
          set edge [clock_tree_active_edge $pin]
          if {$edge eq "" && $kind eq "macro"} {
            lappend lines "note $name $pin_name has no timing arcs, its rising edge taken"
            set edge rise
          }
          if {$edge eq ""} {
            lappend lines "problem $name no active edge at $pin_name"
            continue
          }
          foreach corner $corners {
            lappend lines "sink $name $corner [clock_tree_latency $pin $edge $corner] $kind $pin_name"
          }
        } elseif {[clock_tree_unloaded $inst]} {
          lappend lines "dummy $name [$inst getName] [[$inst getMaster] getName]"
        } else {
          lappend lines "problem $name the clock reaches $pin_name, which is no clock pin"
        }
      }
    }
  }
  return [join $lines \n]
}

# Outputs that carry the clock on
proc clock_tree_outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] > 0 && [clock_tree_carries_clock $pin]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_tree_carries_clock {pin} {
  set carries 0
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      if {[string match "*(clock *" [[$paths next] tag]]} {
        set carries 1
      }
    }
    $paths finish
  }
  return $carries
}

# Macro pin that its Liberty view marks as a clock
proc clock_tree_macro_clock {inst iterm} {
  if {![[$inst getMaster] isBlock]} {
    return 0
  }
  foreach port [get_lib_pins -quiet "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"] {
    if {[get_property $port is_clock]} {
      return 1
    }
  }
  return 0
}

proc clock_tree_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc clock_tree_fanout {outputs} {
  set count 0
  foreach output $outputs {
    incr count [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
  }
  return $count
}

proc clock_tree_kind {inst} {
  set cell [lindex [get_lib_cells -quiet "*/[[$inst getMaster] getName]"] 0]
  if {$cell ne "" && [get_property $cell is_buffer]} {
    return buffer
  }
  if {$cell ne "" && [get_property $cell is_inverter]} {
    return inverter
  }
  return gate
}

# Edge that clocks the register or macro
proc clock_tree_active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Late arrival of one transition at a pin at one corner, in ps
# The path tag names the corner, the pin's transition, the clock, its edge and whether it is propagated.
proc clock_tree_latency {pin edge corner} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  set latency ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) (\S)max (\S+) (\S) \(clock (prop|ideal)\)} [$path tag] -> tag_corner tag_mark clock clock_mark \
        kind]} continue
    if {$tag_corner ne $corner || $tag_mark ne $mark} continue
    if {$kind eq "ideal"} {
      set latency ideal
      break
    }
    set source_edge [expr {$clock_mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    if {$latency eq "" || $time > $latency} {
      set latency $time
    }
  }
  $paths finish
  if {$latency eq ""} {
    return none
  }
  if {$latency eq "ideal"} {
    return ideal
  }
  return [format %.2f $latency]
}
"""


def evaluate(design, command):
    # Run Tcl and turn its errors into exceptions, which evalTclString alone drops
    wrapped = "format {%d|%s} [catch {" + command + "} clock_tree_message] $clock_tree_message"
    result = design.evalTclString(wrapped)
    status, _, message = result.partition("|")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {message.strip() or result}")
    return message


def has_guides(design):
    for net in design.getBlock().getNets():
        if len(net.getGuides()) > 0:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of every clock at every corner; run it "
                                     "with openroad -no_init -python -exit scripts/clock_tree.py DB [SPEF...]")
    parser.add_argument("database", help="OpenROAD database (.odb) with a clock tree")
    parser.add_argument("spef", nargs="*", help="extracted parasitics, one file for each corner in the order of "
                        "--corners")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], help="corners (default: ss ff)")
    parser.add_argument("--sdc", default=str(ROOT / "flow" / "constraints" / "func.sdc"), help="constraints that "
                        "define the clocks (default: the functional mode's)")
    parser.add_argument("--max-insertion", type=float, default=350.0, help="insertion delay limit in ps")
    parser.add_argument("--max-skew", type=float, default=80.0, help="skew limit in ps")
    parser.add_argument("--quiet-sinks", action="store_true", help="leave out the list of sinks")
    arguments = parser.parse_args()

    # Check the inputs
    for path in [arguments.database, arguments.sdc] + arguments.spef:
        if not os.path.isfile(path):
            print(f"clock_tree: FAIL, {path} does not exist")
            return 1
    if arguments.spef and len(arguments.spef) != len(arguments.corners):
        print(f"clock_tree: FAIL, {len(arguments.spef)} SPEF files for {len(arguments.corners)} corners "
              f"({' '.join(arguments.corners)})")
        return 1
    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    os.environ.setdefault("FLOW_DIR", str(ROOT / "build" / "flow"))
    os.environ.setdefault("THREADS", "1")

    # Read views, design and constraints
    tech = Tech()
    design = Design(tech)
    corners = " ".join(arguments.corners)
    try:
        print(f"clock_tree: reading the kit from {os.environ['PLATFORM_DIR']}")
        evaluate(design, f"source {{{ROOT / 'flow' / 'setup.tcl'}}}")
        evaluate(design, f"read_libraries {{{corners}}}")
        print(f"clock_tree: reading {arguments.database}")
        evaluate(design, f"read_db {{{arguments.database}}}")
        evaluate(design, "design_settings")
        print(f"clock_tree: reading {arguments.sdc} with the tree built")
        evaluate(design, "set ::clock_tree_built 1")
        evaluate(design, f"read_constraints {{{arguments.sdc}}}")
        evaluate(design, "set_propagated_clock [all_clocks]")
    except RuntimeError as error:
        print(f"clock_tree: FAIL, {error}")
        return 1

    # Parasitics
    try:
        if arguments.spef:
            for corner, spef in zip(arguments.corners, arguments.spef):
                print(f"clock_tree: parasitics of corner {corner} from {spef}")
                evaluate(design, f"read_spef -corner {corner} {{{spef}}}")
        elif has_guides(design):
            print("clock_tree: no SPEF, parasitics estimated from the global routing guides, clock wires as M5")
            evaluate(design, "set_wire_rc -clock -layer M5")
            evaluate(design, "estimate_parasitics -global_routing")
        else:
            print("clock_tree: no SPEF, parasitics estimated from placement, clock wires as M5")
            evaluate(design, "set_wire_rc -clock -layer M5")
            evaluate(design, "estimate_parasitics -placement")
        evaluate(design, MEASURE)
        report = evaluate(design, f"clock_tree_walk {{{corners}}}")
    except RuntimeError as error:
        print(f"clock_tree: FAIL, {error}")
        return 1

    # Sort the lines
    sinks = {}
    stages = {}
    dummies = {}
    problems = []
    for line in report.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "sink":
            _, clock, corner, latency, kind, pin = fields
            try:
                value = float(latency)
            except ValueError:
                problems.append(f"{clock} {corner} {pin} has no propagated latency ({latency})")
                continue
            sinks.setdefault(clock, {}).setdefault(corner, []).append((value, kind, pin))
        elif len(fields) == 7 and fields[0] == "stage":
            stages.setdefault(fields[1], []).append(fields[2:])
        elif len(fields) == 4 and fields[0] == "dummy":
            dummies.setdefault(fields[1], []).append(fields[2])
        elif len(fields) > 2 and fields[0] == "note":
            print(f"clock_tree: {fields[1]} {' '.join(fields[2:])}")
        elif len(fields) > 2 and fields[0] == "problem":
            problems.append(f"{fields[1]} {' '.join(fields[2:])}")
        elif line.strip():
            problems.append(f"cannot parse '{line.strip()}'")

    # Stages and sinks
    clocks = sorted(set(sinks) | set(stages) | {problem.split()[0] for problem in problems})
    for clock in clocks:
        clock_stages = stages.get(clock, [])
        for kind in ("gate", "buffer", "inverter"):
            count = sum(1 for stage in clock_stages if stage[0] == kind)
            print(f"clock_tree: {clock} {count} {kind} stages")
        print(f"clock_tree: {clock} {len(dummies.get(clock, []))} dummy loads")
        for kind, instance, master, fanout, latency in sorted(clock_stages, key=lambda stage: stage[1]):
            if kind == "gate":
                print(f"clock_tree: {clock} gate {instance} {master} fanout {fanout} input latency {latency} ps "
                      f"at {arguments.corners[0]}")
        for corner in arguments.corners:
            if arguments.quiet_sinks:
                break
            for latency, kind, pin in sorted(sinks.get(clock, {}).get(corner, [])):
                print(f"clock_tree: {clock} {corner} {latency:8.2f} ps {kind:8s} {pin}")

    # Judge
    failed = False
    for problem in problems:
        print(f"clock_tree: FAIL, {problem}")
        failed = True
    if not sinks:
        print("clock_tree: FAIL, no clock sinks found")
        return 1
    print(f"clock_tree: limits {arguments.max_insertion:g} ps insertion delay, {arguments.max_skew:g} ps skew")
    for clock in clocks:
        for corner in arguments.corners:
            found = sinks.get(clock, {}).get(corner, [])
            if not found:
                print(f"clock_tree: FAIL, {clock} has no sinks at {corner}")
                failed = True
                continue
            latest = max(found)
            earliest = min(found)
            macros = sum(1 for sink in found if sink[1] == "macro")
            insertion = latest[0]
            skew = latest[0] - earliest[0]
            verdict = "PASS" if insertion <= arguments.max_insertion and skew <= arguments.max_skew else "FAIL"
            failed = failed or verdict == "FAIL"
            print(f"clock_tree: {verdict} {clock} {corner} sinks {len(found)} (macro pins {macros}) insertion "
                  f"{insertion:.1f} ps skew {skew:.1f} ps (earliest {earliest[0]:.1f} ps {earliest[2]}, latest "
                  f"{latest[2]})")
    if failed:
        print("clock_tree: FAIL")
        return 1
    print("clock_tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
