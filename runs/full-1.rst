full-1: first pass from the RTL to GDS
======================================

``make final THREADS=8`` from an empty build folder, on a copy of the
repository whose stage inputs equal commit 9d82ba2, with SAD_LANES = 3 and
full effort. Detailed routing ran with 14 threads, the other stages with 8.
It is the first run through the clock tree, routing and the final views, and
the one that the README's layout figures come from.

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
     - running
     - 14,015 markers after the first pass, 1,930 after the second, 1,315 after the third, 99, then 31
   * - final views and GDS
     - not reached
     - 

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
14,015 markers after the first pass to 31 after the fifth, at about 27 minutes
a pass for the first three and 6 minutes for later ones with 14 threads
(26 GB). It was still running when this record was written.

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
