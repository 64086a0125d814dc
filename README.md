# Dianthus-MFNR

Dianthus-MFNR is the multi-frame raw binning accumulator of a smartphone camera
ISP. It merges a night-mode burst of up to 16 RAW10 frames into a
half-resolution raw grid: for every 32x32 output tile it takes one 40x40 window
per frame, aligns each frame to frame 0 by block matching on 2x2 luma sums,
weights each same-colour pair by a tile weight and a robustness factor, and
sends 16x16 binned entries (a 25-bit sum and a 14-bit weight total each) to the
ISP's normalizer. It is one flat block, `dianthus`, on ASAP7 at 1.0 GHz at the
SS corner, with nine SRAM macros.

![Routed block of release 2.0, run full-9 (release-2.0 drew the same picture byte for byte)](runs/full-9-layout.png)

**Release 2.0** is commit 0680838, signed off from an empty build folder on
2026-12-23 (run release-2.0, runs/release-2.0.rst): `make signoff` gives
SIGNOFF PASS (30 checks pass; frozen, antenna, levels and faults have
nothing to judge) with every own check passing, and the release run gives
SIGNOFF PASS. It brings the block to 50,044 placed cells (68,067 in
release 1.1) without cutting function: the units are rebuilt from the
measurement of run area-1, synthesis maps for area under the clock period,
SAD_LANES is 4, and the outline shrinks to 174.42 um square. At the top
level rst_n holds both stream handshakes quiet from the first clk edge at
which it is low. Its figures equal those of its development build, run
full-9 (runs/full-9.rst), and runs/signoff.csv. The idle power stays open in
signoff/pending (15.41 mW at TT against release 1.1's 15.20 mW).

**Release 1.1** (commit 6d38cbe, run release-1.1) puts each SRAM macro
behind a clock gate of its own. It keeps both stream handshakes active for
the first three clk edges with rst_n low, and its release notes list that
among its known limitations. Releases 1.0.1 and 1.1 stay buildable from
their own commits.

## Releases

| version | commit | sign-off run | what changed | open |
|---|---|---|---|---|
| 1.0 | efb7396 (stage inputs of 4bed0ab) | 2026-12-21, run full-4, on a build folder that held full-4's stages | first release: the tree with its balance delay below the gates, both power ratios met | placed size; two mutant survivors; thin slew and hold margins |
| 1.0.1 | 58234e8 | 2026-12-21, run release-1.0.1, from an empty build folder | bench cases for DR-14 (closes right behind an accepted frame) and DR-16 (clk reset with the fetcher not reset); interface and integration notes on that reset; review rows DR-14 to DR-17; GDS, views and pictures rebuilt by content; final reports of gate clock-pin slew and worst paths; RTL and layout unchanged | as 1.0; DR-15 waits for release 1.1 |
| 1.1 | 6d38cbe | 2026-12-22, run release-1.1, from an empty build folder (development builds full-5 and full-6) | a clock gate for each SRAM macro with wrapper assertions (DR-15), the macro gates as taps of the tree, a test-enable tree, the idle macro-power check, a 5% slew margin in the ECO, new views and power figures | placed size; two mutant survivors; thin register clock-pin slew (54.5 ps at TT) and hold (+9.6 ps at FF) margins; stream handshakes active for three clk edges in reset |
| 2.0 | 0680838 | 2026-12-23, run release-2.0, from an empty build folder (development builds full-7 to full-10) | area recovery to 50,044 placed cells at four SAD lanes, a 174.42 um outline, the stream reset mend, the grid on a 10 um pitch, the ECO's detailed route in a process of its own, new views and power figures | idle power 15.41 mW against 15.20 mW; four mutant survivors; hold +9.3 ps at FF |

doc/release.rst gives each release's content, views and known limitations.

## Targets and results

The figures are from run full-9 (runs/full-9.rst), the development build of
release 2.0 on the flow inputs of commit 63011e8, which release-2.0 equals,
unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model; the locked bench, which checks both stream handshakes at every clk edge with rst_n low | 16 of 16 bench items, 12 of 12 runs pass; gate-level bench on the synthesized and final netlists, 24 of 24 | full-9 sign-off, `bench`, `gatesim` |
| throughput | at most 160 cycles a window | 160 (workload), 160 (one-frame tiles); 160 at SAD_LANES = 5 and 10 on the RTL | full-9 sign-off, `bench`, `goals`; `make bench-lanes` in the CI run of commit 16e3da4 |
| mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%); four survivors listed in tb/README.rst | full-9 sign-off, `mutants` |
| coverage | 90% of lines and branches | 99.8% lines, 98.5% branches | full-9 sign-off, `coverage` |
| equivalence | final netlist equal to the synthesized one and to the RTL | `equiv` passes (scan_en = 0); `rtl` passes, 110 of 30,120 compare points on 20,000 random cycles | full-9 sign-off, `equiv`, `rtl` |
| setup | no violation, every mode and corner | passes, worst +22.1 ps at SS | full-9 sign-off, `slack` |
| hold | no violation, every mode and corner | passes, worst +9.3 ps at FF | full-9 sign-off, `slack` |
| clock insertion and skew | at most 350 ps and 80 ps, every sink, every corner | clk 312.1 ps and 52.6 ps at SS, 209.3 and 38.2 at FF (13 macro clock pins included); pclk 112.8 and 29.8 ps at SS | full-9, scripts/clock_tree.py in `make signoff` |
| clock-pin slew | at most 60 ps at TT | 46.95 ps at the worst register clock pin; 56.0 ps at the worst clock-gate clock pin (u_ref_luma's macro gate) | full-9 sign-off, `clocks`; `build/flow/reports/6_final_func_gate_slew_tt.txt` |
| test-enable slew | at most 250 ps at SS at every clock gate | 85.8 ps at the worst of 392 gates | full-9, `build/flow/reports/6_final_func_enable_ss.txt` |
| ports | a buffer at every port | passes | full-9 sign-off, `electrical` |
| slew and capacitance | within the kit's limits | passes; worst slew 295.9 ps at SS against 320 (u_matcher.c11088/B2) | full-9 sign-off, `electrical` |
| routing and DRC | no marker | none | full-9 sign-off, `routing`, `drc` |
| LVS, grid, IR drop | clean, static drop at most 2% | pass, drop 1.20% on VDD and 0.96% on VSS | full-9 sign-off, `lvs`, `grid`, `ir` |
| crossings | every crossing with its scheme | 10 of 10, with rst_n's stream masks as an entry of scheme other | full-9 sign-off, `crossings` |
| utilization | 54% at the floorplan | 53.8% of a 170.10 um square core | full-9, scripts/utilization.py |
| outline | 29,750 to 30,850 um2, width to height 0.97 to 1.03 | 174.42 um square, 30,422 um2 | full-9 sign-off, `goals` |
| placed size | about 50,000 cells (at most 55,000 for release 2.0) | 50,044 cells without taps in the final layout, 1,972 of them hold cells | full-9, scripts/slvt_share.py and flow/stage_cells.py |
| cells at synthesis | the plan of the specification, section Planned size | 42,092 (63,043 in release 1.1) | full-9 sign-off, `size` |
| hold cells | 5,000 to 7,000 | 1,972 (1,531 at the tree, 332 at global route, 109 in the ECO), beside 341 delay cells of the tree's balance; below the budget, which the placed size counts | full-9, flow/stage_cells.py and the hold cells' names |
| scan | 8 clk chains and 1 pclk chain, balanced, by placement | 8 of 1,166 to 1,167 and 1 of 89, restitched by leaf after the tree | full-9, scripts/scan_shift.py on the final netlist |
| SLVT share | at most 28% of cells | 4.32% in the final layout | full-9, scripts/slvt_share.py |
| flip-flops behind clock gates | at least 90% | 95.9% (9,036 of 9,420) | full-9, scripts/gating_share.py on the final netlist |
| unknown control outputs after reset | none | none (Icarus) | full-9, scripts/four_state_sim.py |
| scan shift | a pattern through every chain of the final netlist | all 9 chains, 3,533 cycles | full-9, scripts/scan_shift.py |
| idle and half-rate standard-cell power | at most 15% and 60% of full load | idle 13.09%, half rate 57.81% (2.75, 12.15 and 21.02 mW at TT) | full-9, scripts/power_ratios.py |
| power with the macros at TT | at most release 1.1's 15.20 mW idle, 38.36 mW half rate and 60.00 mW full load | idle 15.41 mW (over), half rate 37.58, full load 58.26 mW | full-9, sign-off `power` and the idle and half-rate power checks |
| macro power at idle | at most the specification's 11.5 mW, the macros' leakage (1.16 mW) and 0.5 mW | 12.66 mW | full-9, scripts/macro_power.py |
| sign-off | SIGNOFF PASS | `make signoff`: SIGNOFF PASS, 30 checks pass and four have nothing to judge, every own check passes; release run SIGNOFF PASS | release-2.0, `make signoff` and `signoff run --release` |

The power figures by load and macro master, with the activity behind each,
are in doc/integration.rst, section Power.

## RTL freeze

The RTL was frozen as of commit d2fedf8 through release 1.0.1. Commit 99069ca
changes it for release 1.1, because release 1.0.1's idle power report gave
the free-running macro clocks 47.64 mW of the block's 50.41 mW (DR-15): the
three memory wrappers each gain a clock gate and an assertion, and the top
passes scan_en to them. The locked testbench and cases of release 1.0.1 pass
on it unchanged. The outline of release 1.1 is fixed at 183.06 um square
(33,511 um2), sized at 54% utilization on the synthesized netlist, and the
locked limits hold it there.

The RTL of release 2.0 was frozen as of commit 8276383, and one change
follows the freeze: at the top level rst_n holds s_win_tready and
m_tile_tvalid low and masks the TVALID and TREADY inputs of the two stream
accept terms, since the locked bench's clk_reset run failed on 8276383 with
both outputs high at the first clk edge with rst_n low (the AXI4-Stream reset
rule for the ARESETn of both streams). The changes of the frozen RTL
since release 1.1 have two reasons: run area-1 and the placed-size row of
signoff/pending, which give release 1.1 68,067 placed cells against about
50,000, and the findings of the plan's review and of the candidate's runs
(DR-22, the placed and global-route paths of run area-2 and of the
four-lane placement into the register read mux and the normalizer, and the
four-state simulation that could not compile two selects). Each
RTL commit names its reason and gives the cell count by unit before and
after. The locked testbench and cases of release 1.1 pass on the frozen RTL
(16 of 16 bench items, 160 cycles a window) and on its synthesized netlist
(12 runs from three random starts and from all ones), coverage is 99.8% of
lines and 98.5% of branches, and the mutant draw catches 28 of 30 and 18 of
20. The outline of 2.0 is a 170.10 um core (28,934 um2) in a die of 174.42
um square (30,422 um2), from 7,105.9 um2 of cells with scan flip-flops and
8,449.2 um2 of macros at 53.8%.

## Open items

- Release 2.0's idle power is 15.41 mW at TT in runs full-7 and full-9, over
  release 1.1's 15.20 mW that 2.0 is to stay within (standard cells 2.75 mW
  against 2.54 mW; DR-24). The ratios are met (13.09% and 57.81%). The lever
  is in the specification's Power intent and changes the frozen RTL, so it
  is left to a later release. signoff/pending lists it.
- Four mutants survive the draw at four lanes (two survived in release 1.1),
  and the locked bench cannot gain a case for them in this release.
  tb/README.rst gives the argument for each. At four lanes no bench run
  loads the matcher's fetch-ahead row buffer, which only three lanes use.
- DR-22 (two matcher results three cycles apart) is fixed in the RTL, but
  the locked bench has no case that reaches it. A probe bench outside the
  project showed the fault and the fix.
- Of the three closes right behind an accepted frame in the framing run
  (DR-14), only the close by a cleared ENABLE fails when the accumulator
  does not wait for the pass ahead of it. For the close by a dropped last
  frame and by a new frame 0, the drain reads each entry only after the pass
  has written it, so no port shows that fault (tb/README.rst).
- The testbench cannot show that a macro gate closes: only the idle
  macro-power check does. The wrapper assertions run on the RTL alone,
  since synthesis flattens the wrappers.
- The kit's SRAM views are typical only and their power is what Liberty and
  the specification state, so every timing, power and IR-drop figure that
  involves a macro is an estimate.
- Thin margins on release 2.0: hold +9.3 ps at FF (the ECO repairs hold to
  10 ps on its estimate, and 9.4 ps remain on the routed wires), and the
  worst clock-gate clock pin at 56.0 ps of slew at TT against 60 ps.
- In every build of 2.0 the ECO's first detailed route stops at the scan
  enable pin of u_drain.out_beat[53], which the router finds no access point
  for, and the second route succeeds (runs/full-9.rst). Why the router finds
  none on that untouched net was not found.
- The crossing entry for rst_n's stream masks is of scheme other, which the
  sign-off command takes on its written reason and does not verify.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review table, integration notes, release notes |
| rtl/ | SystemVerilog, one module per file; top `dianthus` |
| model/ | bit-exact Python reference model and the scene generator |
| tests/ | model tests, the case generator and its cases, tests of the project's own checks |
| tb/ | self-checking testbench, macro models, four-state bench |
| flow/ | synthesis, floorplan, power grid, placement, scan, clock tree, routing, final views and GDS, constraints by mode |
| scripts/ | the project's own checks (four-state simulation, gating share, SLVT share, utilization, clock tree, scan shift, power ratios, macro power) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |
| views/ | hand-off abstract and timing models, generated by `make views` (from run full-9) |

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
