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

The block is **not signed off**. Run full-1 has taken it from the RTL through
the clock tree and global routing with the scan chains stitched; detailed
routing was converging when these figures were taken, and the full `make
signoff` run has not yet been made on its result.

## Targets and results

The layout figures are from run full-1 (stage inputs of commit 9d82ba2, see
runs/full-1.rst), the bench, mutant and coverage figures from the CI run of
commit 9e8f7c6, whose RTL and bench are the same.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model | 12 of 12 bench runs pass | CI sign-off run, `bench` |
| throughput | at most 160 cycles a window | 160 (workload), 160 (one-frame tiles) | `bench`, figure bench_window_cycles |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | CI sign-off run, `mutants` |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | CI sign-off run, `coverage` |
| setup at SS | no violation at 1.0 ns | WNS +0.1 ps at global route (estimated parasitics) | full-1 |
| hold at FF | no violation | WNS +8.6 ps at global route | full-1 |
| utilization | 54% at the floorplan | 53.8% of a 178.74 um square core; 59.7% after global route | full-1, floorplan check |
| placed size | about 50,000 cells | 79,291 cells after global route, 11,941 of them hold cells | full-1 |
| hold cells | 5,000 to 7,000 | 11,941, 8,687 of them on scan inputs | full-1 |
| clock insertion and skew | at most 350 ps and 80 ps, every sink, every corner | clk 512.7 ps and 68.3 ps at SS, 342.9 ps and 54.9 ps at FF; pclk 173.3 and 5.1 ps | full-1, scripts/clock_tree.py after the tree |
| scan | 8 clk chains and 1 pclk chain, balanced, by placement | 8 of 1,151 to 1,152 and 1 of 89, stitched by location | full-1, floorplan check |
| SLVT share | at most 28% of cells | 14.3% at synthesis, 10.8% after global route | full-1, scripts/slvt_share.py |
| flip-flops behind clock gates | at least 90% | 96.1% (8,934 of 9,300) | full-1, scripts/gating_share.py on the synthesis netlist |
| unknown control outputs after reset | none | none (Icarus) | scripts/four_state_sim.py |
| constraints | every endpoint constrained, exceptions with reasons | early sign-off run passes sdc, constrained, exceptions, taps | CI run of commit 9e8f7c6, `make early` |
| routing | no violation | global route without overflow; detailed route not finished | full-1 |
| idle and half-rate power | at most 15% and 60% of full load | not measured | |
| static IR drop | at most 2% a rail | not measured | |
| sign-off | SIGNOFF PASS | not run in full | |

## RTL freeze

The RTL is ready to freeze: the runs so far call for no change to it. After
global routing the block holds 10,470.9 um2 of standard cells (79,291 cells)
and 152.0 um2 of tap cells beside 8,449.2 um2 of macros, 19,072.1 um2 in all.
At 54% utilization that asks for a core of 35,319 um2, 187.9 um on a side, and
with the 2.16 um margin on each side a die of 192.3 um square (36,961 um2).
The present outline, 183.06 um square, is sized on the synthesis area and
stands at 59.7% after global routing.

## Open items

- Detailed routing of run full-1 was down to 31 markers after its fifth pass,
  and the final views, the GDS and the full `make signoff` run (timing with
  extracted parasitics, DRC, LVS, power, IR drop, gate-level simulation) are
  still to come from it. signoff/pending lists the misses known so far.
- Clock insertion misses 350 ps at SS by 163 ps. Skew meets 80 ps at both
  corners with the macros included. The trunk routes on M4 to M7 with a
  double width and spacing rule; it is not held to M7 (runs/cts-1.rst).
- Hold cells are 11,941 against 5,000 to 7,000. Most sit on scan links
  between neighbours clocked from different taps, and about 2,100 in front of
  the pclk registers, whose hold uncertainty is 150 ps (runs/full-1.rst).
- The placed size is 79,291 cells against about 50,000. Every lane count is
  above the target at synthesis (62,848 to 67,538), so SAD_LANES is 3, the
  nearest. The weight unit (14,900 cells against 4,000 planned) and the drain
  (4,100 against 1,500) are the largest overruns; see runs/sizing.rst.
- Clock-pin slew was 123 ps at TT on a trial tree against the 60 ps that
  sign-off allows; the leaf clusters were cut since, and the slew has not been
  measured again.
- Three mutants survive in the CI draw and need better tests or a proof: the
  update of the matcher's reference parity register (no input shows it, since
  the matcher handles windows in order), a chunk-start condition that only
  adds idle cycles inside the row interval, and a lost reset of the output
  FIFO's write slot.
- The bench does not test the same-cycle races listed in the interface (a drop
  against a W1C write or a DROP_COUNT write), and no bench run covers lane
  counts other than 3; the matcher's unit tests at 3 to 10 lanes ran outside
  the repository.
- The scan shift simulation (scripts/scan_shift.py) has run only on netlists
  written from placed databases, not yet on the final netlist.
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
| flow/ | synthesis, floorplan, power grid, placement, scan, clock tree, routing, final views and GDS, constraints by mode |
| scripts/ | the project's own checks (four-state simulation, gating share, SLVT share, utilization, clock tree, scan shift, power ratios) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |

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
flow through placement with its checks, `signoff run --early` on the placed
database and the floorplan check. `.ci/run` installs what it needs and calls it.
