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
wires as M5). On full-2's tree this estimate read 5.07 mW against 4.61 mW
from the sign-off run, about 10% high. That first estimate picked the cells
by a name pattern that also matched the clock gates and leaf buffers of the
accumulator's delay line (``u_delay_gate`` in their names), so it counted gated
cells as always-on. The estimate is now a flow script
(``make clock-power-estimate ESTIMATE_DB=FILE``, flow/clock_power_estimate.tcl)
that sorts the cells by their exact name forms; on full-2's tree it reads
4.72 mW against the sign-off run's 4.61 mW, 2.4% high. The table gives both
where both were taken.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk at SS, insertion and skew (ps)
     - always-on buffers, estimated (mW)
   * - full-2
     - gate copy at each leaf of 24, balance to the latest sink
     - 314.3, 36.4
     - 5.07 (1,373 cells); 4.72 by the corrected estimate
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
     - 2.90 (513 cells); 2.28 by the corrected estimate

The t9 to t12 figures come from the first estimate only: their databases
were on a build machine that was replaced before the corrected estimate could
read them, so they rank those trials against each other but overstate the
always-on part. In t13 the first estimate gave the 55 branch buffers 1.10 mW,
the delay cells 0.94 mW and the 37 ungated leaves 0.43 mW; taken as 10% high,
idle would have come to about 3.5 mW of about 21.4 mW at full load, near 16%.
The corrected estimate (2.28 mW) puts it lower.
The insertion, 349 ps before routing (full-2 lost 25 ps from this estimate to
the final extraction), leaves little room for the 350 ps limit, and skew
rises to 68 ps. In t10 to t13 the latest sink is the same register,
u_regs.trob[40], and every other tap is padded towards it.

None of t9 to t13 was routed.

Delay below the gates (t14 to t16)
----------------------------------

In t9 to t13 the balance chains sat above the taps, in front of each gate,
where they toggle while the block idles. From t14 the chain of a gated tap
sits below its gate, at the gate's output (cells named ``NAME_gdelay_N``), so
it stops with the gate; only the ungated taps and the macro clock pins keep a
chain in front (``NAME_delay_N``). The first cell of each chain below a gate
is a BUFx4f in LVT, which takes the gate's load, and the rest are HB1xp67 in
LVT. The balance tolerance is 15 ps, and a branch of the lower level that
would serve a single tap is left out. Each trial ran the clock-tree stage on
full-2's placement at four threads, from a copy of the scripts, and was
judged by ``scripts/clock_tree.py`` on the tree (placement parasitics, clock
wires as M5) and the corrected estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk at SS, insertion and skew (ps)
     - always-on buffers, corrected estimate (mW)
     - hold cells after the stage
   * - t14
     - delay below the gates, 15 ps tolerance, LVT BUFx12f at the lower
       branch level
     - 348.9, 48.8
     - 2.05 (trunk 0.12, 51 branch 1.16, 37 ungated leaves 0.43, 9 macro
       0.23, 99 delay 0.12)
     - 1,495
   * - t15
     - t14 with SLVT BUFx16f at the lower branch level
     - 343.9, 49.4
     - 2.21
     - 1,396
   * - t16
     - t14 with LVT BUFx6f for the ungated leaves and the macro clock pins
     - 348.9, 48.8
     - 1.79 (ungated leaves 0.24, macro 0.19, delay 0.08)
     - 1,301

t14 put 433 delay cells, 700 leaf buffers and 328 gates (130 in the RTL, 198
copies by region) below the branches; at FF the clk tree measured 251.1 ps
of insertion and 53.1 ps of skew, and pclk 111.1 ps at SS. Setup WNS after the
stage's repair was 0.0 ps and hold +2.9 ps at FF. At TT the clock pins of 59
gates had more than 55 ps of slew (up to 93 ps) behind the LVT branch buffers,
while no register clock pin passed 55 ps; the limit of 60 ps applies to every
clock pin, so the gates' slew is a weakness of t14 to be checked on the
routed tree. t15's SLVT lower level is 5 ps faster, and t16's smaller
buffers on the ungated leaves and macros cut 0.26 mW without moving the
insertion.

The latest taps set the insertion: the gate of the accumulator's fourth delay
stage (about 260 ps to its clock input), the output FIFO's slots and the
matcher's reference row banks. The upper tree, about 250 ps from the pin to
those gates' inputs, is most of the insertion.

flow/cts.tcl now builds t15 and t16 together (SLVT lower branch level, LVT
BUFx6f ungated leaves and macro buffers); the pair was not tried as a trial
of its own, and run full-3 is its first full run. By the full-2 breakdown
(clock gates 0.49 mW and flip-flops 0.48 mW at idle, about 0.12 mW else) idle
would come to about 2.7 mW, some 12% of full load, if the routed tree keeps
the estimate's proportion.

Gate clock-pin slew (t17 and t18)
---------------------------------

Run full-3's tree (runs/full-3.rst) put 27 gate clock pins over 55 ps at TT, up to
89.6 ps at u_weight.u_factor_gate, while no register clock pin passed
50.3 ps. The worst pins hang on three lower branch buffers that drive 11 or
12 gates each; the worst, clk_branch_0_20 at (92.4, 23.5), stands at the
corner of its taps' bounding box nearest its driver and reaches gates up to
36 um away, each on a wire of its own. Two trials ran the clock-tree stage on
full-3's placement at three threads with a tighter span for the lower branch
level:

.. list-table::
   :header-rows: 1

   * - trial
     - lower branch span
     - lower and upper branch buffers
     - clk at SS, insertion and skew (ps)
     - gate pins over 55 ps at TT, worst (ps)
     - always-on, estimated (mW)
   * - full-3
     - 80 um
     - 38 and 12
     - 343.9, 46.2
     - 27, 89.6
     - 1.95
   * - t17
     - 50 um
     - 49 and 15
     - 344.9, 46.5
     - 10, 89.1
     -
   * - t18
     - 60 um
     - 46 and 16
     - 342.6, 45.6
     - 19, 89.6
     - 2.14

A tighter span cuts the number of slow gate pins but not the worst: in both
trials the buffer of the worst group stands at (92.4, 23.2 or 23.5) with 11
gates, the farthest 36 um away, as in full-3. Why the halving leaves that
group whole at a 50 um span was not examined. Both trials also ended the stage with
setup at -71.2 and -67.5 ps at SS after the hold repair (full-3: +0.2 ps).
Neither was taken. The cause to remove is the buffer's place at the corner
of its taps.

Lower branch buffers at the centre (t19)
----------------------------------------

t19 keeps the 80 um span and leaves each lower branch buffer at the centre of
its taps, where it was first placed, instead of moving it to the corner of
their bounding box nearest its driver; the upper branch buffers still move.
It ran the clock-tree stage on full-3's placement at three threads.

.. list-table::
   :header-rows: 1

   * - figure
     - full-3
     - t19
   * - clk at SS, insertion and skew (ps)
     - 343.9, 46.2
     - 341.5, 44.1
   * - clk at FF, insertion and skew (ps)
     - 250.6, 51.7
     - 240.1, 38.4
   * - pclk at SS, insertion and skew (ps)
     - 110.5, 27.1
     - 111.7, 27.0
   * - gate clock pins over 55 ps at TT, worst (ps)
     - 27, 89.6
     - 0, 47.4
   * - register clock pins over 55 ps at TT, worst (ps)
     - 0, 50.3
     - 0, 50.3
   * - balance delay cells (below gates, above taps)
     - 453, 90
     - 339, 63
   * - always-on buffers, estimated (mW)
     - 1.95
     - 1.99
   * - hold cells after the stage
     - 1,315
     - 1,182
   * - setup WNS after the stage (ps)
     - +0.2
     - -1.1

The gates' clock pins are under 55 ps, the insertion and the balance delay
are lower, and the always-on estimate rises by 2%. The setup miss of 1.1 ps
after the stage is for the global-route stage's repair. t19 is taken into the
flow, and run full-4 builds it.
