full-4: the release layout
==========================

``make global-route THREADS=8``, ``make eco THREADS=14`` and ``make views
THREADS=14`` at commit 4bed0ab (the tree of trial t19 in runs/cts-4.rst:
full-3's tree with each lower branch buffer at the centre of its taps), in a
build folder that took synthesis, the floorplan and placement from full-3
(the same stage inputs, so make found them up to date). Global and detailed
routing shared the machine with full-3's last stages and its power checks,
so their times are longer than full-3's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - from full-3
     - 63,021 cells at synthesis
   * - clock tree
     - 439 s
     - 130 gates with 198 region copies, 700 leaf buffers, 37 ungated
       leaves, 38 and 12 branch buffers, 402 delay cells, 1,182 hold cells;
       setup WNS -1.1 ps, hold WNS +2.9 ps (as trial t19)
   * - global route
     - 1,590 s
     - no overflow (17.8% of the capacity, M2 41.1%, M3 34.0%), 497 more hold
       cells, setup WNS +0.1 ps, hold WNS +8.3 ps
   * - detailed route
     - 1,744 s
     - 12,259, 1,436, 903, 40 and 0 markers after the 5 passes
   * - hold ECO
     - 1,481 s
     - 18 slew violations repaired (3 buffers), 67 HB4xp67; no marker
   * - final views and GDS
     - 400 s
     - setup WNS +24.1 ps at SS, hold WNS +9.9 ps at FF with the flow's
       extraction, no slew or capacitance violation

The final netlist has 68,006 cells, 1,746 of them hold cells (1,182 at the
tree, 497 at global routing, 67 in the ECO), against 1,767 in full-2.

.. code-block:: text

   eco: before    SS setup WNS   21.3 ps, hold WNS    6.3 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: before    TT setup WNS  157.3 ps, hold WNS    1.1 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: before    FF setup WNS  232.3 ps, hold WNS   -4.2 ps TNS    -4.2 ps, 1 hold endpoints failing
   eco: 18 slew and 0 capacitance violations before
   eco: 0 slew and 0 capacitance violations after
   eco: routing markers 0 before, 0 after
   eco: after     SS setup WNS   21.3 ps, hold WNS   24.8 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     TT setup WNS  157.2 ps, hold WNS   15.7 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     FF setup WNS  232.3 ps, hold WNS    9.9 ps TNS     0.0 ps, 0 hold endpoints failing

.. image:: full-4-layout.png

.. image:: full-4-congestion.png

Clock tree
----------

.. image:: full-4-clock-tree.png

The tree as built, from the tree stage's log:

.. code-block:: text

   flow: 130 clock gates in SLVT with 198 region copies    20 s
   flow: 700 leaf buffers below the gates            21 s
   flow: 36 ungated leaves on clk                    21 s
   cts: clk branch level 0, 38 buffers
   cts: clk branch level 1, 12 buffers
   cts: balance round 0, 354 delay buffers, latest sinks clk 341.5 pclk 111.7 ps
   cts: balance round 1, 48 delay buffers, latest sinks clk 341.5 pclk 111.7 ps
   cts: setup WNS -1.1 ps TNS -1.1 ps at SS, hold WNS 2.9 ps TNS 0.0 ps at FF, 1182 hold cells

``scripts/clock_tree.py`` on the final database with its SPEF, in the sign-off
run (SS and FF) and alone with ``--corners tt``:

.. code-block:: text

   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 309.5 ps skew 49.6 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 213.1 ps skew 37.4 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 113.7 ps skew 29.6 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 72.4 ps skew 20.2 ps
   clock_tree: PASS clk tt sinks 9224 (macro pins 13) insertion 244.3 ps skew 38.4 ps
   clock_tree: PASS pclk tt sinks 89 (macro pins 0) insertion 86.6 ps skew 23.4 ps

The sign-off command's slew item counts the 9,300 register clock pins
(worst 55.7 ps at TT). A slew report of every clock-gate clock pin at TT on
the final database with its SPEF, written for this record and not part of
the flow, gave the worst at 49.6 ps (u_ingest.g_half[0].u_half_gate.u_icg),
none over 55 ps; on full-3's tree it had been 89.6 ps before routing.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a clean clone
of commit efb7396 whose build folder held full-4's stages. make found every
stage up to date by content, wrote the GDS and the views again because their
rules go by date (the clone's scripts were newer), and ran the command, the
idle and half-rate power checks and the own checks side by side, in about
51 minutes (the rtl check took 40 of them).

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  bench        16 of 16 items passed, 187 s
   PASS  clocks       16 of 16 items passed, 1182 s
   PASS  constrained  19 of 19 items passed, 1182 s
   PASS  corners      11 of 11 items passed, 625 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  crossings    9 of 9 items passed, 488 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  exceptions   3 of 3 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 789 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  grid         7 of 7 items passed, 388 s
   PASS  ir           2 of 2 items passed, 1292 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 571 s
   PASS  macros       15 of 15 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 1419 s
   PASS  parasitics   3 of 3 items passed, 622 s
   PASS  placement    4 of 4 items passed, 451 s
   PASS  power        4 of 4 items passed, 922 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  routing      6 of 6 items passed, 1169 s
   PASS  rtl          7 of 7 items passed, 2411 s
   PASS  sdc          21 of 21 items passed, 1183 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  structure    7 of 7 items passed, 84 s
   SIGNOFF PASS dianthus: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own: clock_tree PASS
   own: four_state PASS
   own: gating_share PASS
   own: power_ratios PASS
   own: scan_shift PASS
   own: slvt_share PASS
   own: utilization PASS

The power ratios, from the three power checks on the final netlist with its
SPEF at TT:

.. code-block:: text

   power_ratios: full total 70.5833 mW, macros 47.8632 mW, standard cells 22.7201 mW
   power_ratios: idle total 50.4145 mW, macros 47.6371 mW, standard cells 2.7774 mW
   power_ratios: half total 60.7775 mW, macros 47.7507 mW, standard cells 13.0268 mW
   power_ratios: idle/full 12.22% (test=idle over test=workload), at most 15%
   power_ratios: half/full 57.34% (test=half_rate over test=workload), at most 60%
   power_ratios: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - full-2
     - full-4
   * - clk insertion and skew at SS, final (ps)
     - 288.8, 48.2
     - 309.5, 49.6
   * - setup WNS at SS (ps)
     - +34.0
     - +20.7
   * - hold WNS at FF (ps)
     - +9.5
     - +9.9
   * - hold cells
     - 1,767
     - 1,746
   * - placed cells
     - 68,626
     - 68,006
   * - standard-cell power, full load, idle, half rate (mW)
     - 23.37, 5.70, 14.80
     - 22.72, 2.78, 13.03
   * - idle and half-rate ratios
     - 24.4%, 63.4% (fail)
     - 12.2%, 57.3% (pass)
   * - clock part at idle (mW)
     - 5.09
     - 2.17
   * - static drop, VDD (%)
     - 1.90
     - 1.90
   * - worst register clock-pin slew at TT (ps)
     - 49.5
     - 55.7

Release run
-----------

``signoff run signoff/dianthus.toml --release -j 12`` followed on the same
clone and database, and took about 44 minutes. signoff/pending at efb7396
still held the project's own power-ratio row next to the placed-size row;
the command does not judge the project's own rows, and the power-ratio row
was removed after these runs, since both ratios pass. The record check now compared
the figures with the runs/signoff.csv just written:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  bench        16 of 16 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 1320 s
   PASS  constrained  19 of 19 items passed, 1320 s
   PASS  corners      11 of 11 items passed, 678 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  crossings    9 of 9 items passed, 601 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  electrical   13 of 13 items passed, 664 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  exceptions   3 of 3 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 602 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  grid         7 of 7 items passed, 556 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 694 s
   PASS  macros       15 of 15 items passed, 1066 s
   PASS  mutants      2 of 2 items passed, 1506 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  placement    4 of 4 items passed, 462 s
   PASS  power        4 of 4 items passed, 1008 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1506 s
   PASS  rtl          7 of 7 items passed, 2513 s
   PASS  sdc          21 of 21 items passed, 1321 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  slack        36 of 36 items passed, 677 s
   PASS  structure    7 of 7 items passed, 100 s
   SIGNOFF PASS dianthus: 30 passed; not applicable: frozen, antenna, levels, faults
