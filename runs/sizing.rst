Sizing: SAD_LANES
=================

SAD_LANES is set once, to the lane count whose projected placed size after the
clock tree and repair comes nearest 50,000 cells (DR-11). The counts below come
from ``make synth SAD_LANES=N`` on the RTL of commit 33ad82e, and the growth
from the first placement at three lanes (run ``place-1``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - SAD_LANES
     - cells
     - flops
     - matcher cells
     - cell area (um2)
   * - 3
     - 62,848
     - 9,300
     - 27,391
     - 8,055
   * - 4
     - 66,900
     - 9,955
     - 31,577
     - 8,602
   * - 5
     - 67,538
     - 10,405
     - 32,252
     - 8,753

Four lanes cost almost as much as five, because a lane count that is not a
multiple of five needs an operand select in every lane. The units outside the
matcher are about 35,400 cells at every lane count, against the plan's 29,000: the
weight unit has 14,843 against 4,000 and the drain 4,057 against 1,500, while
the accumulator comes in under its estimate.

Projection
----------

Placement at three lanes (run ``place-1``) gave 64,594 cells from 62,848, a
growth of 2.8% in repair buffers and taps. The committed flow (run
``place-2``) gave 65,180 from 63,021, a growth of 3.4%. The review's budget adds 5,000 to
7,000 hold buffers and about 400 clock-tree cells.

.. list-table::
   :header-rows: 1

   * - SAD_LANES
     - synthesis
     - placed, projected
     - after tree and hold repair, projected
   * - 3
     - 62,848
     - 64,600
     - 71,000
   * - 4
     - 66,900
     - 68,800
     - 75,200
   * - 5
     - 67,538
     - 69,400
     - 75,800

Choice
------

Releases 1.0 and 1.1 use three lanes. Every lane count landed above 50,000,
so the smallest was the nearest. It meets the window interval: all twelve
bench runs pass at three lanes with ``FIGURE window_cycles 160``. The block
remained about 40% above the planned size.

Release 2.0
-----------

Release 2.0 rebuilds the units and the synthesis recipe from run area-1 (the
specification, section Planned size), so SAD_LANES is chosen again. The
counts below come from ``make synth SAD_LANES=N`` on the RTL and recipe of
commit 44a948f, and the placed counts from ``make cts SAD_LANES=N
THREADS=4`` with the flow of that commit, without taps. The RTL freeze adds
four flip-flops to the normalizer after these runs (run area-3). The runs
at four and five lanes were made before the power grid's strap pairs were
centred on the core (commit 00f7d13); the four-lane placement repeats cell
for cell with the centred grid in run area-2. Five lanes need no operand select, because each lane keeps one
dx, so they cost less than four.

.. list-table::
   :header-rows: 1

   * - SAD_LANES
     - synthesis
     - flip-flops
     - matcher
     - cell area (um2)
     - after placement
     - after the tree
     - projected placed
   * - 3
     - 37,618
     - 8,737
     - 15,952
     - 5,807
     - 41,371
     - 44,345
     - 44,900
   * - 4
     - 41,302
     - 9,416
     - 19,614
     - 6,355
     - 45,224
     - 48,634
     - 49,100
   * - 5
     - 40,914
     - 10,070
     - 19,215
     - 6,431
     - 44,642
     - 47,905
     - 48,400
   * - 6
     - 48,930
     - 10,774
     - 27,195
     - 7,484
     -
     -
     - about 58,100
   * - 7
     - 51,060
     - 11,447
     - 29,373
     - 7,875
     -
     -
     -
   * - 8
     - 54,268
     - 12,126
     - 32,547
     - 8,394
     -
     -
     -
   * - 9
     - 55,859
     - 12,794
     - 34,114
     - 8,729
     -
     -
     -
   * - 10
     - 54,820
     - 13,445
     - 33,043
     - 8,718
     -
     -
     - about 65,100

The projection adds to the count after the tree the 508 cells that global
route and the hold ECO added to release 1.1 (run area-1). For six and ten
lanes, which were not placed, it scales the placed growth of four lanes
(18.9% from synthesis to the tree) and adds the same 508.

SAD_LANES is 4: its projection, about 49,100, is the nearest to 50,000, ahead
of five lanes at about 48,400. Four lanes issue the last item of a window at
cycle 3 of the next slot (seven at three lanes), so the matcher's result
comes at cycle 17 in the workload run instead of 21, and the window store's
last read at cycle 154, six cycles ahead of its rewrite (the specification,
section Slot schedule). All bench runs pass at four lanes with ``FIGURE
window_cycles 160``, and ``make bench-lanes`` passes at five and ten.
