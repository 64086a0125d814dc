cts-4: clock power of the tree
==============================

Run full-2 met the insertion budget but missed both power ratios: idle 24.4%
and half rate 63.4% of full-load standard-cell power, against 15% and 60%,
where full-1 had 11.9% and 57.2%. The sign-off command's power check writes
the power of every instance (``power/instances.tsv``). Summed by kind for the
idle run of full-2 (first ECO):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - idle (mW)
     - full load (mW)
   * - trunk, branch and ungated leaf buffers
     - 122
     - 2.21
     - 2.21
   * - balance delay buffers
     - 1,178
     - 2.17
     - 2.33
   * - clock gates
     - 751
     - 0.49
     - 2.15
   * - flip-flops
     - 9,300
     - 0.48
     - 7.28
   * - macro clock buffers
     - 9
     - 0.23
     - 0.23

With a gate copy at every leaf, everything above the gates toggles at idle:
80 branch buffers and their wires reach about 840 taps, and the balance puts
1.3 delay buffers in front of each. The ratio needs the always-on part
about 2.6 mW lower.

Trials
------

Each trial ran the clock-tree stage on full-2's placement at four threads,
from a copy of the scripts. The always-on power is estimated at TT in a
session of its own (``report`` of each trunk, branch, ungated leaf, delay and
macro clock buffer with the clock's own activity, placement parasitics, clock
wires as M5). On full-2's tree this estimate reads 5.07 mW against 4.61 mW
from the sign-off run, so it runs about 10% high.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk at SS, insertion and skew (ps)
     - always-on buffers, estimated (mW)
   * - full-2
     - gate copy at each leaf of 24, balance to the latest sink
     - 314.3, 36.4
     - 5.07 (1,373 cells)
   * - t9
     - gate copies by region (at most 96 registers within 60 um), a BUFx12f
       below the gate at each leaf of 24
     - 344.2, 32.2
     - 4.25 (1,245 cells)
   * - t10
     - as t9, taps balanced to within 25 ps of the latest sink
     - 341.9, 53.5
     - 3.53 (728 cells)
   * - t11
     - as t10, HB1xp67 in place of BUFx2 as the delay cell
     - 341.8, 54.4
     - 3.15 (655 cells)
   * - t12
     - as t11, regions of at most 192 registers within 80 um (226 gates)
     - 353.1, 64.7
     - 3.06 (627 cells)
   * - t13
     - as t11, a 35 ps balance tolerance and LVT BUFx12f at the lower
       branch level
     - 348.6, 68.4
     - 2.90 (513 cells)

In t13 the 55 branch buffers take 1.10 mW, the delay cells 0.94 mW and the
37 ungated leaves 0.43 mW. Scaled by the estimate's 10%, idle would come to
about 3.5 mW of about 21.4 mW at full load, near 16%, and half rate near 60%.
The insertion, 349 ps before routing (full-2 lost 25 ps from this estimate to
the final extraction), leaves little room for the 350 ps limit, and skew
rises to 68 ps. In t10 to t13 the latest sink is the same register,
u_regs.trob[40], and every other tap is padded towards it.

None of these trials has been routed, and the flow still builds full-2's
tree. The next step is to take fewer, larger regions (so fewer taps and
branch buffers), smaller branch buffers where the slew allows, and a tree
whose taps need less balance, judged by this estimate and by the insertion
together before any routing.
