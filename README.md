# Dianthus-MFNR

Dianthus-MFNR is the multi-frame raw binning accumulator of a smartphone camera
ISP. It merges a night-mode burst of up to 16 RAW10 frames into a
half-resolution raw grid: for every 32x32 output tile it takes one 40x40 window
per frame, aligns each frame to frame 0 by block matching on 2x2 luma sums,
weights each same-colour pair by a tile weight and a robustness factor, and
sends 16x16 binned entries (a 25-bit sum and a 14-bit weight total each) to the
ISP's normalizer. It is one flat block, `dianthus`, on ASAP7 at 1.0 GHz at the
SS corner, with nine SRAM macros.

![Routed block, run full-6 (release-1.1 drew the same picture byte for byte)](runs/full-6-layout-small.png)

**Release 1.1** is commit 6d38cbe, signed off from an empty build folder
on 2026-12-22 (run release-1.1, runs/release-1.1.rst): `make signoff` gives
SIGNOFF PASS (30 checks pass; frozen, antenna, levels and faults have
nothing to judge) with every own check passing, and the release run gives
SIGNOFF PASS. It puts each of the nine SRAM macros behind a clock gate of
its own, so the idle power falls from 50.41 mW to 15.20 mW at TT. Its
figures equal those of its development build, run full-6 (runs/full-6.rst),
and runs/signoff.csv. Release 1.0.1 (commit 58234e8) stays buildable from
its own commit. The placed size stays open in signoff/pending (68,067 cells
against the architecture's estimate of about 50,000). Release 1.1 keeps both
stream handshakes active for the first three clk edges with rst_n low; its
release notes list that among its known limitations.

**Release 2.0** is in progress on main and is not signed off. It recovers
area without cutting function: the units are rebuilt from the measurement of
run area-1, the synthesis recipe maps for area under the clock period,
SAD_LANES is 4, and the outline shrinks to a 170.10 um core, now in the
locked limits. Its RTL is frozen (section RTL freeze) with one later change,
the stream handshakes' reset. Run full-7 (runs/full-7.rst) routed it and ran
`make signoff`: every check but the static drop passes (VDD 2.42% at a
register file) and every own check passes. The grid moved to a 10 um pitch
for that (1.20% in a trial on full-7's database), and run full-8
(runs/full-8.rst), the layout of main, stops at the ECO's route with 121
markers. So nothing of 2.0 is signed off: `make signoff` on main stops at
the ECO stage, views/ and runs/signoff.csv still hold release 1.1's, and
signoff/pending lists each item. The figures of section Targets and results
are release 1.1's, and section Release 2.0 gives what 2.0 has reached.

## Releases

| version | commit | sign-off run | what changed | open |
|---|---|---|---|---|
| 1.0 | efb7396 (stage inputs of 4bed0ab) | 2026-12-21, run full-4, on a build folder that held full-4's stages | first release: the tree with its balance delay below the gates, both power ratios met | placed size; two mutant survivors; thin slew and hold margins |
| 1.0.1 | 58234e8 | 2026-12-21, run release-1.0.1, from an empty build folder | bench cases for DR-14 (closes right behind an accepted frame) and DR-16 (clk reset with the fetcher not reset); interface and integration notes on that reset; review rows DR-14 to DR-17; GDS, views and pictures rebuilt by content; final reports of gate clock-pin slew and worst paths; RTL and layout unchanged | as 1.0; DR-15 waits for release 1.1 |
| 1.1 | 6d38cbe | 2026-12-22, run release-1.1, from an empty build folder (development builds full-5 and full-6) | a clock gate for each SRAM macro with wrapper assertions (DR-15), the macro gates as taps of the tree, a test-enable tree, the idle macro-power check, a 5% slew margin in the ECO, new views and power figures | placed size; two mutant survivors; thin register clock-pin slew (54.5 ps at TT) and hold (+9.6 ps at FF) margins |

doc/release.rst gives each release's content, views and known limitations.

## Targets and results

The figures are from run release-1.1 (runs/release-1.1.rst), the release
build of 1.1 on commit 6d38cbe, and equal those of its development build
full-6 (runs/full-6.rst). Release 1.0.1's figures stand beside the power
targets of this release.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model | 12 of 12 bench runs pass on the RTL with the wrapper assertions; gate-level bench passes on the synthesized and final netlists | release-1.1 sign-off, `bench`, `gatesim` |
| throughput | at most 160 cycles a window | 160 (workload), 160 (one-frame tiles); 160 at SAD_LANES = 5 and 10 on the RTL | release-1.1 sign-off, `bench`; `make bench-lanes` in the CI runs of commits e97f9d9 and 319472b |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors change no port (tb/README.rst) | release-1.1 sign-off, `mutants` |
| coverage | 90% of lines and branches | 100% lines, 98.5% branches | release-1.1 sign-off, `coverage` |
| equivalence | final netlist equal to the synthesized one | passes (scan_en = 0) | release-1.1 sign-off, `equiv` |
| setup | no violation, every mode and corner | passes, worst +31.1 ps at SS | release-1.1 sign-off, `slack` |
| hold | no violation, every mode and corner | passes, worst +9.6 ps at FF | release-1.1 sign-off, `slack` |
| clock insertion and skew | at most 350 ps and 80 ps, every sink, every corner | clk 309.9 ps and 45.6 ps at SS, 251.5 and 40.8 at TT, 221.8 and 42.9 at FF (13 macro clock pins included); pclk 112.8 and 29.0 ps at SS | release-1.1, scripts/clock_tree.py on the final database |
| clock-pin slew | at most 60 ps at TT | 54.5 ps at the worst register clock pin; 39.1 ps at the worst clock-gate clock pin | release-1.1 sign-off, `clocks`; `build/flow/reports/6_final_func_gate_slew_tt.txt` |
| test-enable slew | at most 250 ps at SS at every clock gate (release 1.1) | 70.8 ps at the worst of 335 gates (317.5 ps in release 1.0.1) | release-1.1, `build/flow/reports/6_final_func_enable_ss.txt` |
| macro gate enables | on time at the gate's clock pin at SS | worst slack +255.0 ps (u_window_store1), none from a register a cycle ahead | release-1.1, `build/flow/reports/6_final_func_macro_ss.txt` |
| ports | a buffer at every port | passes | release-1.1 sign-off, `electrical` |
| slew and capacitance | within the kit's limits | passes; worst slew 303.4 ps at SS against 320 (u_matcher.c14903/B), after the ECO's repair to 5% under each limit | release-1.1 sign-off, `electrical` |
| routing and DRC | no marker | none | release-1.1 sign-off, `routing`, `drc` |
| LVS, grid, IR drop | clean, static drop at most 2% | pass, drop 1.59% | release-1.1 sign-off, `lvs`, `grid`, `ir` |
| crossings | every crossing with its scheme | 9 of 9 | release-1.1 sign-off, `crossings` |
| utilization | 54% at the floorplan | 53.8% of a 178.74 um square core | release-1.1, scripts/utilization.py |
| outline | 32,800 to 34,000 um2, width to height 0.97 to 1.03 | 183.06 um square, 33,511 um2 | release-1.1 sign-off, `goals` |
| placed size | about 50,000 cells | 68,067 cells in the final layout, 1,624 of them hold cells | release-1.1 sign-off, `placement` and scripts/slvt_share.py |
| planned size | estimated at about 50,000 placed cells, corrected to about 63,000 at synthesis (SAD_LANES = 3) | 63,043 cells at synthesis, 68,067 placed | release-1.1, synthesis cells by unit |
| hold cells | 5,000 to 7,000 | 1,624 (1,260 at the tree, 275 at global route, 89 in the ECO) | release-1.1, stage logs |
| scan | 8 clk chains and 1 pclk chain, balanced, by placement | 8 of 1,151 to 1,152 and 1 of 89, restitched by leaf after the tree | release-1.1, the chain file of the tree stage and scripts/scan_shift.py on the final netlist |
| SLVT share | at most 28% of cells | 14.3% in the final layout | release-1.1, scripts/slvt_share.py |
| flip-flops behind clock gates | at least 90% | 96.1% (8,934 of 9,300) | release-1.1, scripts/gating_share.py on the final netlist |
| unknown control outputs after reset | none | none (Icarus) | release-1.1, scripts/four_state_sim.py |
| scan shift | a pattern through every chain of the final netlist | all 9 chains, 3,488 cycles | release-1.1, scripts/scan_shift.py |
| idle and half-rate standard-cell power | at most 15% and 60% of full load | idle 11.2%, half rate 56.8% (2.54, 12.90 and 22.69 mW at TT) | release-1.1, scripts/power_ratios.py |
| power with the macros at TT (release 1.1) | idle at most 17 mW, half rate at most 45 mW, full load below 70.58 mW | idle 15.20, half rate 38.36, full load 60.00 mW (release 1.0.1: 50.41, 60.78, 70.58) | release-1.1, sign-off `power` and the idle and half-rate power checks |
| macro power at idle | at most the specification's 11.5 mW, the macros' leakage (1.16 mW) and 0.5 mW | 12.66 mW (47.64 mW in release 1.0.1) | release-1.1, scripts/macro_power.py |
| sign-off | SIGNOFF PASS | `make signoff`: SIGNOFF PASS, 30 checks pass and four have nothing to judge, every own check passes; release run SIGNOFF PASS | release-1.1, `make signoff` and `signoff run --release` |

The power figures by load and macro master, with the activity behind each,
are in doc/integration.rst, section Power.

## Release 2.0

The figures are from run full-7 (runs/full-7.rst), which built commit
7392e9e (the RTL freeze of 2.0 with the stream reset mend) from an empty
build folder through `make signoff`, unless the row names run area-4
(commit 8276383, through global route) or full-8 (commit bb36859, the 10 um
grid, stopped at the ECO). Nothing of 2.0 is signed off.

![Routed block of release 2.0, run full-7](runs/full-7-layout.png)

| item | target of this part | reached | run |
|---|---|---|---|
| cells at synthesis | the plan of the specification, section Planned size | 42,088 (63,043 in release 1.1): matcher 20,045, weight unit 9,100, accumulator 6,686, drain 2,081, ingest 1,777, registers and bridge 1,935 | area-4, `make area-units` |
| placed cells | at most 55,000 | 50,041 without taps in the final layout, 2,309 of them hold cells | full-7, flow/stage_cells.py |
| SAD_LANES | the count in 3 to 10 projected nearest 50,000 | 4 (about 49,100 projected against 48,400 at five lanes and 44,900 at three) | runs/sizing.rst |
| function | the locked bench, which checks both stream handshakes at every clk edge with rst_n low | 16 of 16 bench items, 160 cycles a window (clk_reset fails on 8276383 and passes on 7392e9e); gate-level bench on the synthesized and final netlists, 24 of 24; `make bench-lanes` 160 at 5 and 10 lanes; four-state simulation passes | full-7 sign-off, `bench`, `gatesim`; CI |
| coverage and mutants | 90% of lines and branches; the draw with the locked bench | 99.8% lines, 98.5% branches; 28 of 30 and 18 of 20, four survivors listed in tb/README.rst | CI of 7392e9e's RTL |
| equivalence | final netlist against synthesis and RTL | `equiv` and `rtl` pass | full-7 sign-off |
| crossings | every crossing with its scheme | 10 of 10, with rst_n's stream masks as an entry of scheme other (58 crossings without it) | full-7 sign-off, `crossings` |
| outline | 54% at the floorplan, near-square | 170.10 um core (28,934 um2), 53.8%; die 174.42 um (30,422 um2), inside the locked 29,750 to 30,850 um2 | area-4, scripts/utilization.py; full-7 sign-off, `goals` |
| floorplan and scan | the floorplan check, and its failure on the bad layout | every item passes (98 of 98); the bad layout fails | area-4, `make check-floorplan`, `make check-floorplan-fails` |
| setup and hold | no violation, every mode and corner | setup +24.05 ps at SS, hold +9.28 ps at FF | full-7 sign-off, `slack` |
| clock insertion and skew | 350 ps and 80 ps over every sink with the 13 macro pins, at SS and FF | clk 310.8 and 51.9 ps at SS, 207.5 and 36.4 ps at FF; pclk 113.0 and 30.1 ps at SS | full-7, scripts/clock_tree.py |
| clock-pin slew | 60 ps at TT | 46.9 ps at the worst register clock pin; 58.6 ps at the worst clock-gate clock pin (u_ref_luma's macro gate) | full-7 sign-off, `clocks`; `build/flow/reports/6_final_func_gate_slew_tt.txt` |
| test-enable slew | 250 ps at SS | 86.8 ps | full-7, `build/flow/reports/6_final_func_enable_ss.txt` |
| routing and DRC | no marker | none on full-7; full-8's ECO route leaves 121 markers and stops | full-7 sign-off, `routing`, `drc`; full-8 |
| SLVT and gating share | at most 28%; at least 90% | 4.33% in the final layout; 95.92% (9,036 of 9,420) | full-7, scripts/slvt_share.py and scripts/gating_share.py |
| power at TT | at most 15.20, 38.36 and 60.00 mW; both ratios | idle 15.41 mW (over 15.20), half rate 37.58, full load 58.25 mW; idle 13.08% and half rate 57.81% of full-load standard-cell power | full-7, sign-off `power`, scripts/power_ratios.py |
| static drop | 2% on each rail | 20 um grid: VDD 2.42%, VSS 1.43% (fails); 10 um grid of main: 1.20% and 0.96% in a trial on full-7's routed database, not yet on its own layout | full-7 sign-off, `ir`; full-7 trial |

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

- Release 2.0 is not signed off. On main's 10 um grid, run full-8 stops at
  the ECO: its route leaves 121 shorts and spacing markers on M2 to M4, also
  when every net is routed again, and the cause is not found yet. Run full-7,
  on the 20 um grid, passes every check but the static drop. signoff/pending
  lists the drop, the views and the record.
- Release 2.0's idle power is 15.41 mW at TT in run full-7, over release
  1.1's 15.20 mW that 2.0 is to stay within (standard cells 2.75 mW against
  2.54 mW; DR-24). The ratios are met (13.08% and 57.81%). The lever is in the
  specification's Power intent.
- The worst clock-gate clock pin of run full-7 has 58.6 ps of slew at TT
  against 60 ps (u_ref_luma's macro gate).

- Release 1.1's placed size is 68,067 cells against about 50,000, open in
  signoff/pending. Release 2.0's routed layout of run full-7 holds 50,041.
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
- Thin margins on release 1.1 (as full-6): the worst register clock pin 54.5 ps at TT
  against 60 ps, and hold +9.6 ps at FF (+9.9 ps in release 1.0.1; the ECO
  repairs hold to 10 ps, and its reroute takes 0.4 ps of that). Full-5 had
  left a data pin at 319.9 ps of slew at SS against the kit's 320 ps; the
  ECO's slew margin took the worst pin to 303.4 ps.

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
| views/ | hand-off abstract and timing models, generated by `make views` (from run full-6; release-1.1 wrote the same LEF and Liberty byte for byte) |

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
