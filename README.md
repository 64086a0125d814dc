# Dianthus-MFNR

Dianthus-MFNR is the multi-frame raw binning accumulator of a smartphone camera
ISP. It merges a night-mode burst of up to 16 RAW10 frames into a
half-resolution raw grid: for every 32x32 output tile it takes one 40x40 window
per frame, aligns each frame to frame 0 by block matching on 2x2 luma sums,
weights each same-colour pair by a tile weight and a robustness factor, and
sends 16x16 binned entries (a 25-bit sum and a 14-bit weight total each) to the
ISP's normalizer. It is one flat block, `dianthus`, on ASAP7 at 1.0 GHz at the
SS corner, with nine SRAM macros.

![Layout at global route](runs/full-1-layout.png)

The block is **not signed off**. Run full-1 has taken it from the RTL to GDS
with the scan chains stitched, and `make signoff` has run the sign-off command
in full on that layout, in both modes, with the project's own checks. The
command finds it short on hold by up to 25 ps at a few scan and macro inputs,
on clock-pin slew, on five unbuffered ports, on unlisted constant outputs and
unread inputs, and on 21 routing and 23 DRC markers, all on the clock trunk's
double-width rule. Every miss stands in signoff/pending with its figure.

## Targets and results

The layout and sign-off figures are from run full-1 (stage inputs of commit
9d82ba2, final stage and `make signoff` at commit b403e27; see
runs/full-1.rst). The coverage figures agree with the CI run of commit
9e8f7c6, and the mutant figures come from the present bench.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model | 12 of 12 bench runs pass on the RTL; gate-level bench passes on the synthesized and final netlists | full-1 sign-off, `bench`, `gatesim` |
| throughput | at most 160 cycles a window | 160 (workload), 160 (one-frame tiles) | full-1 sign-off, `bench`, figure bench_window_cycles |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors change no port (tb/README.rst) | sign-off `mutants` on the present bench |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | full-1 sign-off, `coverage` |
| equivalence | final netlist equal to the synthesized one | passes (scan_en = 0) | full-1 sign-off, `equiv` |
| setup | no violation, every mode and corner | passes | full-1 sign-off, `slack` |
| hold | no violation, every mode and corner | misses by 24.6 ps at SS, 15.7 ps at FF, 3 to 8 endpoints | full-1 sign-off, `slack` |
| clock insertion and skew | at most 350 ps and 80 ps, every sink, every corner | clk 483.2 ps and 68.6 ps at SS, 323.9 ps and 59.9 ps at FF; pclk 185.8 and 16.4 ps | full-1, scripts/clock_tree.py on the final database |
| clock-pin slew | at most 60 ps at TT | 78.4 ps, 42 of 9,300 pins over | full-1 sign-off, `clocks` |
| routing and DRC | no marker | 21 routing and 23 DRC markers, all on the clock trunk | full-1 sign-off, `routing`, `drc` |
| LVS, grid, IR drop | clean, static drop at most 2% | pass, drop 1.92% | full-1 sign-off, `lvs`, `grid`, `ir` |
| crossings | every crossing with its scheme | 9 of 9 | full-1 sign-off, `crossings` |
| utilization | 54% at the floorplan | 53.8% of a 178.74 um square core; 59.7% in the final layout | full-1, scripts/utilization.py and sign-off `placement` |
| placed size | about 50,000 cells | 79,291 cells in the final layout, 11,941 of them hold cells | full-1 sign-off, `placement` |
| planned size | estimated at about 50,000 placed cells, corrected to about 63,000 at synthesis (SAD_LANES = 3) | 63,021 cells at synthesis, 79,291 placed after the clock tree and hold repair | full-1, synthesis cells by unit and sign-off `placement` |
| hold cells | 5,000 to 7,000 | 11,941, 8,687 of them on scan inputs | full-1, runs/full-1.rst |
| scan | 8 clk chains and 1 pclk chain, balanced, by placement | 8 of 1,151 to 1,152 and 1 of 89, stitched by location; traced on the placed and the final database | full-1, flow/check_floorplan.py |
| SLVT share | at most 28% of cells | 14.3% at synthesis, 10.8% in the final layout | full-1, scripts/slvt_share.py |
| flip-flops behind clock gates | at least 90% | 96.1% (8,934 of 9,300) | full-1, scripts/gating_share.py on the final netlist |
| unknown control outputs after reset | none | none (Icarus) | full-1, scripts/four_state_sim.py |
| scan shift | a pattern through every chain of the final netlist | all 9 chains, 3,488 cycles | full-1, scripts/scan_shift.py |
| idle and half-rate power | at most 15% and 60% of full load | idle 11.9%, half rate 57.2% of standard-cell power (3.06, 14.68 and 25.68 mW at TT); 73.5 mW in all at full load with the macros | full-1, scripts/power_ratios.py |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; structure, routing, drc, slack, clocks and electrical fail | full-1, `make signoff` |

## RTL freeze

The RTL is ready to freeze: the runs so far call for no change to it. After
global routing the block holds 10,470.9 um2 of standard cells (79,291 cells)
and 152.0 um2 of tap cells beside 8,449.2 um2 of macros, 19,072.1 um2 in all.
At 54% utilization that asks for a core of 35,319 um2, 187.9 um on a side, and
with the 2.16 um margin on each side a die of 192.3 um square (36,961 um2).
The present outline, 183.06 um square, is sized on the synthesis area and
stands at 59.7% after global routing.

## Open items

- The clock trunk's rule of double width and spacing gives wires that ASAP7's
  width rules on M4 to M7 forbid: 21 Rect Only routing markers and 23 DRC
  width and bend markers, all on clk_trunk_0 and clk_trunk_2. The rule must be
  held to spacing, or to M6 and M7 at an allowed width, in the clock-tree
  stage, and the layout routed again.
- Hold misses by up to 24.6 ps at SS on 3 to 8 endpoints (scan_in[2] and
  macro inputs). The 10 ps hold margin at global route did not survive
  extraction; a larger margin or a hold repair after routing is needed.
- Clock insertion is 483.2 ps at SS on the final database, against 350 ps;
  skew meets 80 ps at both corners with the macros included. Clock-pin slew
  is 78.4 ps at TT on 42 pins against 60 ps. The trunk is not held to M7
  (runs/cts-1.rst).
- presetn, rst_n and three scan inputs reach logic without a port buffer; the
  flow inserts none. The structure check wants the constant outputs and
  unread inputs listed with their reasons.
- Hold cells are 11,941 against 5,000 to 7,000. Most sit on scan links
  between neighbours clocked from different taps, and about 2,100 in front of
  the pclk registers, whose hold uncertainty is 150 ps (runs/full-1.rst).
- The placed size is 79,291 cells against about 50,000. Every lane count is
  above the target at synthesis (62,848 to 67,538), so SAD_LANES is 3, the
  nearest. The weight unit (14,900 cells against 4,000 estimated) and the drain
  (4,100 against 1,500) are the largest overruns; see runs/sizing.rst.
- The clock-tree stage names each tap buffer's output net after the buffer,
  which Verilog does not allow; the final stage renames the 789 such nets.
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
