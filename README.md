# Dianthus-MFNR

Dianthus-MFNR is the multi-frame raw binning accumulator of a smartphone camera
ISP. It merges a night-mode burst of up to 16 RAW10 frames into a
half-resolution raw grid: for every 32x32 output tile it takes one 40x40 window
per frame, aligns each frame to frame 0 by block matching on 2x2 luma sums,
weights each same-colour pair by a tile weight and a robustness factor, and
sends 16x16 binned entries (a 25-bit sum and a 14-bit weight total each) to the
ISP's normalizer. It is one flat block, `dianthus`, on ASAP7 at 1.0 GHz at the
SS corner, with nine SRAM macros.

![Placed layout](runs/place-2-layout.png)

The block is **not signed off**. It has been taken through placement; the clock
tree, routing, GDS and the full sign-off run are still to come.

## Targets and results

The placement figures are from run place-2 (commit c6462a9), before the clock
tree and with ideal clocks. The bench, mutant and coverage figures are from the
CI run of commit fc54c25; the RTL and bench are the same in both commits.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model | 12 of 12 bench runs pass | CI sign-off run, `bench` |
| throughput | at most 160 cycles a window | 160 (workload), 160 (one-frame tiles) | `bench`, figure bench_window_cycles |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | CI sign-off run, `mutants` |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | CI sign-off run, `coverage` |
| setup at placement, SS | within 50 ps of 1.0 ns | WNS -5.3 ps, TNS -24.9 ps | place-2 |
| hold at FF | no violation | -140.6 ps, not yet repaired (no clock tree) | place-2 |
| utilization | 54% at the floorplan | 53.8% of a 178.74 um square core | place-2, floorplan check |
| placed size | about 50,000 cells | 65,180 cells at placement, SAD_LANES = 3 | place-2, runs/sizing.rst |
| SLVT share | at most 28% of cells | 14.3% at synthesis, 11.0% placed | place-2 |
| flip-flops behind clock gates | at least 90% | 96.1% (8,934 of 9,300) | scripts/gating_share.py on place-2's synthesis netlist |
| unknown control outputs after reset | none | none (Icarus) | scripts/four_state_sim.py |
| constraints | every endpoint constrained, exceptions with reasons | early sign-off run passes sdc, constrained, exceptions, taps | place-2, `make early` |
| floorplan and scan targets | plan's positions, pin sides, keep-outs | all pass; scan chains not yet stitched | place-2, `make check-floorplan` |
| clock insertion and skew | at most 350 ps and 80 ps | not measured: no clock tree yet | |
| idle and half-rate power | at most 15% and 60% of full load | not measured: no routed netlist yet | |
| static IR drop | at most 2% a rail | not measured | |
| sign-off | SIGNOFF PASS | not run in full | |

## Open items

- The block is taken only through placement. Scan stitching, the clock tree,
  hold repair, routing, GDS and a full `make signoff` run are still to come,
  and with them the clock, power, IR-drop, DRC and LVS figures.
- The placed size is 65,180 cells against about 50,000. Every lane count is
  above the target at synthesis (62,848 to 67,538), so SAD_LANES is 3, the
  nearest. The weight unit (14,900 cells against 4,000 planned) and the drain
  (4,100 against 1,500) are the largest overruns; see runs/sizing.rst.
- Setup at placement misses by 5.3 ps on the robustness multiplier's first
  stage, to be closed after the clock tree.
- Three mutants survive in the CI draw and need better tests or a proof: the
  update of the matcher's reference parity register (no input shows it, since
  the matcher handles windows in order), a chunk-start condition that only
  adds idle cycles inside the row interval, and a lost reset of the output
  FIFO's write slot.
- The bench does not test the same-cycle races listed in the interface (a drop
  against a W1C write or a DROP_COUNT write), and no bench run covers lane
  counts other than 3; the matcher's unit tests at 3 to 10 lanes ran outside
  the repository.
- The kit's SRAM views are typical only, so every timing figure that involves
  a macro is an estimate, with the macros derated by 10%.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review table, integration notes |
| rtl/ | SystemVerilog, one module per file; top `dianthus` |
| model/ | bit-exact Python reference model and the scene generator |
| tests/ | model tests, the case generator and its cases, tests of the project's own checks |
| tb/ | self-checking testbench, macro models, four-state bench |
| flow/ | synthesis, floorplan, power grid, placement and report scripts, constraints by mode |
| scripts/ | the project's own checks (four-state simulation, gating share, SLVT share, utilization, power ratios) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |

## Tools

You need the machine's `signoff` command, which is the project's sign-off, and
the tools it drives: Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and Python 3 with numpy and pytest, plus the ASAP7 platform of
the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

It runs the model tests and the tests of the project's own checks, holds the
generated cases to their generator, runs `signoff run signoff/dianthus.toml
--only lock,design,bench,mutants,coverage`, the four-state simulation, the
flow through placement with its checks, `signoff run --early` on the placed
database and the floorplan check. `.ci/run` installs what it needs and calls it.
