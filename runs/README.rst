Runs
====

Each row is one run of the flow from a committed state. Setup slack is at SS
with 5% OCV and 30 ps of uncertainty, with ideal clocks before the clock tree
and propagated ones after it; hold is at FF and is not repaired before the
clock tree. The slack of full-1, full-2 and full-4 is the sign-off command's, with
extracted parasitics, the worst over SS, TT and FF for hold. Overflow and DRC count are for global and detailed routing. Area
is the standard-cell area of the placed design, without taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-lanes
     - 33ad82e
     - synthesis at 3, 4 and 5 lanes
     -
     -
     -
     -
     -
     - 62,848 to 67,538
     - 8,055 to 8,753
     - sizing.rst
   * - area-1
     - 6d38cbe
     - synthesis to final, release 1.1 rebuilt for measurement
     -
     -
     -
     -
     -
     - 63,043 at synthesis, 68,067 final
     - 8,074 at synthesis
     - area-1.rst
   * - place-1
     - uncommitted flow, RTL b2ca287
     - placement, full effort
     - -2.4
     - -5.0
     - -140.3
     - not run
     - not run
     - 64,594
     - 8,999
     - place-1.rst
   * - place-2
     - c6462a9
     - placement, full effort
     - -5.3
     - -24.9
     - -140.6
     - not run
     - not run
     - 65,180
     - 9,208
     - place-2.rst
   * - ci-1
     - fc54c25
     - placement, quick effort (CI)
     - -171.8
     - -5,528.8
     - -140.8
     - not run
     - not run
     -
     -
     - ci-1.rst
   * - cts-1
     - 760cdc1 stage on the placement of c9bab84
     - clock tree, the tree builder's own
     - -73.9
     - -73.9
     - -4.8
     - not run
     - not run
     - 76,756
     -
     - cts-1.rst
   * - cts-2
     - 0ce29a7 stage with clusters of 16 in 30 um, placement of c9bab84
     - clock tree, own upper tree
     - 0.0
     - 0.0
     - +4.2
     - not run
     - not run
     -
     -
     - cts-1.rst
   * - full-1
     - 9d82ba2, final stage and sign-off b403e27
     - GDS and full sign-off (SIGNOFF FAIL)
     - +19.0
     - 0.0
     - -24.6
     - 0
     - 21 router, 23 deck
     - 79,291
     - 10,471
     - full-1.rst
   * - cts-3 (t3)
     - trial of 6f9081c's forerunner, placement t1
     - clock tree, gate copies at the leaves
     - -1.3
     - -1.3
     - +3.8
     - not run
     - not run
     -
     -
     - cts-3.rst
   * - cts-3 (t7)
     - trial, placement t1
     - clock tree, balance on the latest sinks
     - 0.0
     - 0.0
     - +3.8
     - not run
     - not run
     -
     -
     - cts-3.rst
   * - cts-3 (t8)
     - 6f9081c, placement t1
     - clock tree, lower branches by halving; taken into full-2
     - +0.1
     - 0.0
     - +3.8
     - not run
     - not run
     -
     -
     - cts-3.rst
   * - cts-4 (t9 to t13)
     - uncommitted variants of flow/cts.tcl, placement of full-2
     - clock tree only, power-aware variants, not routed
     -
     -
     -
     - not run
     - not run
     -
     -
     - cts-4.rst
   * - cts-4 (t14 to t16)
     - uncommitted variants of flow/cts.tcl, placement of full-2; the pair
       t15 and t16 taken into 0df08c5
     - clock tree only, delay below the gates, not routed
     - 0.0 to +0.3
     - 0.0
     - +2.9 (t14)
     - not run
     - not run
     -
     -
     - cts-4.rst
   * - full-2
     - a0ad157, ECO 4ee3017, sign-off eddcf5a
     - GDS and full sign-off (SIGNOFF PASS, power ratios fail)
     - +34.0
     - 0.0
     - +9.5
     - 0
     - 0 router, 0 deck
     - 68,626
     - 9,467
     - full-2.rst
   * - cts-4 (t17, t18)
     - uncommitted variants of flow/cts.tcl (lower branch span 50 and
       60 um), placement of full-3
     - clock tree only, gate clock-pin slew, not routed
     - -71.2, -67.5
     - -399.8, -376.3
     - +2.9
     - not run
     - not run
     -
     -
     - cts-4.rst
   * - cts-4 (t19)
     - variant of flow/cts.tcl taken into 4bed0ab, placement of full-3
     - clock tree only, lower branch buffers at their taps' centre
     - -1.1
     - -1.1
     - +2.9
     - not run
     - not run
     -
     -
     - cts-4.rst
   * - full-3
     - 0df08c5
     - GDS, power checks alone (not signed off)
     - +36.1
     - 0.0
     - +10.0
     - 0
     - 0 router
     - 68,283
     -
     - full-3.rst
   * - full-4
     - 4bed0ab, views and sign-off efb7396
     - GDS and full sign-off (SIGNOFF PASS, every own check passes);
       release 1.0
     - +20.7
     - 0.0
     - +9.9
     - 0
     - 0 router, 0 deck
     - 68,006
     - 9,425
     - full-4.rst
   * - rehearsal-1.0.1
     - b41d113, from an empty build folder at 8 threads
     - GDS and pictures (``make final``), no sign-off
     - +20.7
     - 0.0
     - +9.9
     - 0
     - 0 router
     - 68,006
     - 9,425
     - release-1.0.1.rst
   * - release-1.0.1
     - 58234e8, from an empty build folder at 8 threads
     - GDS and full sign-off (SIGNOFF PASS, release run SIGNOFF PASS, every own check passes); release 1.0.1
     - +20.7
     - 0.0
     - +9.9
     - 0
     - 0 router, 0 deck
     - 68,006
     - 9,425
     - release-1.0.1.rst
   * - full-5
     - RTL 99069ca, flow e97f9d9, from an empty build folder at 8 threads
     - GDS and full sign-off (SIGNOFF PASS, every own check passes, figures
       recorded); the macro clock gates of release 1.1, development build
     - +31.1
     - 0.0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 68,063
     - 9,431
     - full-5.rst
   * - full-6
     - full-5's stages to detailed routing, then the ECO with a 5% slew margin and sign-off, at 8 threads
     - GDS and full sign-off (SIGNOFF PASS, every own check passes, figures
       recorded); the development build of release 1.1
     - +31.1
     - 0.0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 68,067
     - 9,431
     - full-6.rst
   * - release-1.1
     - 6d38cbe, from an empty build folder at 8 threads
     - GDS and full sign-off (SIGNOFF PASS, release run SIGNOFF PASS, every own check passes, figures equal runs/signoff.csv); release 1.1
     - +31.1
     - 0.0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 68,067
     - 9,431
     - release-1.1.rst
   * - recipe-1
     - flow/synth.tcl variants on 6d38cbe's RTL, placed at 3 threads
     - placement of each promising variant; the RTL check on v12
     - -131.1 to +0.60 after repair
     -
     -
     - not run
     - not run
     - 44,613 to 63,043 at synthesis
     -
     - recipe-1.rst
   * - outline-1
     - 5d5cfc8 and 00f7d13 on release 1.1's netlist, CORE_SIDE=165, 4 threads
     - global route (63% utilization)
     - -0.2
     -
     - +4.4
     - 0
     - not run
     - release 1.1's netlist
     -
     - outline-1.rst
   * - lanes-3, lanes-4, lanes-5
     - 44a948f's RTL at SAD_LANES 3, 4 and 5, 4 threads
     - clock tree
     - +0.2, +0.1, +0.3
     -
     - +4.9, +4.2, +5.0
     - not run
     - not run
     - 44,345, 48,634, 47,905 after the tree
     -
     - sizing.rst
   * - area-2
     - 44a948f with the grid of 00f7d13, 8 threads
     - global route
     - -10.8
     - -51.8
     - +8.0
     - 0
     - not run
     - 49,133
     - 8,003
     - area-2.rst
   * - area-3
     - a34de05, the RTL freeze of 2.0 less its last change, 8 threads
     - global route
     - +0.9
     - 0.0
     - +7.7
     - 0
     - not run
     - 50,214
     - 8,085
     - area-3.rst
   * - area-4
     - 8276383, the RTL freeze of 2.0, 8 threads
     - global route
     - 0.0
     - 0.0
     - +9.8
     - 0
     - not run
     - 49,761
     - 8,055
     - area-4.rst
   * - schedule-1
     - 6d38cbe and the 2.0 candidate at 3 and 4 lanes, simulation with a probe
     - bench simulation; DR-22 before and after its fix
     -
     -
     -
     -
     -
     -
     -
     - schedule-1.rst
   * - full-7
     - 7392e9e (the RTL freeze of 2.0 with the stream reset mend), from an empty build folder at 8 threads
     - GDS and full sign-off: SIGNOFF FAIL on the static drop (VDD 2.42% at u_acc_bank1) alone, every own check passes; grids tried on its routed database
     - +24.0
     - 0.0
     - +9.3
     - 0
     - 0 router, 0 deck
     - 50,041
     - 8,071
     - full-7.rst
   * - full-8
     - bb36859 (the 10 um grid), from full-7's synthesis at 8 threads
     - ECO: its route leaves 121 markers and the stage stops; no final layout
     - +22.1 (ECO, before its route)
     - 0.0
     - +10.0 (ECO, before its route)
     - 0
     - 0 router; 121 after the ECO's route
     -
     -
     - full-8.rst
   * - full-9
     - 63011e8 (the ECO's route in a process of its own), on full-8's build folder from the ECO at 8 threads
     - GDS and full sign-off: every check passes on the layout; ir, record and rebuilt wait only on their pending rows and the views (0680838)
     - +22.1
     - 0.0
     - +9.3
     - 0
     - 0 router, 0 deck
     - 50,044
     - 8,071
     - full-9.rst
   * - full-10
     - 63011e8, from an empty build folder at 8 threads
     - final layout and views byte-identical to full-9's; sign-off stopped after placement and grid passed
     - +22.1 (final stage)
     - 0.0
     - +9.9 (final stage)
     - 0
     - 0 router
     - 50,044
     - 8,071
     - full-9.rst
   * - release-2.0
     - 0680838, from an empty build folder at 8 threads
     - GDS and full sign-off: SIGNOFF PASS, every own check passes; final layout and views byte-identical to full-9's
     - +22.1
     - 0.0
     - +9.3
     - 0
     - 0 router, 0 deck
     - 50,044
     - 8,071
     - release-2.0.rst
