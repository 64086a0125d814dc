full-8: the 10 um grid, stopped at the ECO's route
==================================================

Run full-8 builds commit bb36859, whose only change to the flow inputs after
run full-7 is the grid of flow/pdn.tcl (17 strap pairs on a 10 um pitch),
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on full-7's build
folder, so from the floorplan on; synthesis was unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - 17 supply strap pairs, the first 2.5 um in from the core edge
   * - clock tree
     - as full-7: setup +1.4 ps at SS, hold +4.9 ps at FF, 1,532 hold cells
   * - global route
     - overflow 0 (18.7% of tracks); setup +0.1 ps, hold +9.7 ps
   * - detailed route
     - 0 violations (773 s)
   * - ECO, before repair
     - setup +22.1 ps at SS; hold +11.6, +8.8 and +3.2 ps at SS, TT and FF
   * - ECO, after hold repair
     - hold +10.0 ps at FF, 109 HB4 cells; the route of the changes then
       stops, see below

.. image:: full-8-grt-congestion.png

The ECO's detailed route first stopped at a pin without an access point
(``DRT-1231 Pin u_drain.out_beat[53]$_SDFF_PP0_/SE``). The script removed
that net's wires and routed again, and five iterations left 121 markers where
the routed database had none:

.. code-block:: text

   69 Short, 42 Lef58EolKeepOut, 5 Lef58SpacingEndOfLine, 4 Metal Spacing, 1 Cut Short
   srcs: net:_27541_ net:_28502_   bbox = (15.9510, 27.2160) - (16.0070, 27.2340) on Layer M2
   eco: routing markers 0 before, 121 after
   Error: eco.tcl, 243 eco: the ECO leaves 121 routing markers more

The markers lie on M2 to M4 all over the core, not on the grid's layers. A
trial that removed every signal wire after the stop and routed the whole
design again on the ECO's global routes ended with the same 121 markers, so
the fault is not the incremental route. That trial is not kept in the flow.
Its cause is not found: the markers follow from the ECO's placement of its
hold cells or from the net that lost its wires, and the next step is to read
the markers against the new cells' places.

No final database, GDS or sign-off run exists for this grid. Its static drop
stands only as the trial of run full-7: 1.20% on VDD and 0.96% on VSS,
solved by the sign-off command's IR script on full-7's routed database with
the grid rebuilt.

Run full-9 (runs/full-9.rst) found the cause: the whole-design trial, like
the script's retry, ran in the process that had stopped, and a second route
there keeps the 121 markers whatever the database holds. A new process that
reads the database saved before the route, with the stopped net's wires
removed, routes to 0 markers.
