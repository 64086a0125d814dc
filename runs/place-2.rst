place-2: placement from the committed flow
==========================================

``make place early`` on a clean clone of commit c6462a9, SAD_LANES = 3, at
full effort and eight threads. This is the placement that the README's figures
come from. It closes the trial netlist's timing goal: setup slack at SS is
within 50 ps of the 1.0 ns period with scan flip-flops, clock gates, 5% OCV
(10% on the typical-only macros) and 30 ps of uncertainty.

.. code-block:: text

   flow: 1_synth done in 118 s
   flow: 2_floorplan done in 99 s
   flow: global placement done                      507 s
   flow: setup repair done                          564 s
   flow: 3_place done in 571 s
   report: 65180 cells, SLVT 11.0%
   report: 3_place setup WNS -5.3 ps TNS -24.9 ps at SS, hold WNS -140.6 ps TNS -26205.0 ps at FF
   report: 3_place 0 slew and 0 capacitance violations
   report: Design area 17657 um^2 55% utilization.

Worst paths by unit pair:

.. code-block:: text

   units                       paths   worst ps  depth  worst path
   u_regs -> u_weight            105       -5.3     33  u_regs.robust_gain[0] -> u_weight.robust_product[78]
   u_acc -> u_weight              15       -4.8     30  u_acc.difference[34] -> u_weight.robust_product[26]
   u_weight -> u_weight          179        6.6     28  u_weight.robust_product[52] -> u_weight.g_robust[2].u_robust_table.slope[8]
   u_acc -> u_regs               383       53.1     31  u_acc.valid[3] -> u_regs.trob[4]
   u_matcher -> u_matcher        529      219.4     20  u_matcher.row[2] -> u_matcher.rl_addr[1]

Every failing endpoint is the first stage of the robustness multiplier, the
11 by 16 product of ``|p - pref|`` and ROBUST_GAIN. At 5.3 ps it is left to
the repair after the clock tree, where the tree's real arrivals replace the
ideal clock. If it grows there, the product can be split over the first two
of the four fixed cycles, since the segment select needs only the top bits.

Hold at FF is 140.6 ps short before the tree, on the APB inputs and the macro
inputs; hold is repaired after the clock tree and is not judged here.

The early sign-off run on this database passes lock, placement (taps),
constrained, exceptions and sdc in both modes:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 16 s
   PASS  constrained  19 of 19 items passed, 114 s
   PASS  exceptions   3 of 3 items passed, 114 s
   PASS  sdc          21 of 21 items passed, 114 s

It first failed on sdc, because the locked port budgets name only the func
mode, and the clock and reset pins had no driver entry. The configuration
now gives the same budgets in the shift mode, and a driver for clk, pclk,
rst_n, presetn and the test ports; those lines pass above.

.. image:: place-2-layout.png

.. image:: place-2-congestion.png

The congestion map is the placement estimate; the macros show in orange as
their blockages. It is highest, about 50 to 60%, where the luma channel opens
below u_luma_store and u_ref_luma and along the band just south of those two
macros, where the 240-bit luma row and the 192-bit reference row leave for the
lanes. The rest of the core stays below about 40%. Global routing has not been
run, so no overflow figure exists yet.
