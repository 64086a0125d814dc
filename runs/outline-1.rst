outline-1: the macro arrangement for a core of about 165 um
==========================================================

Release 1.1 stacks the window stores, the banks and 14 um of rows to the
south edge in one column, which needs a core side of at least about 166 um.
Release 2.0's netlist was expected to give a core of 158 to 172 um, so the
arrangement was redesigned before that netlist existed. The banks and the
reference raw tile now stand flush with the south edge, the reference luma
stands back to back with u_window_store0 across a blocked gap, and the luma
channel between the two luma macros takes up every change of side, so no
strip of rows narrower than 14 um is left beside a macro. The specification,
section Floorplan, gives the positions and the reasons.

The arrangement was placed on release 1.1's netlist (63,043 cells, 8,751.5
um2 of cells with scan flip-flops) with ``CORE_SIDE=165``, which gives a
165.24 um core at 63% utilization instead of 54%. That routes harder than
the smaller 2.0 netlist will, which is the point of the trial. Commits
5d5cfc8 (arrangement, pins and check) and 00f7d13 (power grid), THREADS=4.

.. list-table::
   :header-rows: 1

   * - stage
     - outline-1, 165.24 um
     - release 1.1, 178.74 um
   * - placement repair, WNS before and after (ps)
     - -33.1, +0.095
     - -58.6, +0.17
   * - placement report, setup WNS and TNS at SS (ps)
     - -10.3, -66.5
     - -5.3 (run place-2)
   * - clock tree, setup at SS and hold at FF (ps)
     - +0.2, +4.7, with 1,469 hold cells
     - -0.9, +5.0, with 1,260
   * - latest clk sink while balancing (ps)
     - 346.6
     - 345.4
   * - global route overflow and usage
     - 0, 20.95% (M2 44.5%)
     - 0, 17.8%
   * - global route, setup at SS and hold at FF (ps)
     - -0.2, +4.4
     - +0.1, +10.0

The congestion picture of the placement shows the mouth of the luma
channel as the hot spot, at 60 to 70%.

.. image:: outline-1-layout.png
.. image:: outline-1-congestion.png

The floorplan check passes every item on this placement except
utilization, which the override breaks, and ``make check-floorplan-fails``
still fails on the bad layout (u_ref_raw's orientation, u_luma_store's edge
clearance and the scan chains). At 158.22 and 172.26 um the floorplan alone
was built, and every macro lies within 3.5 um of the plan scaled to the core.

The static drop was estimated with OpenROAD's ``analyze_power_grid`` on the
placed database, with release 1.1's full-load standard-cell power spread by
the tool's default activity and every macro at its clock and access power
(46.5 mW). The estimate gives 10.3% on VDD for this layout and 9.3% for
release 1.1's placement by the same method, against 1.59% that the sign-off
command measured on release 1.1's routed layout. The method is not
calibrated, and the 2% limit is not shown for the new grid until a routed
2.0 layout is measured. Detailed routing, ``signoff --early`` and the bench
were not run.
