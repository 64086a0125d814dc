Release 1.0
===========

Release 1.0 of ``dianthus`` is the layout of run full-4 (runs/full-4.rst),
with the stage inputs of commit 4bed0ab and the committed views of commit
efb7396. ``make signoff`` ran on a clean checkout of efb7396 whose build
folder held full-4's stages, and ``signoff run signoff/dianthus.toml
--release`` followed on the same checkout and database (both on
2026-12-21). Both give SIGNOFF PASS: 29 checks pass in the first and 30 in
the release run, where the record check compares the figures with
runs/signoff.csv; frozen, antenna, levels and faults have nothing to judge.
The commits after efb7396 add run records and documents, the figures that
the first run wrote to runs/signoff.csv, and the removal of the power-ratio
row from signoff/pending; none changes a stage input or a view.

What it signs off
-----------------

The sign-off command gives SIGNOFF PASS on full-4 in both modes at SS, TT and
FF, and the project's own checks pass on the same database: the clock tree
(insertion and skew over every sink at SS and FF), the idle and half-rate
power ratios, the gating share, the SLVT share, the utilization, the
four-state reset simulation and the scan shift. The figures are in the
README's targets table and in :doc:`integration`.

Views and their make targets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - view
     - make target
     - where
   * - GDS
     - ``make final``
     - ``build/flow/6_final.gds`` (built, not committed)
   * - LEF abstract
     - ``make views``
     - ``views/dianthus.lef``, committed, held equal to the rebuilt one by
       the sign-off run
   * - Liberty at SS, TT and FF
     - ``make views``
     - ``views/dianthus_ss.lib``, ``dianthus_tt.lib``, ``dianthus_ff.lib``,
       committed, held equal to the rebuilt ones
   * - netlist, with and without physical cells
     - ``make views``
     - ``build/flow/views/dianthus_physical.v``, ``dianthus.v``
   * - SPEF at each corner
     - ``make views``
     - ``build/flow/views/dianthus_ss.spef``, ``_tt``, ``_ff``
   * - SDC of each mode
     - ``make views``
     - ``build/flow/views/dianthus_func.sdc``, ``dianthus_shift.sdc``
   * - scan chains
     - ``make cts``
     - ``build/flow/reports/scan_chains.txt``

``make views`` rebuilds every stage whose inputs changed, from synthesis on,
and took about 100 minutes from an empty build folder in run full-3, on a
15-core machine.

Known limitations
-----------------

- The placed size is 68,006 cells, against the architecture's estimate of
  about 50,000; the specification's plan is corrected to the measured units
  (about 63,000 at synthesis). This stands open in signoff/pending.
- The kit's SRAM views are typical only, and their power is what Liberty and
  the specification state, so every timing, power and IR-drop figure that
  involves a macro is an estimate (see :doc:`integration`, Estimates).
- The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics.
- ASAP7 has no LVS deck: the sign-off command traces the GDS's metal and
  vias to the cells' pins and extracts no device, and the SRAM macros are
  black boxes with no layout.
- The timing models hold scan_en and test_mode at 0; time the shift mode
  with the netlist, the SPEF and the shift SDC.
- Two mutants survive in the draw and stay as listed misses
  (tb/README.rst).
- Glitch power is not counted: the activity comes from simulations without
  cell delays.
