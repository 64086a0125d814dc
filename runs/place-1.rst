place-1: first placement at three lanes
=======================================

The first full-effort placement of the RTL of commit b2ca287 (SAD_LANES = 3),
with the flow scripts as they stood before their first commit. It gave the
growth used for the sizing projection and showed that the pipeline meets the
clock at placement, so no RTL change for timing followed.

.. code-block:: text

   report: 3_place setup WNS -2.4 ps TNS -5.0 ps at SS, hold WNS -140.3 ps TNS -25672.6 ps at FF
   Design area 17448 um^2 55% utilization.
   total                 64594

Cells grew from 62,848 at synthesis to 64,594, or 2.8%, in repair buffers,
tie cells and taps. The worst paths ended in the weight unit's robustness
multiplier, whose operand is the robustness gain register:

.. code-block:: text

   units                       paths   worst ps  depth  worst path
   u_regs -> u_weight            120       -2.4     35  u_regs.robust_gain[5] -> u_weight.robust_product[53]
   u_weight -> u_weight          181       -1.0     27  u_weight.robust_product[104] -> u_weight.g_robust[0].u_robust_table.slope[8]
   u_acc -> u_regs               383       66.6     29  u_acc.valid[2] -> u_regs.rdata[0]
   u_matcher -> u_matcher        666      195.8     19  u_matcher.g_lane[1].u_lane.ref_sample[0] -> u_matcher.g_lane[1].u_lane.difference[1]

The matcher, the largest unit, has 196 ps to spare at three lanes. The
robustness path is the one to watch: its four stages hold multiply-class work
because the accumulator takes the pair weights exactly four cycles after it
sends the differences.

Not checked in this run: the floorplan check, the early sign-off run, and any
stage after placement.
