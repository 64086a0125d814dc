area-4: the RTL freeze of 2.0 through global route
==================================================

The RTL freeze of release 2.0 is commit 8276383. It differs from run
area-3's commit a34de05 by two selects written so that Icarus Verilog can
elaborate them, after the four-state simulation of CI failed to compile the
RTL. Function is the same, but the mapping moved: 42,088 cells at synthesis
against 42,185. The layout was therefore built again from synthesis, ``make
global-route THREADS=8`` and then ``make place``, ``make tree-reports``,
``make grt-slack``, ``make place-slack`` and the global-route pictures, on
commit 8276383 from a build folder that held only its synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - cells without taps
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - synthesis
     - 42,088
     -
     -
     - 9,420 flip-flops, 172 clock gates, 4,335 inverters, 161 buffers;
       SLVT 1.8%; 95.92% of flip-flops gated (9,036 of 9,420)
   * - floorplan
     -
     -
     -
     - 7,105.9 um2 of cells with scan flip-flops, 8,449.2 um2 of macros,
       core 170.10 um (53.8%), die 174.42 um (30,422 um2)
   * - placement
     - 46,128
     - -16.6 before repair, +4.5 after; -1.6 after detailed placement
       (ideal clocks); shift mode +7,394.8
     - -126.2 (not repaired before the tree)
     - 643 tie cells, 385 port buffers; SLVT 1.6%; every floorplan and scan
       item passes
   * - clock tree
     - 49,381
     - +0.6
     - +4.1
     - 1,570 hold cells from hold repair, 231 region copies of gates
   * - global route
     - 49,761
     - 0.0 (functional mode, router's wires); shift mode +6,873.7
     - +9.8; shift mode +4.1
     - overflow 0 on every layer, 377 hold cells added

The shift mode's figures come from ``make place-slack`` and ``make
grt-slack``, on the placement estimate. On that estimate the functional
mode after global route has +23.0 ps of setup at SS and -4.2 ps of hold at
FF (TNS -17.1 ps), against 0.0 and +9.8 ps on the router's wires, which the
flow's hold repair works on. Hold is repaired again by the ECO on the routed
database, so the estimate's figure is counted here and not repaired.

Clock tree
----------

.. code-block:: text

   clock_tree: PASS clk ss sinks 9344 (macro pins 13) insertion 327.9 ps skew 44.8 ps
   clock_tree: PASS clk ff sinks 9344 (macro pins 13) insertion 231.1 ps skew 43.0 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 112.3 ps skew 28.6 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 70.7 ps skew 19.1 ps
   tree: flip-flop clock-pin slew at TT worst 44.5 ps at u_acc.g_queue[2].entry[0]$_DFF_P_/CLK, 9420 pins
   tree: gate clock-pin slew at TT worst 44.9 ps at u_weight.u_product_gate.u_icg_region_1/CLK, 403 gates
   tree: macro clock-pin slew at TT worst 75.6 ps at u_acc_bank0.u_macro/wclk, 13 pins
   tree: test-enable slew at SS worst 76.8 ps at u_matcher.g_lane[0].u_lane.u_difference_gate.u_icg_region_1/SE, 403 gates

Insertion is 327.9 ps at SS against 350 ps, and the latest sinks are a lane's
operand registers at (56.3, 160.9), under the luma store. Run area-3's tree
ended at 348.0 ps on the column-alignment registers in the east strip, so
the insertion moves by 20 ps with the placement of a few groups; it stays a
figure to watch. The worst flip-flop clock pin has 44.5 ps of slew at TT on
the placement estimate, against 50.6 ps for release 1.1's tree on the same
estimate and 54.5 ps for release 1.1 after extraction, so the margin to 60
ps is not thinner than release 1.1's. The macro clock pins had 82.1 ps on
this estimate in release 1.1 too. The test enable has 76.8 ps of slew at SS
against 250 ps.

Placement and global route
--------------------------

.. image:: area-4-place-layout.png
.. image:: area-4-grt-congestion.png

Global route uses 18.5% of all tracks (M2 39.0%, M3 35.2%, M4 22.3%, M5
8.9%, M6 11.7%, M7 0.8%), against 17.8% for release 1.1, with no overflow.
The busiest area is the mouth of the luma channel, as in runs outline-1 to
area-3. The worst setup paths after global route pass and end in the weight
unit, which runs its robustness products and lookups at four pairs a cycle:

.. code-block:: text

   Startpoint: u_weight.g_robust[0].u_robust_table.value[2]$_DFF_P_  Endpoint: u_weight.pw[8]$_DFF_P_               0.0 slack (MET)
   Startpoint: u_weight.g_robust[3].u_robust_table.value[2]$_DFF_P_  Endpoint: u_weight.pw[35]$_DFF_P_              0.1 slack (MET)
   Startpoint: u_acc.difference[14]$_DFF_P_                          Endpoint: u_weight.robust_product[80]$_DFF_P_  1.7 slack (MET)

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
     - 403
   * - logic
     - 27,998
     - 27,999
   * - inverters
     - 4,335
     - 4,335
   * - buffers
     - 161
     - 4,842
   * - hold cells
     - 0
     - 2,117
   * - tie cells
     - 2
     - 645
   * - total
     - 42,088
     - 49,761

Release 1.1's hold ECO added 94 cells after global route, so release 2.0
projects to about 49,900 placed cells, against the target of at most 55,000
and the architecture's estimate of about 50,000. The standard-cell area after
global route is 8,054.5 um2. By unit at synthesis the matcher has 20,045
cells against 21,000 at five lanes, the weight unit 9,100 against 4,000, the
accumulator 6,686 against 13,000, the drain 2,081 against 1,500, the ingest
1,777 against 3,000, and the registers and bridge 1,935 against 3,500. The
weight unit and the drain stay above their estimates: the weight unit's four
robustness products and lookups run at four pairs a cycle, and the drain's
queue keeps twelve beats.

The locked bench passes on this RTL (16 of 16 items, 160 cycles a window,
in the CI run of this commit) and on its synthesized netlist (12 gate-level
runs; the item for the final netlist cannot run before routing), coverage
is 99.8% of lines and 98.5% of branches, the mutant draw catches 28 of 30
and 18 of 20, and the four-state simulation passes. The sign-off command's
``equiv`` and ``rtl`` checks pass on this run's global-route database, with
105 of 30,120 compare points of the weight unit's lookups resting on 20,000
random cycles.

What was not run: detailed routing, the ECO, extraction, sign-off, power
and the static drop.
