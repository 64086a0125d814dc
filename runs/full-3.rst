full-3: the tree with its delay below the gates, routed
========================================================

``make global-route THREADS=8``, ``make eco THREADS=14`` and ``make views
THREADS=14`` from an empty build folder at commit 0df08c5 (the clock tree of
trials t15 and t16 in runs/cts-4.rst, taken together). The build machine was
new, and every stage ran again from synthesis. Synthesis gave the same
63,021 cells as full-2; whether the placement is the same as full-2's was not
compared, since full-2's databases were on the replaced machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 92 s
     - 63,021 cells
   * - floorplan
     - 79 s
     - the same outline and macros
   * - placement
     - 421 s
     - 8 scan chains of 1,151 and 1,152 and one of 89, 15,285 um of scan
       wire
   * - clock tree
     - 363 s
     - 130 gates with 198 region copies, 700 leaf buffers, 37 ungated
       leaves, 543 delay cells, 1,315 hold cells; setup WNS +0.2 ps, hold WNS
       +2.9 ps
   * - global route
     - 849 s
     - no overflow (17.7% of the capacity), 411 more hold cells, setup WNS
       0.0 ps, hold WNS +9.0 ps
   * - detailed route
     - 1,423 s
     - 12,710, 1,468, 901, 50, 5, 5 and 0 markers after the 7 passes
   * - hold ECO
     - 1,287 s
     - 2 slew buffers and 116 HB4xp67, no marker; setup +36.1 ps at SS,
       hold +10.0 ps at FF
   * - final views and GDS
     - 498 s
     - setup WNS +36.1 ps at SS, hold WNS +10.0 ps at FF with the flow's
       extraction, no slew or capacitance violation

The final netlist has 68,283 cells, 1,842 of them hold cells.

Clock tree
----------

On the tree (``4_cts.odb``, placement parasitics, clock wires as M5) and on
the final database with its SPEF, ``scripts/clock_tree.py`` gave:

.. code-block:: text

   4_cts.odb
   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 343.9 ps skew 46.2 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 250.6 ps skew 51.7 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 110.5 ps skew 27.1 ps
   6_final.odb with 6_final.spef
   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 314.4 ps skew 51.4 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 216.7 ps skew 40.2 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 111.5 ps skew 28.5 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 70.3 ps skew 19.3 ps

The always-on estimate (``make clock-power-estimate``) on the tree read
1.950 mW in 191 cells: trunk 0.122, 51 branch buffers 1.315, 37 ungated
leaves 0.244, 9 macro buffers 0.189 and 90 delay cells 0.080 mW.

At TT on the tree, 27 gate clock pins had more than 55 ps of slew, up to
89.6 ps at u_weight.u_factor_gate.u_icg, behind three lower branch buffers
at the corners of their taps' bounding boxes; no register clock pin passed
50.3 ps. Trials t17 to t19 (runs/cts-4.rst) followed from this, and t19's
change went into run full-4. Full-3 is not signed off.

Power
-----

The sign-off command's power check ran alone on each of the three bench runs
(``signoff run signoff/dianthus.toml --only power -D power_run=test=RUN``,
two jobs each) on full-3's final netlist with its SPEF at TT, and
``scripts/power_ratios.py`` divided the figures:

.. code-block:: text

   power_ratios: full total 70.6987 mW, macros 47.8645 mW, standard cells 22.8342 mW
   power_ratios: idle total 50.4374 mW, macros 47.6371 mW, standard cells 2.8003 mW
   power_ratios: half total 60.8470 mW, macros 47.7513 mW, standard cells 13.0957 mW
   power_ratios: idle/full 12.26% (test=idle over test=workload), at most 15%
   power_ratios: half/full 57.35% (test=half_rate over test=workload), at most 60%
   power_ratios: PASS

Against full-2 (5.70, 14.80 and 23.37 mW), idle standard-cell power fell by
2.90 mW, as the always-on estimate of the tree had foretold within about
0.2 mW, and the clock part at idle from 5.09 to 2.19 mW. Both ratios pass
with this tree.
