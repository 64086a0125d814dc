cts-3: clock tree to the insertion budget
=========================================

Run full-1 missed the 350 ps insertion limit at SS by 133 ps and left 11,941
hold cells. Walking the latest path of full-1's ``4_cts.odb`` showed where the
time went:

.. code-block:: text

      10.4 clk_trunk_0/A (port)
     107.1 clk_trunk_2/A                  trunk up the west edge, then east
     162.1 clk_branch_1_2/A               back west 33 um to the branch
     269.1 ..u_operand_gate.u_icg_delay_164/A
     316.5 ..u_operand_gate.u_icg/CLK     two balance buffers on the latest path
     370.5 clkbuf_0_..operand_clk/A       gate and its fixed BUFx24
     512.7 ..luma_sample[171]$_DFF_P_/CLK three builder levels over 80 um

The operand gates of the matcher lanes clock 384 registers each, spread over
130 by 90 um, so the local tree below one gate needed three levels and long
wires. The balance aimed at the middle of each tap's arrivals, so even the
latest tap carried delay buffers.

Trials
------

Each trial ran the clock-tree stage at four to six threads on a placed
database, from a copy of the scripts, and was judged from the saved tree with
``scripts/clock_tree.py`` (placement parasitics, clock wires as M5). t2 ran
on full-1's placement, the others on t1, the placement with port buffers
(``flow/place.tcl`` of this change).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk at SS, insertion and skew (ps)
     - result
   * - t2
     - every gate copied once for each leaf of at most 24 registers, all
       clock cells SLVT, no fixed buffer and no builder tree, three branch
       levels at k-means centres, scan chains restitched by leaf
     - 376.0 latest (tree report)
     - stopped by an edit of the script during the run
   * - t3
     - leaves also at most 30 um across
     - 366.1, 32.1 (FF 255.2, 26.4)
     - 1,167 hold cells, setup -1.3 ps
   * - t4
     - branch buffers moved onto the shortest paths, balance on the latest
       sink of each tap
     - 365.5 latest (tree report)
     - three delay buffers overshot on the latest path
   * - t5
     - two branch levels (64 and 16), no rounding up in the second balance
       round
     - 339.2 latest (tree report)
     - balance overshoot of 11 ps
   * - t6
     - second round counts each tap's own stage delay
     - 424.6 latest (tree report)
     - taps with a small measured stage got too many; stopped
   * - t7
     - own stage delay, but no less than the average
     - 333.2, 38.0 (FF 239.2, 38.4)
     - 1,329 hold cells, setup -0.0 ps, hold +3.8 ps
   * - t8
     - lower branch level by halving, at most 14 taps within 80 um, in
       place of 64 k-means groups (one of which held 21 taps)
     - 314.3, 36.4 (FF 223.1, 31.3)
     - tree only; taken into full-2

t8's latest path and balance rounds:

.. code-block:: text

      10.8 clk_trunk_0/A (port)
      96.3 clk_trunk_2/A                  trunk, two stages of 85 um
     161.2 clk_branch_1_6/A               centre buffer driving 16 BUFx24
     206.2 clk_branch_0_7/A
     232.6 clk_group_13_delay_583/A
     298.5 clk_group_13/A                 three balance buffers
     314.3 u_matcher.g_lane[1].u_lane.difference_valid$_SDFF_PP0_/CLK

   cts: balance round 0, 614 delay buffers, latest sinks clk 308.1 pclk 103.3 ps
   cts: 17.5 ps a delay stage on average, 29.0 at most
   cts: balance round 1, 512 delay buffers, latest sinks clk 310.7 pclk 103.3 ps
   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 314.3 ps skew 36.4 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 223.1 ps skew 31.3 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 103.3 ps skew 22.5 ps

The latest sink is the one register of an ungated leaf, padded 6 ps past
the latest sink before the balance.

The copies of the gates raise the gate count from 130 to 803, and 36 ungated
leaves take the 350 ungated registers. Clock-pin slew at TT was read in a
session with the typical libraries (``report`` of every CLK pin). On t3's
tree no register clock pin passed 60 ps (worst 45.5 ps), against 78.4 ps on
42 pins in full-1. On t7 and t8 the register clock pins stay under 55 ps, but
the clock pins of some gates do not: 18 pins up to 75.8 ps on t7, all on one
k-means branch of 21 taps, and 33 pins up to 87.2 ps on t8, all on one branch
(clk_branch_0_55) of 14 taps spread over 80 um. The sign-off command's slew
item counts register clock pins. A smaller span for the lower branches, or a
BUFx24 there, is the next step for the gates' pins.

Hold cells
----------

The hold repair now frees the kit's delay cells HB1xp67 to HB4xp67 for its
own call, and the scan chains are restitched after the tree so that the
flip-flops of one leaf follow each other. On t7, 1,328 of the 1,329 hold
cells are HB4xp67. Following each one to the pin it protects:

.. list-table::
   :header-rows: 1

   * - end of the hold chain
     - full-1, clock-tree stage
     - t7
   * - scan inputs on clk
     - 7,630 (with global routing)
     - 67
   * - scan inputs in the bridge (pclk)
     - 1,057
     - 194
   * - data inputs in the bridge (pclk)
     - 1,052
     - 374
   * - other data inputs
     - 2,202
     - 694
   * - all
     - 9,130 at the tree, 11,941 after global routing
     - 1,329 at the tree

The 374 in the bridge are about seven HB4xp67 for each of the 51 APB
inputs, a chain at each input's port buffer rather than at each register.
Restitching lengthened the scan wire from 13,154 um to 37,897 um between
flip-flops, longest link 83.3 um.

Not done here: the insertion after extraction, which full-2 measures, and
a TT slew check of t7 itself.
