area-2: the four-lane design through global route
=================================================

The first run of release 2.0's units, recipe and outline together, at
SAD_LANES = 4 (commit 44a948f with the arrangement and grid of 00f7d13),
``make global-route THREADS=8`` from an empty build folder. It decided the
lane count with runs lanes-3 and lanes-5 (runs/sizing.rst), and it found
the one path that the freeze then fixed.

.. list-table::
   :header-rows: 1

   * - stage
     - cells without taps
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - synthesis
     - 41,302
     -
     -
     - 9,416 flip-flops, 172 clock gates, SLVT 2.0%
   * - floorplan
     -
     -
     -
     - 7,041.5 um2 of cells with scan flip-flops, 8,449.2 um2 of macros,
       core 169.56 um
   * - placement
     - 45,224
     - -66.6 before repair, +0.14 after (ideal clocks)
     -
     - 2,860 repair buffers, 643 tie cells, 385 port buffers
   * - clock tree
     - 48,634
     - +0.1
     - +4.2
     - 1,484 hold cells; 237 region copies of gates
   * - global route
     - 49,133
     - -10.8, TNS -51.8
     - +8.0
     - overflow 0, 489 hold cells added

The clock tree meets every limit of the specification over every sink with
the 13 macro clock pins (``scripts/clock_tree.py`` and ``make
tree-reports``, on the placement estimate):

.. code-block:: text

   clock_tree: PASS clk ss sinks 9340 (macro pins 13) insertion 336.8 ps skew 48.0 ps
   clock_tree: PASS clk ff sinks 9340 (macro pins 13) insertion 233.0 ps skew 41.7 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 111.7 ps skew 28.0 ps
   tree: flip-flop clock-pin slew at TT worst 45.6 ps at u_matcher.g_lane[1].u_lane.ref_sample[18]$_DFF_P_/CLK, 9416 pins
   tree: gate clock-pin slew at TT worst 45.6 ps at u_weight.g_robust[2].u_robust_table.u_value_gate.u_icg/CLK, 409 gates
   tree: macro clock-pin slew at TT worst 75.6 ps at u_acc_bank0.u_macro/wclk, 13 pins
   tree: test-enable slew at SS worst 82.8 ps at u_acc.g_lane[0].u_lane.u_lane_gate.u_icg/SE, 409 gates

By the same estimate release 1.1's tree database gives 50.6 ps at the worst
flip-flop clock pin at TT, 37.7 ps at the worst gate and 82.1 ps at the worst
macro clock pin, and sign-off measured 54.5 ps at the worst register clock
pin on its routed layout. The estimate does not replace that measurement,
but the four-lane tree is not thinner than release 1.1's at the same stage.

Global route has no overflow, with 18.4% of all tracks used (M2 38.2%, M3
35.2%, M4 21.8%), against 17.8% for release 1.1. The map shows the mouth of
the luma channel as the busiest area, as in run outline-1.

.. image:: area-2-place-layout.png
.. image:: area-2-grt-congestion.png

Every setup path that fails after global route starts at the gain register
and ends at the normalizer's level register:

.. code-block:: text

   Startpoint: u_regs.noise_gain[3]$_SDFFE_PP0P_   Endpoint: u_weight.level[10]$_SDFF_PP1_   -10.8 slack (VIOLATED)
   Startpoint: u_regs.noise_gain[3]$_SDFFE_PP0P_   Endpoint: u_weight.level[9]$_SDFF_PP1_     -9.6 slack (VIOLATED)
   Startpoint: u_regs.noise_gain[3]$_SDFFE_PP0P_   Endpoint: u_weight.level[8]$_SDFF_PP1_     -8.9 slack (VIOLATED)

The path selects the step's gain nibble from the gain register across the
block (105 ps in two gates), then takes the 20x4 product, the 24-bit sum and
the saturation, about 860 ps of logic, and the launch register's clock
arrives 68 ps after the capture register's. The normalizer now registers
each step's nibble a cycle ahead on its own step clock (commit de1e9a0), so
the product starts from a local register; run area-3 has the result.

On the placement estimate (``make grt-slack``), which is more optimistic than
the router's wires, the functional mode has +16.7 ps of setup at SS and the
shift mode +6,930.1 ps at SS (10 ns period); hold is +5.9 ps and +8.6 ps at
FF. Detailed routing was not run.
