full-2: second pass from the RTL to GDS
=======================================

``make global-route``, ``make route`` and ``make final`` from an empty build
folder, on a copy of the repository whose stage inputs equal commit a0ad157
(clock tree of trial t8 in runs/cts-3.rst, port buffers, restitched scan
chains, the hold ECO stage). Placement, the clock tree and global routing ran
with 8 threads, detailed routing and the final stage with 14. A first
sign-off run found 14 test-enable pins over the slew limit, so the ECO stage
gained a slew repair (commit 4ee3017) and ran again on the same routed
database, and the final stage, the views and the sign-off run followed at
commit eddcf5a.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 120 s
     - 63,021 cells, as in full-1
   * - floorplan
     - 103 s
     - as in full-1
   * - placement
     - 592 s
     - 186 input and 199 output port buffers
   * - clock tree
     - 791 s
     - 673 gate copies, 36 ungated leaves, 1,126 delay buffers, 1,333 hold
       cells; setup WNS +0.1 ps, hold WNS +3.8 ps
   * - global route
     - 1,057 s
     - no overflow, 338 more hold cells, setup WNS +0.1 ps, hold WNS
       +9.7 ps
   * - detailed route
     - 1,568 s
     - no marker after 7 passes
   * - hold ECO
     - 1,400 s, then 2,619 s with 6 threads
     - first 92 cells, hold +3.1 ps at FF; then 3 slew buffers and 96
       HB4xp67, no marker, hold +9.5 ps at FF
   * - final views and GDS
     - about 300 s
     - setup WNS +34.0 ps at SS, hold WNS +9.5 ps at FF with the flow's
       extraction, no slew or capacitance violation

Clock tree
----------

``scripts/clock_tree.py`` on ``4_cts.odb`` (placement parasitics, clock wires
as M5):

.. code-block:: text

   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 314.3 ps skew 36.4 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 223.1 ps skew 31.3 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 103.3 ps skew 22.5 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 64.6 ps skew 13.2 ps

The stage repeated trial t8 exactly (the same 1,333 hold cells and slack), as
the placement was the same as t1's.

Routing
-------

Global routing used 17.7% of the capacity (M2 41.4%, M3 34.5%) without
overflow, against 17.9% in full-1, and its repairs took 15 minutes against
36. Detailed routing fell from 12,999 markers after the first pass to 1,395,
809, 44, 2, 2 and 0, at about 8 minutes a pass for the first two with 14
threads (11.5 GB), against 27 minutes and 26 GB in full-1. The trunk rule at
the default width left no marker.

.. code-block:: text

   flow: detailed route done, 0 violations         1548 s

.. image:: full-2-congestion.png

Hold ECO
--------

The first sign-off run, on the first ECO's layout, passed slack but failed
the slew limit at 14 pins:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst u_drain.u_fifo.g_slot[6].u_slot_gate.u_icg_leaf_15/SE 0.3384 ns (at most 0.32)

The copies of the clock gates joined the test-enable nets after placement,
and the extracted wires pushed a few of those nets over. The ECO stage now
runs the resizer's electrical repair with the test ports free before the
hold repair:

.. code-block:: text

   eco: before    SS setup WNS   34.1 ps, hold WNS    8.2 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: before    TT setup WNS  176.3 ps, hold WNS   10.0 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: before    FF setup WNS  248.7 ps, hold WNS    0.4 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: 15 slew and 0 capacitance violations before
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   eco: 0 slew and 0 capacitance violations after
   [INFO RSZ-0046] Found 93 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 96 hold buffers.
   eco: routing markers 0 before, 0 after
   eco: after     SS setup WNS   34.0 ps, hold WNS   30.4 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     TT setup WNS  176.3 ps, hold WNS   18.1 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     FF setup WNS  248.8 ps, hold WNS    9.5 ps TNS     0.0 ps, 0 hold endpoints failing

No endpoint missed hold after routing, so the ECO only restored the 10 ps
margin at 93 endpoints. The second run shared the machine with the sign-off
run and took 44 minutes at six threads, 34 of them in the incremental
detailed route.

Sign-off
--------

The first ``make signoff`` ran in a clean clone of commit a0ad157 on the
first ECO's layout. It failed electrical (the 14 slew pins above), rebuilt
(the views were still full-1's) and, for stale rows of signoff/pending,
routing, drc, slack and clocks: every other item passed, hold included.

After the second ECO, ``make views`` wrote the views from the new final
database, commit eddcf5a took them in with the pending rows brought up to
date, and ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran in a
clean clone of eddcf5a whose build folder held this run's stages. make found
every stage up to date and ran the command, the idle and half-rate power
checks and the own checks side by side (about 45 minutes; the rtl check
took 43 of them).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 798 s
   PASS  slack        36 of 36 items passed, 802 s
   PASS  clocks       16 of 16 items passed, 1414 s
   PASS  ir           2 of 2 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 1543 s
   PASS  routing      6 of 6 items passed, 1656 s
   PASS  rtl          7 of 7 items passed, 2557 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dianthus: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own: clock_tree PASS
   own: four_state PASS
   own: gating_share PASS
   own: power_ratios FAIL
   own: scan_shift PASS
   own: slvt_share PASS
   own: utilization PASS

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - setup slack (worst corner)
     - +19.0 ps
     - +34.0 ps
   * - hold slack (worst corner)
     - -24.6 ps
     - +9.5 ps (FF)
   * - clk insertion and skew at SS (own script)
     - 483.2 ps, 68.6 ps
     - 288.8 ps, 48.2 ps
   * - clock-pin slew (worst register pin)
     - 78.4 ps
     - 49.5 ps
   * - routing and DRC markers
     - 21 and 23
     - 0 and 0
   * - placed cells, cell area
     - 79,291, 10,470.9 um2
     - 68,626, 9,467.2 um2
   * - hold cells
     - 11,941
     - 1,767
   * - static IR drop
     - 1.92%
     - 1.90%
   * - SLVT share
     - 10.8%
     - 13.1%
   * - standard-cell power, full, idle, half rate (TT)
     - 25.68, 3.06, 14.68 mW
     - 23.37, 5.70, 14.80 mW
   * - idle and half-rate ratios
     - 11.9%, 57.2%
     - 24.4%, 63.4%

The power ratios are the one regression, and runs/cts-4.rst breaks the idle
power down by kind. ``scripts/clock_tree.py`` with the three corners' SPEF
gives clk 288.8 / 48.2 ps at SS, 230.1 / 36.1 ps at TT and 204.3 / 34.4 ps at
FF, and pclk 104.5 / 24.3 ps at SS. The views of commit eddcf5a equal the
rebuilt ones (the rebuilt check).

.. image:: full-2-layout.png

.. image:: full-2-clock-tree.png

``make check-floorplan`` on full-2's placed database, after the sign-off
run:

.. code-block:: text

   PASS  utilization at floorplan     53.8% of a 178.74 x 178.74 um core
   PASS  pin sides                    all 422 ports on their edges
   PASS  scan chains                  9 chains over 9300 of 9300 scan flip-flops, 0 faults

Not done: the views were written from the SDC copies but not read back on
full-2's layout, and no second sign-off seed was drawn for the DRC deck's
windows.
