full-1: first pass from the RTL to GDS
======================================

``make final THREADS=8`` from an empty build folder, on a copy of the
repository whose stage inputs equal commit 9d82ba2, with SAD_LANES = 3 and
full effort. Detailed routing ran with 14 threads, the other stages with 8.
It is the first run through the clock tree, routing and the final views, and
the one that the README's layout figures come from. The final stage ran
again at commit b403e27, which renames nets that share a name with an
instance (see below), before ``make signoff``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 131 s
     - 63,021 cells, 9,300 flip-flops, SLVT 14.3%
   * - floorplan
     - 97 s
     - core 178.74 um square at 54% (cells 8,746.5 um2, macros 8,449.2 um2)
   * - placement
     - 552 s
     - chains stitched: 8 on clk of 1,151 and 1,152 flip-flops, 1 on pclk
       of 89, 13,154 um between flip-flops
   * - clock tree
     - 846 s
     - 9,130 hold cells, setup WNS -22.2 ps, hold WNS +3.9 ps
   * - global route
     - 2,458 s
     - no overflow, 2,811 more hold buffers, setup WNS +0.1 ps, hold WNS
       +8.6 ps
   * - detailed route
     - 7,471 s
     - 21 markers left after 20 passes, all on the clock trunk
   * - final views and GDS
     - 240 s and 26 s
     - setup WNS +19.0 ps at SS, hold WNS -2.2 ps (TNS -5.3 ps) at FF with
       the flow's extraction; 789 nets renamed; GDS with every via the DEF
       places

Clock tree
----------

``scripts/clock_tree.py`` on ``4_cts.odb`` (placement parasitics, clock wires
as M5):

.. code-block:: text

   clock_tree: FAIL clk ss sinks 9224 (macro pins 13) insertion 512.7 ps skew 68.3 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 342.9 ps skew 54.9 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 173.3 ps skew 5.1 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 102.3 ps skew 1.8 ps

Skew meets 80 ps at both corners, macros included. Insertion misses 350 ps by
163 ps at SS (see cts-1.rst for the stage-by-stage account).

The clock-tree stage added 9,130 hold cells and global routing 2,811 more,
against 4,098 on the same tree before the scan stitch (cts-2). Following each
hold cell's output to the register it protects gives this split:

.. list-table::
   :header-rows: 1

   * - end of the hold chain
     - hold cells
   * - scan inputs (SI) in u_bridge, on the pclk chain
     - 1,057
   * - other scan inputs
     - 7,630
   * - data inputs in u_bridge (APB inputs, pclk)
     - 1,052
   * - other data inputs
     - 2,202

Stitched by location, most scan links run from one flip-flop's QN straight
into its neighbour's SI with almost no wire, so every pair of neighbours
clocked from different taps needs hold cells. The pclk chain carries about
12 cells a flip-flop and the 51 APB inputs about 20 each, because pclk's hold
uncertainty is 150 ps. Hold cells are 11,941 in all, against the 5,000 to
7,000 that the specification budgets. Ordering each chain by clock tap
before location should spare many of the second row; that has not been
tried.

Global route
------------

.. code-block:: text

   flow: congestion M2    usage  40.34%, overflow 0
   flow: congestion M3    usage  32.59%, overflow 0
   flow: congestion M4    usage  19.01%, overflow 0
   flow: congestion M5    usage   8.39%, overflow 0
   flow: congestion M6    usage  13.24%, overflow 0
   flow: congestion M7    usage   0.98%, overflow 0
   flow: congestion all   usage  17.89%, overflow 0
   flow: 5_1_grt setup WNS 0.1 ps TNS 0.0 ps at SS, hold WNS 8.6 ps TNS 0.0 ps at FF

.. image:: full-1-congestion.png

The map shows two hot spots. Below u_ref_luma the luma channel opens into the
matcher, as at placement. At the middle of the south edge, the APB, scan and
test pins meet the bridge. 2,318 hold cells lie in that corner, 2,109 of them
in front of the bridge's registers. Neither spot overflows.

Setup repair at global route took 17 minutes, from -66.6 ps on the
robustness tables to -0.016 ps, and hold repair 19 minutes. Both are most of
the stage's time.

Detailed route
--------------

Detailed routing started from global routing without overflow and fell from
14,015 markers after the first pass to 1,930, 1,315, 99 and 31, at about 27
minutes a pass for the first three and 6 minutes for later ones with 14
threads (26 GB). It then hovered between 18 and 27 and stopped at the
20-pass limit with 21:

.. code-block:: text

   flow: detailed route done, 21 violations        7452 s
   violation type: Rect Only
           srcs: net:clk_trunk_2
           bbox = (167.4720, 67.0880) - (167.4960, 67.1290) on Layer M5

All 21 are Rect Only markers on M4 and M5 of clk_trunk_0 and clk_trunk_2,
two of the few nets that carry the trunk's rule of double width and spacing.
Holding that rule to M6 and M7 is the fix to try next.

A trial of the routing stages on the placement of commit c9bab84, without a
clock tree, had shown the scale of the job: 51 minutes and 14,994 markers for
the first pass at 8 threads, most of them end-of-line keep-outs and rechecks
on M2.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    182      0    198      0     19      0      1
   EOL                  0    618      0    128      0     98      0     17      0      4      0
   Metal Spacing      118    315      0    860      0    291      0    116      0      3      0
   Recheck             11   2789      0   1531      0    462      0    103      0      9      0
   Short                0   1018     31    311     17    272     47    143      3     44      0
   eolKeepOut           0   4185      0    480      0    465      0     90      0     15      0

The routing stage therefore stops after 20 passes and hands the layout on
with any markers left, so that the sign-off run judges the whole layout.

Ports
-----

The sign-off command's power check refused the first netlists: ``the final
netlist lacks the RTL's ports s_win_tdata, s_win_tuser, m_tile_tdata,
m_tile_tuser, apb_paddr and 5 more``. Synthesis ended with ``splitnets
-ports``, which wrote every bus port as escaped bits. It now keeps the buses,
and the stitch and the floorplan check name the scan ports as bus bits. A
copy of the flow with the split ports ran 40 minutes ahead of this one and
gave the same figures through the clock tree.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit b403e27 whose build folder was this run's. make found every stage up to
date but the final one, which it ran again, and then ran the sign-off command
in full, the power checks on the idle and half-rate runs and the project's own
checks side by side.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  design       14 of 14 items passed, 85 s
   FAIL  structure    4 of 6 items passed, 92 s
           fail constant_output: 52 constant outputs not listed under [[allow]] what = "constant_output"
           fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input"
   PASS  bench        16 of 16 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  grid         7 of 7 items passed, 344 s
   PASS  crossings    9 of 9 items passed, 355 s
   PASS  parasitics   3 of 3 items passed, 403 s
   FAIL  electrical   12 of 13 items passed, 404 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: presetn, rst_n, scan_in[2],
           scan_in[4], scan_in[6]
   FAIL  slack        30 of 36 items passed, 418 s
           fail hold/func/SS: -0.024605 ns (at least 0), scan_in[2] to u_ingest.beat_count[4]$_SDFFE_PP0P_/SI;
           3 of 19704 endpoints miss, by 0.04782 ns in all
           fail hold/func/FF: -0.015681 ns (at least 0), scan_in[2] to u_ingest.beat_count[4]$_SDFFE_PP0P_/SI;
           8 of 19704 endpoints miss, by 0.0395 ns in all
   PASS  corners      11 of 11 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 527 s
   PASS  macros       15 of 15 items passed, 645 s
   PASS  power        4 of 4 items passed, 763 s
   PASS  gatesim      24 of 24 items passed, 795 s
   PASS  exceptions   3 of 3 items passed, 945 s
   FAIL  clocks       14 of 16 items passed, 946 s
           fail slew/func/TT: 78.401 ps (at most 60), u_drain.u_fifo.g_slot[5].slot[61]$_DFF_P_/CLK; 42 of 9300 pins over
   PASS  constrained  19 of 19 items passed, 946 s
   PASS  sdc          21 of 21 items passed, 947 s
   PASS  ir           2 of 2 items passed, 1098 s
   FAIL  drc          3 of 8 items passed, 1198 s
           fail rule/M5.W.3: 9 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   PASS  mutants      2 of 2 items passed, 1269 s
   FAIL  routing      5 of 7 items passed, 1562 s
           fail rules/Rect_Only/M5: 15 in .../routing/violations.txt: clk_trunk_2_net at 132.630 84.444 um

Setup passes in both modes at every corner. The slack, clocks, shift-mode
lines that repeat the functional ones are left out above.

The routing and DRC markers share one cause. The trunk's rule doubles the
wire width on M4 to M7, and ASAP7 allows only certain widths on those layers
(an even multiple of the minimum width is barred) and no bends on M5. The rule
should keep the width and double only the spacing.

Hold misses on three to eight endpoints, the worst from scan_in[2] to a scan
input in the ingest unit. The global-route stage repaired hold with a 10 ps
margin on estimated parasitics, and the flow's own extraction after routing
already showed -2.2 ps.

The run ends:

.. code-block:: text

   SIGNOFF FAIL dianthus (not signed off): 22 passed; failed: structure, routing, drc, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list of that commit did not yet hold these six checks, so the
verdict is FAIL rather than OPEN; signoff/pending now lists each with its
figure. The run wrote runs/signoff.csv (``--record``).

Power at TT, counted over each run's load span, with the macros' power from
their Liberty and the specification's figures:

.. list-table::
   :header-rows: 1

   * - bench run
     - total (mW)
     - macros (mW)
     - standard cells (mW)
     - against full load
   * - workload
     - 73.55
     - 47.86
     - 25.68
     -
   * - idle
     - 50.70
     - 47.64
     - 3.06
     - 11.9% (at most 15%)
   * - half_rate
     - 62.43
     - 47.75
     - 14.68
     - 57.2% (at most 60%)

The static drop is 1.92% against 2%. The command's own clock figures, over
the registers only, are 415 ps of latency and 62 ps of skew.

The own checks:

.. code-block:: text

   own: clock_tree FAIL
   own: four_state PASS
   own: gating_share PASS
   own: scan_shift PASS
   own: slvt_share PASS
   own: utilization PASS
   clock_tree: FAIL clk ss sinks 9224 (macro pins 13) insertion 483.2 ps skew 68.6 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 323.9 ps skew 59.9 ps
   scan_shift: PASS, 9 chains shift 3488 cycles without error (1344 s)

``flow/check_floorplan.py`` passes every item on the placed database. On the
final database the chains trace through the hold cells and pass, and the nine
hold-buffer strip items fail, since the clock-tree stage removes the strips
before hold repair, as it must; the check is meant for the placed database.

.. code-block:: text

   PASS  scan chains                  9 chains over 9300 of 9300 scan flip-flops, 0 faults
   PASS  chains by clock              {'clk': 8, 'pclk': 1}
   PASS  chain balance                clk lengths 1151 to 1152, pclk lengths 89 to 89

The first attempt at this sign-off run stopped its netlist checks: Yosys
could not add cell clk_branch_0_0 to the final netlist, because a net of that
name already existed. The clock-tree stage names each tap buffer's output net
after the buffer, so the final stage now renames such nets (789 of them), and
the run was started again.

.. image:: full-1-layout.png
