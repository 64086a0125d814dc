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

SAD_LANES is 3. Every lane count lands above 50,000, so the smallest is the
nearest. It still meets the window interval: all twelve bench runs pass at
three lanes with ``FIGURE window_cycles 160``. The block remains about 40%
above the planned size, which is listed as open in the README.
