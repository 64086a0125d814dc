schedule-1: the slot schedule and DR-22 in simulation
=====================================================

The area plan moves steps between the final SADs and the first window-store
read, so the slot schedule was measured rather than taken from the
estimates. The locked bench's own Verilator build (same defines and
plusargs, ``+verilator+seed+1``) was rebuilt with one extra file, a module
bound into ``dianthus`` that only prints events: ``match_valid``,
``wt_valid``, the window stores' read and write enables and the drain
queue's count. Neither the RTL nor the bench was changed, and the probed
workload, single and single_bp runs of 2.0 print the same lines as the
unprobed bench apart from the probe's own. The probe is not part of the
project.

Workload run, two 16-frame tiles, 29 matched windows, cycles of slot
``k+1`` (minimum equal to maximum):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1 (6d38cbe), 3 lanes
     - 2.0 candidate (0bd199b's RTL), 3 lanes
     - 2.0 candidate (44a948f's RTL), 4 lanes
   * - matcher result
     - 21
     - 21
     - 17
   * - Wt ready
     - 26
     - 29
     - 25
   * - first window-store read
     - 28
     - 31
     - 27
   * - last read
     - 155
     - 158
     - 154
   * - first write of window k+2
     - 161
     - 161
     - 161

Every slot was exactly 160 cycles. In single_bp the twelve-beat queue of
2.0 filled to 12 beats (16 in release 1.1), and in single and workload it
peaked at 10. These figures are the specification's slot schedule table
(DR-23).

DR-22 was shown with a second bench outside the project: a matched frame 1
followed by a same-tag frame 2 whose TLAST comes on beat 1 to 8, or on beat
160, built with Verilator and ``--assert``. Before the fix (commit a34de05),
frames of 3 and 6 beats at four lanes make the weight unit's step assertion
fail:

.. code-block:: text

   cycle 416 match_valid sad=2047 d=12
   [420000] %Error: weight_unit.sv:355: Assertion failed in tb.dut.u_weight: 'assert' failed.

After it, at SAD_LANES 3, 4 and 10 and every frame length tried, the two
results come five cycles apart and frame 1 gets its Wt of 248:

.. code-block:: text

   cycle 416 match_valid sad=2047 d=12
   cycle 421 match_valid sad=2047 d=12
   cycle 423 Wt pushed 248 (level input 128)

Neither bench is in the project, and the locked bench has no case for
DR-22. The tile's output was not compared with the model in this bench.
