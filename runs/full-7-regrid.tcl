# Grid trial on a routed database
# Run full-7's trials of other grids: the supply straps and pins of a routed final database are removed and a grid
# script builds them again, for the sign-off command's IR check to solve. It runs outside the build and CI, on
# run full-7's final database (flow inputs of commit 7392e9e), with a copy of flow/pdn.tcl as GRID_SCRIPT: that of
# commit 7392e9e with the M7 width changed to 1.6 um, or that of commit bb36859 (10 um pitch, with or without the
# 1.6 um M7). The layouts of commit bb36859 on have their grid built by the flow and need no trial.
#   openroad -no_init -exit runs/full-7-regrid.tcl  with FINAL_DB, GRID_SCRIPT and OUT_DB set
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Remove the supply straps and pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Build the trial grid
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
source $::env(GRID_SCRIPT)

# Count the new supply pins on M9
foreach name {VDD VSS} {
  set count 0
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr count
        }
      }
    }
  }
  puts "regrid: $name has $count M9 pin shapes"
}
write_db $::env(OUT_DB)
