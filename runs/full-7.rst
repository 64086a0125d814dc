full-7: release 2.0 with the stream reset mend, to sign-off
=============================================================

The RTL freeze of release 2.0 (8276383) had been taken through global route
in run area-4. The locked bench then gained a check of both stream handshake
outputs at every clk edge with rst_n low, and its clk_reset run failed on
8276383:

.. code-block:: text

   ERROR: m_tile_tvalid 1 and s_win_tready 1 at clk edge 1 with rst_n low
   BENCH FAIL
   FAIL  bench        15 of 16 items passed, 63 s

Commit 7392e9e mends it at the top level: rst_n holds s_win_tready and
m_tile_tvalid low and masks the TVALID and TREADY inputs of the two accept
terms, four AND gates. ``signoff run --only lock,design,bench`` then passes
(3, 14 and 16 items, 160 cycles a window). The change needs a new layout,
so this run builds commit 7392e9e's flow inputs (the RTL, constraints and
flow of commit 7392e9e; the later commits of this run change documents and
the crossing entry's reason) from an empty build folder with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, the first layout of 2.0 routed in
detail.

Before the flow reached the masks, the crossings check on the placed
database showed that they need an entry: without it, 58 crossings from
rst_n to the ingest and drain control registers and to three clock-gate
enables have none (``fail unlisted/func: 58 crossings with no [[crossing]]
entry: rst_n (asynchronous) to u_ingest.window_par``); with the entry of
scheme other it passes 10 of 10. The path from rst_n to both outputs is
bounded by the functional SDC's 1,000 ps from rst_n less each output's
budget; on the placed database OpenSTA reports 334.8 ps against 500 ps to
m_tile_tvalid and 131.0 ps against 600 ps to s_win_tready.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 36
     - 42,092 cells (42,088 at the freeze), 7,106.3 um2 with scan flip-flops
   * - floorplan
     - 43
     - 170.10 um core, 174.42 um die, as in area-4
   * - placement
     - 158
     - every floorplan and scan item as in area-4
   * - clock tree
     - 139
     - setup +1.4 ps at SS, hold +4.9 ps at FF, 1,532 hold cells
   * - global route
     - 171
     - overflow 0 (18.5% of tracks); setup +0.1 ps, hold +9.6 ps; 332 hold
       cells
   * - detailed route
     - 841
     - 0 violations after the fourth iteration
   * - ECO
     - 602
     - before: setup +24.0 ps at SS, hold -6.5 ps at FF at 1 endpoint; 105
       HB4 cells and a buffer; after: hold +9.7 ps at FF; 0 markers
   * - final
     - 132
     - setup +24.0 ps at SS, hold +9.9 ps at FF, no slew or capacitance
       violation

.. image:: full-7-layout.png

.. image:: full-7-congestion.png

The final layout holds 50,041 cells without taps (9,420 flip-flops, 392
clock gates, 2,309 hold cells, 645 tie cells), against 49,761 after global
route in area-4.

Sign-off
--------

``make signoff`` (four jobs for the command, the power runs and own checks
beside it):

.. code-block:: text

   SIGNOFF FAIL dianthus (not signed off): 27 passed; failed: ir, record; open: rebuilt; not applicable: frozen, antenna, levels, faults
   ir | drop/VDD | 2.4243 % (at most 2), 17 mV at u_acc_bank1.u_macro (153.814, 19.104)
   ir | drop/VSS | 1.4323 % (at most 2), 10 mV at u_acc_bank1.u_macro (153.814, 18.72)
   record | pending/* | nothing fails under the pending row dianthus:record: remove the row
   clocks | slew/func/TT | 46.864 ps (at most 60), u_matcher.g_lane[3].u_lane.luma_sample[98]$_DFF_P_/CLK; 0 of 9420 pins over
   slack | setup/func/SS | 0.02405 ns (at least 0), u_acc.difference[6]$_DFF_P_/QN to u_weight.robust_product[106]$_DFF_P_/D
   slack | hold/func/FF | 0.009284 ns (at least 0), s_win_tvalid to u_ingest.beat_count[4]$_SDFFE_PP0P_/D
   power | total | 58.25 mW on the run test=workload, mode func, corner TT
   own: clock_tree PASS, four_state PASS, gating_share PASS, macro_power PASS,
        power_ratios PASS (idle 13.08%, half rate 57.81%), scan_shift PASS,
        slvt_share PASS (4.33%), utilization PASS (53.76%)

The rebuilt check is open because views/ still held release 1.1's views,
and the record row went once ``--record`` had written the figures. The one
real miss is the static drop on VDD.

The drop
--------

The worst node is the centre of u_acc_bank1, one of the four 128x64
register files flush with the south edge: the sign-off solver draws each
macro's current at one point. The grid's M7 to M9 straps came in pairs on a
20 um pitch, VSS first, so the VSS straps lay 1.7 and 2.3 um from the two
bank columns' centres and the VDD straps 10 um away. The highest currents of
the solution are in the narrow M7 straps next to the M8 VDD strap at
y = 22.16 um (2.09 mA in 0.544 um), and on VSS, with its strap over the
bank, the drop is 1.43%.

Three grids were tried on this run's routed database, each built by the
project's grid script after the old straps and supply pins were removed
(runs/full-7-regrid.tcl) and then solved by the sign-off command's own IR
script with the new M9 pins as sources (the unchanged grid gives 2.42% and
1.43% again, as sign-off does). The solver's script is the command's and is
not kept in the project:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - as built: pairs on a 20 um pitch, M7 0.544 um
     - 2.42%
     - 1.43%
   * - M7 straps 1.6 um wide
     - 2.12%
     - 1.16%
   * - pairs on a 10 um pitch, VDD 5 um after VSS, M7 0.544 um
     - 1.20%
     - 0.96%
   * - pairs on a 10 um pitch, M7 1.6 um
     - 1.08%
     - 0.75%

The wider M7 strap alone leaves VDD over 2%. Halving the pitch brings a
strap of each rail within 5 um of every macro centre and meets the limit
with margin; the wider M7 adds little. M8 and M9 carry no signals, and M7
holds 0.9% of the signal tracks in use, so flow/pdn.tcl takes the 10 um
pitch with the 0.544 um M7 straps, and run full-8 builds the layout again
from the floorplan.

Other figures of this run for comparison with full-8: clk insertion 310.8
ps and skew 51.9 ps at SS, 207.5 and 36.4 ps at FF; the worst clock-gate
clock pin 58.6 ps at TT (u_ref_luma.u_macro_gate.u_icg); the worst
test-enable slew 86.8 ps at SS.
