ci-1: continuous integration on a clean clone
=============================================

``bash .ci/run`` on a fresh clone of commit fc54c25, with an empty HOME, took
about 21 minutes and exited 0. Its placement runs at quick effort (no
timing-driven placement and no setup repair), so its slack only shows that the
flow runs through; the timing figures of record come from place-2.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 439 s
   four_state: PASS
   flow: 3_place done in 130 s
   report: 3_place setup WNS -171.8 ps TNS -5528.8 ps at SS, hold WNS -140.8 ps TNS -26348.1 ps at FF
   check: 0 failed
   FAIL  u_ref_raw orientation        MY, planned R0, pins east
   check: the floorplan check fails on the bad layout, as it must
   test: 0 failed
   PASS  sdc          21 of 21 items passed, 109 s
   ci: all steps passed

The run before it, on commit c6462a9, failed at the early run's sdc check
(the shift mode had no port budgets and the clock and reset pins no driver),
which led to the entries now in signoff/dianthus.toml; see place-2.rst.
