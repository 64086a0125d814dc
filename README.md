# Dianthus-MFNR

Dianthus-MFNR is the multi-frame raw binning accumulator of a smartphone camera
ISP. It merges a night-mode burst of up to 16 RAW10 frames into a
half-resolution raw grid: for every 32x32 output tile it takes one 40x40 window
per frame, aligns each frame to frame 0 by block matching on 2x2 luma sums,
weights each same-colour pair by a tile weight and a robustness factor, and
sends 16x16 binned entries (a 25-bit sum and a 14-bit weight total each) to the
ISP's normalizer. It is one flat block, `dianthus`, on ASAP7 at 1.0 GHz at the
SS corner, with nine SRAM macros.

![Routed block, run full-2](runs/full-2-layout-small.png)

The block is **not signed off**, and release 1.0 has not been made. Run full-2
has taken it from the RTL to GDS, and `make signoff` has run the sign-off
command in full on that layout, in both modes, with the project's own checks.
The sign-off command gives SIGNOFF PASS: 29 checks pass, and frozen, antenna,
levels, faults and record have nothing to judge. The project's own
power-ratio check fails: with a copy of each clock gate at every leaf of the
clock tree, the tree meets its insertion budget, but its always-on part costs
too much at idle. That miss and the
placed size stand in signoff/pending with their figures.

## Targets and results

The layout and sign-off figures are from run full-2 (stage inputs of commit
a0ad157, ECO and final stage of commit 4ee3017, views and sign-off at commit
eddcf5a; see runs/full-2.rst). The mutant figures come from the present
bench.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model | 12 of 12 bench runs pass on the RTL; gate-level bench passes on the synthesized and final netlists | full-2 sign-off, `bench`, `gatesim` |
| throughput | at most 160 cycles a window | 160 (workload), 160 (one-frame tiles); 160 at SAD_LANES = 5 and 10 on the RTL | full-2 sign-off, `bench`; `make bench-lanes` in the CI run of commit 7db3150 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors change no port (tb/README.rst) | full-2 sign-off, `mutants` |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | full-2 sign-off, `coverage` |
| equivalence | final netlist equal to the synthesized one | passes (scan_en = 0) | full-2 sign-off, `equiv` |
| setup | no violation, every mode and corner | passes, worst +34.0 ps at SS | full-2 sign-off, `slack` |
| hold | no violation, every mode and corner | passes, worst +9.5 ps at FF | full-2 sign-off, `slack` |
| clock insertion and skew | at most 350 ps and 80 ps, every sink, every corner | clk 288.8 ps and 48.2 ps at SS, 230.1 and 36.1 at TT, 204.3 and 34.4 at FF (13 macro clock pins included); pclk 104.5 and 24.3 ps at SS | full-2, scripts/clock_tree.py on the final database |
| clock-pin slew | at most 60 ps at TT | 49.5 ps at the worst register clock pin | full-2 sign-off, `clocks` |
| ports | a buffer at every port | passes | full-2 sign-off, `electrical` |
| routing and DRC | no marker | none | full-2 sign-off, `routing`, `drc` |
| LVS, grid, IR drop | clean, static drop at most 2% | pass, drop 1.90% | full-2 sign-off, `lvs`, `grid`, `ir` |
| crossings | every crossing with its scheme | 9 of 9 | full-2 sign-off, `crossings` |
| utilization | 54% at the floorplan | 53.8% of a 178.74 um square core; 56.6% in the final layout | full-2, scripts/utilization.py and sign-off `placement` |
| outline | 32,800 to 34,000 um2, width to height 0.97 to 1.03 | 183.06 um square, 33,511 um2 | full-2 sign-off, `goals` |
| placed size | about 50,000 cells | 68,626 cells in the final layout, 1,767 of them hold cells | full-2 sign-off, `placement` |
| planned size | estimated at about 50,000 placed cells, corrected to about 63,000 at synthesis (SAD_LANES = 3) | 63,021 cells at synthesis, 68,626 placed | full-2, synthesis cells by unit and sign-off `placement` |
| hold cells | 5,000 to 7,000 | 1,767 (1,333 at the tree, 338 at global route, 96 in the ECO) | full-2, stage logs |
| scan | 8 clk chains and 1 pclk chain, balanced, by placement | 8 of 1,151 to 1,152 and 1 of 89, restitched by leaf after the tree | full-2, flow/check_floorplan.py on the placed database, scripts/scan_shift.py on the final netlist |
| SLVT share | at most 28% of cells | 13.1% in the final layout | full-2, scripts/slvt_share.py |
| flip-flops behind clock gates | at least 90% | 96.1% (8,934 of 9,300) | full-2, scripts/gating_share.py on the final netlist |
| unknown control outputs after reset | none | none (Icarus) | full-2, scripts/four_state_sim.py |
| scan shift | a pattern through every chain of the final netlist | all 9 chains, 3,488 cycles | full-2, scripts/scan_shift.py |
| idle and half-rate power | at most 15% and 60% of full load | idle 24.4%, half rate 63.4% of standard-cell power (5.70, 14.80 and 23.37 mW at TT); 71.2 mW in all at full load with the macros. Both miss | full-2, scripts/power_ratios.py |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, five have nothing to judge; the project's power-ratio check fails, so the block is not signed off | full-2, `make signoff` |

## RTL freeze

The RTL is frozen as of commit d2fedf8, and no run since has called for a
change. The outline is fixed at 183.06 um square (33,511 um2), sized at 54%
utilization on the synthesized netlist, and the locked limits hold it there.

## Open items

- Power ratios: idle 24.4% and half rate 63.4% of full-load
  standard-cell power, against 15% and 60% (runs/cts-4.rst). Full-1's tree,
  with gates at the centres of their registers and the tree builder's trees
  below them, met both but missed insertion by 133 ps. Full-2 gives every
  leaf its own copy of the gate, so the always-on part of the tree reaches
  about 840 taps, and its branch and delay buffers take about 4.4 mW at idle.
  Three trials at the clock-tree stage (regions of gates with leaf buffers
  below, a balance tolerance, slower delay cells) cut that by about 40% by
  estimate, not yet enough, and none is routed.
- The placed size is 68,626 cells against about 50,000. Every lane count
  is above 50,000 at synthesis, so SAD_LANES is 3, the nearest; the
  specification's plan is now corrected to the measured units.
- The clock pins of some gates see up to 87 ps of slew at TT, on one lower
  branch buffer that drives 14 taps across 80 um. The sign-off slew item
  counts register clock pins, which stay under 55 ps.
- Two mutants survive in the draw and stay as listed misses, since no input
  shows them at a port: the update of the matcher's reference parity register
  (the matcher handles windows in order) and the chunk loaded after the last
  row of a window, which the next window reloads before use. tb/README.rst
  gives the argument for each.
- The kit's SRAM views are typical only and their power is what Liberty and
  the specification state, so every timing, power and IR-drop figure that
  involves a macro is an estimate.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review table, integration notes |
| rtl/ | SystemVerilog, one module per file; top `dianthus` |
| model/ | bit-exact Python reference model and the scene generator |
| tests/ | model tests, the case generator and its cases, tests of the project's own checks |
| tb/ | self-checking testbench, macro models, four-state bench |
| flow/ | synthesis, floorplan, power grid, placement, scan, clock tree, routing, final views and GDS, constraints by mode |
| scripts/ | the project's own checks (four-state simulation, gating share, SLVT share, utilization, clock tree, scan shift, power ratios) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |
| views/ | hand-off abstract and timing models, generated by `make views` (from run full-2) |

## Tools

You need the machine's `signoff` command, which is the project's sign-off, and
the tools it drives: Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module (in `$PYTHON_EXE`) for the GDS stream, and
Python 3 with numpy and pytest, plus the ASAP7 platform of the OpenROAD flow
scripts at `$FLOW_HOME/platforms/asap7`. `make signoff` builds the layout to
GDS and runs the sign-off command in full with the project's own checks; it
takes several hours.

## Test command

```
make ci
```

It runs the model tests and the tests of the project's own checks, holds the
generated cases to their generator, runs `signoff run signoff/dianthus.toml
--only lock,design,bench,mutants,coverage`, the four-state simulation, the
workload at 5 and 10 lanes (`make bench-lanes`), the flow through placement
with its checks, `signoff run --early` on the placed database and the
floorplan check. `.ci/run` installs what it needs and calls it.
