full-9: the ECO's route mended, release 2.0 to sign-off
=======================================================

Run full-8 stopped at the ECO: the router halted at a pin without an access
point, and the route that the script ran again left 121 markers. Run full-9
finds the cause, mends the ECO stage and takes main's 10 um grid through
sign-off. It builds commit 63011e8 with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on full-8's build folder, so from the ECO on; every
earlier stage input is that of full-8. Run full-10 builds the same commit
from an empty build folder.

The cause
---------

The ECO of full-8 was run again with the database saved after the global
route of its 109 hold cells. The 121 markers all lie on the edges of the
router's first-pass windows (multiples of 7 GCells, 3.99 um), and each one
pairs a net that the ECO rewired with a net it did not touch:

.. code-block:: text

   srcs: net:_27541_ net:_28502_   bbox = (15.9510, 27.2160) - (16.0070, 27.2340) on Layer M2
   _27541_: hold6852/A, u_regs.ttile[67]/QN, u_regs.c858/A1, u_regs.c207/A (wires removed by the ECO)

The stop itself is on a net that the ECO did not touch, the scan enable of
u_drain.out_beat[53], with no new cell within 1.5 um of it. The partial
route of the stopped pass stays behind, and a second route in the same
process cannot repair it. Putting every wire back from a copy taken before
the route (commit 300fcef) gave the same 121 markers through 20 passes, so
what the second route cannot repair is held by the router, not by the
database. A new process that reads the saved database, removes the wires of
that one net and routes ends with none:

.. list-table::
   :header-rows: 1

   * - second route
     - markers after each pass
   * - same process, wires as left by the stop (full-8)
     - 315, 124, 122, 121, 121, ... 121
   * - same process, every wire restored first (300fcef)
     - 315, 124, 122, 121, 121, ... 121
   * - new process on the saved database, one net's wires removed
     - 194, then 3, 1, 0

Commit 63011e8 splits the stage. flow/eco.tcl repairs, places and routes the
changes globally and writes ``5_3_eco_placed.odb``; flow/eco_route.tcl reads
it, removes the wires of the nets that earlier attempts named, and routes.
On a pin-access stop it adds the named nets to a list and exits with status
3, and flow/eco.sh starts it again, at most three times.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - floorplan to detailed route
     - as full-8
     - 17 strap pairs on a 10 um pitch; overflow 0; detailed route 0
       violations
   * - ECO, first part
     - 133
     - setup +22.1 ps at SS, hold +3.2 ps at FF before; 109 HB4 cells,
       hold +10.0 ps at FF on the estimate
   * - ECO, first route
     - 236
     - stopped at u_drain.out_beat[53]/SE (net4881)
   * - ECO, second route
     - 516
     - 0 markers; setup +22.1 ps at SS, hold +9.4 ps at FF on the new wires
   * - final
     - 139
     - setup +22.1 ps at SS, hold +9.9 ps at FF, no slew or capacitance
       violation

.. image:: full-9-layout.png

.. image:: full-9-congestion.png

The final layout holds 50,044 standard cells without taps and fillers
(9,420 flip-flops, 392 clock gates, 1,972 hold cells and 341 delay cells
of the tree's balance). Of the hold cells, 1,531 come from the tree stage,
332 from global route and 109 from the ECO.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dianthus (not signed off): 27 passed; failed: ir, record; open: rebuilt; not applicable: frozen, antenna, levels, faults
   ir | drop/VDD | 1.2039 % (at most 2), 8.43 mV at u_acc_bank0.u_macro (153.814, 53.664)
   ir | drop/VSS | 0.96029 % (at most 2), 6.72 mV at u_acc_bank0.u_macro (153.814, 53.28)
   ir | pending/* | nothing fails under the pending row dianthus:ir: remove the row
   slack | setup/func/SS | 0.022094 ns (at least 0), u_weight.gain_5[12]$_DFF_P_/QN to u_weight.robust_product[106]$_DFF_P_/D
   slack | hold/func/FF | 0.009315 ns (at least 0), s_win_tuser[20] to u_ingest.in_tag[12]$_DFF_P_/D
   clocks | slew/func/TT | 46.95 ps (at most 60), u_matcher.g_lane[3].u_lane.luma_sample[47]$_DFF_P_/CLK; 0 of 9420 pins over
   power | total | 58.26 mW on the run test=workload, mode func, corner TT
   own: clock_tree PASS, four_state PASS, gating_share PASS (95.92%), macro_power PASS,
        power_ratios PASS (idle 13.09%, half rate 57.81%), scan_shift PASS (9 chains, 3,533 cycles),
        slvt_share PASS (4.32%), utilization PASS (53.76%)

Every check passes on the layout. The ir and record failures are the pending
rows of the drop and of the record, under which nothing failed any more, and
rebuilt was open because views/ still held release 1.1's views. Commit
0680838 removes those rows, copies the views (``make views``) and keeps the
record that ``--record`` wrote, and ``signoff run --only rebuilt,ir`` then
passes both.

.. list-table::
   :header-rows: 1

   * - figure
     - full-7 (20 um grid)
     - full-9 (10 um grid)
   * - static drop, VDD and VSS
     - 2.42% and 1.43%
     - 1.20% and 0.96%
   * - setup at SS, hold at FF
     - +24.05 and +9.28 ps
     - +22.09 and +9.32 ps
   * - clk insertion and skew at SS
     - 310.8 and 51.9 ps
     - 312.1 and 52.6 ps
   * - worst clock-gate clock pin at TT
     - 58.6 ps
     - 56.0 ps (u_ref_luma.u_macro_gate.u_icg)
   * - test-enable slew at SS
     - 86.8 ps
     - 85.8 ps
   * - power at TT, full, half rate and idle
     - 58.25, 37.58, 15.41 mW
     - 58.26, 37.58, 15.41 mW

The idle power stays at 15.41 mW, over release 1.1's 15.20 mW (standard
cells 2.75 mW against 2.54 mW), and is open in signoff/pending.

Run full-10
-----------

Run full-10 builds commit 63011e8 from an empty build folder with ``make
signoff THREADS=8``. Its ECO stops at the same pin in its first route and
ends with 0 markers in the second, and its final netlist and DEF, abstract
and SS timing model are byte-identical to full-9's. Its sign-off run was
stopped partway, after the placement and grid checks had passed, because the
release build of commit 0680838 repeats it from an empty build folder.
