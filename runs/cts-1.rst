cts-1 and cts-2: clock-tree trials
===================================

Both trials ran the clock-tree stage on the same placed database, the
full-effort placement of commit c9bab84, whose scan inputs were still linked in
name order, at four threads. They decided the structure of the
tree. Figures come from ``scripts/clock_tree.py`` with parasitics estimated
from placement and clock wires taken as M5.

cts-1: the tree builder's own tree
----------------------------------

The first stage swapped the clock gates to LVT, put a fixed BUFx24 below each
gate, built a two-buffer trunk up the west edge and let
``clock_tree_synthesis`` build the rest. The macro clock pins were taken off
the clock before the tree and hung on a twin of the nearest register leaf
buffer afterwards.

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 58
   [INFO RSZ-0032] Inserted 10206 hold buffers.
   cts: setup WNS -73.9 ps TNS -73.9 ps at SS, hold WNS -4.8 ps TNS -6.3 ps at FF, 10206 hold cells
   clock_tree: FAIL clk ss sinks 9224 (macro pins 13) insertion 544.3 ps skew 144.2 ps (earliest 400.1 ps
     u_weight.queue_count\[0\]$_SDFF_PP0_/CLK, latest u_window_store0.u_macro/clk)
   clock_tree: FAIL clk ff sinks 9224 (macro pins 13) insertion 393.0 ps skew 140.7 ps

The builder balanced gated against ungated branches with 58 delay buffers,
which padded most branches by about 100 ps. The macro buffers sat beside leaf
buffers up to 112 um away, so the macros were the latest sinks. The skew
between neighbouring flip-flops in different branches then cost 10,206 hold
buffers, against the 5,000 to 7,000 that the specification budgets.

A first attempt at the hold repair showed 4,399 endpoints at -504 ps on the
scan-enable pins. After the tree, an input delay of 0 on scan_en no longer
counts from the clock arrival. Both test ports are constant in every mode, so
the hold repair now leaves out the paths that start at them.

cts-2: own upper tree
---------------------

The stage was rewritten so that the tree builder makes only the local trees,
below the taps (gates with their fixed buffers, buffers for groups of about 80
ungated registers, a buffer at each macro clock pin). The script places the
trunk and two branch levels at the centres of their taps by k-means, then
adds delay buffers in front of each tap until the middle of its arrivals meets
the latest tap, measured by the timer in two rounds (18.4 ps a stage). Each
gate moves to the centre of its registers.

.. list-table::
   :header-rows: 1

   * - trial
     - clk insertion, skew at SS (ps)
     - at FF (ps)
     - hold buffers
     - setup WNS at SS (ps)
   * - cts-1, builder's tree
     - 544.3, 144.2
     - 393.0, 140.7
     - 10,206
     - -73.9
   * - own taps, one branch level, no balance
     - 536.8, 254.8
     - 376.1, 188.4
     - not run
     - not run
   * - two branch levels, balance
     - 519.7, 61.7
     - 345.9, 49.8
     - not run
     - not run
   * - cts-2, as above with gates at their registers
     - 490.4, 78.6
     - 326.8, 61.4
     - 4,098
     - 0.0

pclk passed in every trial, at about 175 ps and under 10 ps of skew at SS.
Skew now meets the 80 ps limit, and the hold buffers fell by 60%. Insertion
still misses 350 ps at SS. Measured along one branch, the trunk takes 107 ps,
the upper tree to the gate inputs 160 to 195 ps against the 95 ps budget,
and gate, fixed buffer and local tree 126 to 190 ps against 135 ps.

A check of clock-pin slew at TT (a separate session with the typical library
and placement parasitics) found 174 register clock pins over the 60 ps that
sign-off allows on ASAP7, the worst at 123 ps, all on 11 leaf nets with up to
21 sinks across 25 um. The local clusters were therefore cut from 16 sinks
within 30 um to 12 within 20 um before the stage was committed; that setting
has not been measured at TT on its own.

Not done: the trunk is not held to M7 (the global router has no layer range
for one net, so it routes on M4 to M7 with a double width and spacing rule),
and it still follows the west edge rather than running straight to the
centre.
