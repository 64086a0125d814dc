area-3: the frozen units through global route
=============================================

The RTL of release 2.0 at commit a34de05 (four lanes), which the freeze
changes only by two selects that Icarus Verilog can elaborate (run area-4),
with its recipe, outline and grid, ``make global-route THREADS=8`` and then
``make place``
(report and pictures), ``make tree-reports``, ``make grt-slack`` and the
global-route pictures, from a build folder whose synthesis changed with the
two fixes since run area-2: the normalizer's nibble register and DR-22's cut
window. The run's flow files equal those of commit 4e00038, which only adds
``make place-slack``; that target gave the shift mode's placed slack below.

.. list-table::
   :header-rows: 1

   * - stage
     - cells without taps
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - synthesis
     - 42,185
     -
     -
     - 9,420 flip-flops, 172 clock gates, 4,357 inverters, 161 buffers;
       SLVT 1.6%; 95.92% of flip-flops gated (9,036 of 9,420)
   * - floorplan
     -
     -
     -
     - 7,109.1 um2 of cells with scan flip-flops, 8,449.2 um2 of macros,
       core 170.10 um (53.8%), die 174.42 um (30,422 um2)
   * - placement
     - 46,325
     - -19.9 before repair, +4.7 after; +1.8 after detailed placement
       (ideal clocks); shift mode +6,718.1
     - -126.1 (not repaired before the tree)
     - 2,951 repair buffers, 643 tie cells, 385 port buffers; SLVT 1.5%;
       every floorplan and scan item passes
   * - clock tree
     - 49,869
     - +0.6
     - +4.8
     - 1,595 hold cells from hold repair, 216 region copies of gates
   * - global route
     - 50,214
     - +0.9 (functional mode, router's wires); shift mode +6,809.9
     - +7.7; shift mode +9.2
     - overflow 0 on every layer, 344 hold cells added

The shift mode's figures and release 2.0's placed slack come from ``make
place-slack`` and ``make grt-slack``, on the placement estimate. On that
estimate the functional mode after global route has +26.7 ps of setup at SS
and +5.2 ps of hold at FF, against +0.9 and +7.7 on the router's wires.

Clock tree
----------

.. code-block:: text

   clock_tree: PASS clk ss sinks 9344 (macro pins 13) insertion 348.0 ps skew 47.4 ps
   clock_tree: PASS clk ff sinks 9344 (macro pins 13) insertion 242.5 ps skew 43.4 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 112.7 ps skew 28.9 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 70.9 ps skew 19.3 ps
   tree: flip-flop clock-pin slew at TT worst 45.1 ps at u_acc.g_queue[3].entry[17]$_DFF_P_/CLK, 9420 pins
   tree: gate clock-pin slew at TT worst 47.2 ps at u_matcher.g_lane[0].u_lane.u_operand_gate.u_icg_region_15/CLK, 388 gates
   tree: macro clock-pin slew at TT worst 83.3 ps at u_acc_bank3.u_macro/wclk, 13 pins
   tree: test-enable slew at SS worst 84.2 ps at u_acc.g_lane[0].u_lane.u_lane_gate.u_icg/SE, 388 gates

Insertion meets the 350 ps limit at SS by 2.0 ps. The latest sinks are the
80 column-alignment registers of ``u_acc.u_align.u_shift_gate``'s first
region copy, placed in the east strip at (159.9, 101.8), 97 ps below their
gate. Release 1.1's tree measured 345.4 ps at the same stage and 309.9 ps
after extraction, so the margin is expected to grow, but it is thin until a
routed 2.0 layout measures it. Skew is 47.4 ps at SS and 43.4 ps at FF
against 80 ps. The worst flip-flop clock pin has 45.1 ps of slew at TT on the
placement estimate, against 50.6 ps for release 1.1's tree on the same
estimate (54.5 ps after extraction), so the margin to 60 ps is not thinner
than release 1.1's. The macro clock pins, which release 1.1 also had at 82.1
ps on this estimate, are not register pins of the 60 ps limit. The test
enable has 84.2 ps of slew at SS against 250 ps.

Placement and global route
--------------------------

.. image:: area-3-place-layout.png
.. image:: area-3-grt-congestion.png

Global route uses 18.5% of all tracks (M2 38.9%, M3 34.9%, M4 22.0%, M5
9.0%, M6 12.5%, M7 0.9%), against 17.8% for release 1.1, with no overflow.
The busiest area is again the mouth of the luma channel. The five worst
setup paths after global route all pass and end in the weight unit:

.. code-block:: text

   Startpoint: u_weight.gain_digit[2]$_DFF_P_                      Endpoint: u_weight.level[10]$_SDFF_PP1_         0.9 slack (MET)
   Startpoint: u_weight.g_robust[2].u_robust_table.value[1]$_DFF_P_ Endpoint: u_weight.pw[26]$_DFF_P_               1.3 slack (MET)
   Startpoint: u_acc.difference[25]$_DFF_P_                        Endpoint: u_weight.robust_product[53]$_DFF_P_   1.8 slack (MET)
   Startpoint: u_acc.difference[3]$_DFF_P_                         Endpoint: u_weight.robust_product[107]$_DFF_P_  2.3 slack (MET)
   Startpoint: u_weight.gain_digit[2]$_DFF_P_                      Endpoint: u_weight.level[7]$_SDFF_PP1_          2.5 slack (MET)

The nibble register moved the normalizer's worst path from -10.8 ps in run
area-2 to +0.9 ps.

Projected placed size
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - synthesis
     - global route
   * - flip-flops
     - 9,420
     - 9,420
   * - clock gates
     - 172
     - 388
   * - logic
     - 28,073
     - 28,074
   * - inverters
     - 4,357
     - 4,357
   * - buffers
     - 161
     - 5,051
   * - hold cells
     - 0
     - 2,279
   * - tie cells
     - 2
     - 645
   * - total
     - 42,185
     - 50,214

Release 1.1's hold ECO added 94 cells after global route, so release 2.0
projects to about 50,300 placed cells, against the target of at most 55,000
and the architecture's estimate of about 50,000. By unit at synthesis the
matcher has 20,045 cells against 21,000 at five lanes, the weight unit 9,190
against 4,000, the accumulator 6,686 against 13,000, the drain 2,081 against
1,500, the ingest 1,784 against 3,000, and the registers and bridge 1,935
against 3,500. The weight unit and the drain stay above their estimates: the
weight unit's four robustness products and lookups run at the accumulator's
rate of four pairs a cycle, and the drain's queue keeps twelve beats.

The sign-off command's ``equiv`` and ``rtl`` checks pass on this run's
global-route database against commit a34de05, with 104 of 30,120 compare
points of the weight unit's lookups resting on 20,000 random cycles.

What was not run: detailed routing, the ECO, extraction, sign-off, power
and the static drop.
