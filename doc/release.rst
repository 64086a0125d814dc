Releases
========

Release 2.0
-----------

Release 2.0 brings the block to about 50,000 placed cells without cutting
function. The units were rebuilt from a measurement of release 1.1's cells
by unit, synthesis maps for area under the clock period, the matcher has
four SAD lanes (SAD_LANES = 4), and the outline shrinks from 183.06 um to
174.42 um square. At the top level rst_n now holds both stream handshakes
quiet from the first clk edge at which it is low. The development build is
run full-9 (runs/full-9.rst), and run full-10 built the same flow inputs
from an empty build folder with byte-identical results. Release 2.0 is
commit 0680838, built by ``make signoff`` from an empty build folder and the
release run after it (runs/release-2.0.rst).

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, registers, formats and modes are those of release 1.1, and the
throughput stays at 160 cycles a window. The abstract is smaller, so every
pin has a new place (see :doc:`integration`, Pins), and the supply straps
come in 17 pairs on a 10 um pitch. The netlist, LEF, Liberty timing models,
SPEF and SDC views are new.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - outline
     - 174.42 um square (30,422 um2) around a 170.10 um core, from 183.06 um
       (33,511 um2)
   * - cells
     - 42,092 at synthesis and 50,044 placed without taps (63,043 and
       68,067 in release 1.1)
   * - stream reset
     - s_win_tready and m_tile_tvalid are low, and neither stream offers or
       takes a beat, from the first clk edge at which rst_n is low; both SDCs
       bound the new paths from rst_n
   * - power grid
     - M7 to M9 strap pairs on a 10 um pitch, so a strap of each rail lies
       within 5 um of every macro centre; static drop 1.20% on VDD
   * - power at TT
     - full load 58.26 mW, half rate 37.58 mW and idle 15.41 mW (release
       1.1: 60.00, 38.36 and 15.20 mW)
   * - ECO
     - the detailed route of the changes runs in a process of its own, again
       after a pin-access stop

Known limitations of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The idle power at TT is 15.41 mW, over release 1.1's 15.20 mW, which
  release 2.0 was to keep. The standard cells take 2.75 mW at idle against
  2.54 mW. Review row DR-24 gives the cause that the design predicts: the
  weight tables' node gates and the normalizer's step gate toggle their
  clock pins at idle, and the drain queue's pointers are ungated. It was not
  measured by unit. Both locked ratios are met (idle 13.09%, half rate
  57.81%).
- Four mutants survive the draw at four lanes, and the locked bench has no
  case that reaches DR-22 (two matcher results three cycles apart), which is
  fixed in the RTL. tb/README.rst gives the argument for each survivor.
- The kit's SRAM views are typical only, so every figure that involves a
  macro is an estimate.

Release 1.1
-----------

Release 1.1 puts each of the nine SRAM macros behind a clock gate of its own,
so that a macro's clock pins toggle only in the cycles that access it. The
development builds of this change are runs full-5 and full-6
(runs/full-5.rst, runs/full-6.rst); full-6 repeats full-5's ECO with a slew
margin of 5% and is the layout of the committed views. Release 1.1 is
commit 6d38cbe: ``make signoff`` from an empty build folder and the release
run after it gave SIGNOFF PASS on 2026-12-22 (runs/release-1.1.rst), with
every figure equal to full-6's.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port, pin place, outline, macro place or mode changes, and the project's
constraints of both modes are those of release 1.0.1. The SDC views name
another register as the reference of the port budgets, since the layout is
new. The netlist, the LEF's contents inside the
outline, the Liberty timing models at SS, TT and FF and the SPEF are new, and
the power figures fall (see :doc:`integration`, Power). In the shift mode
scan_en opens every macro gate, so every macro sees every shift clock, as
before. The functional behaviour at the ports is unchanged, and the testbench
and its cases are those of release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - RTL
     - a clock gate in each memory wrapper, enabled by the macro's access
       (ce, or ren or wen), test enable on scan_en; an assertion in each
       wrapper that every access has a clock edge
   * - clock tree
     - each macro gate is a tap with its macro's balance delay below it, and
       the free-running macro clock buffers are gone
   * - test enable
     - the clock gates' test enables have a buffer tree of their own from the
       gates' places
   * - ECO
     - slew and capacitance repaired to 5% under each limit, so that no pin
       ends within a few picoseconds of the kit's 320 ps
   * - checks
     - ``scripts/macro_power.py`` holds the macros' idle power to the
       specification's figures, their leakage and 0.5 mW, in ``make
       signoff``; ``make final`` also writes the test-enable slew of every
       gate at SS

Known limitations of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- s_win_tready and m_tile_tvalid follow only the synchronized reset, so each
  keeps its value for the first three clk edges at which rst_n is low. A
  stream partner that keeps TVALID or TREADY high then has up to three beats
  offered or taken while ARESETn is low, against the AXI4-Stream reset rule;
  a fetcher that was not reset loses two beats more than the interface gives
  (88 beats of frame 6 dropped for their length after a reset at beat 70,
  not 90). Release 2.0 mends it.
- Everything listed under release 1.0's known limitations below still
  holds.

Release 1.0.1
-------------

Release 1.0.1 adds two bench cases from the review of the macro clock change
planned for release 1.1, corrects the interface and the integration notes on
a clk reset with the fetcher not reset, and changes the build and its
reports. The RTL and the layout are those of release 1.0: both new cases
pass on the RTL and in gate-level simulation, so no RTL change was called
for, and the release build from an empty build folder at 8 threads wrote
every stage database byte for byte equal to full-4's.

It was built by ``make signoff`` from an empty build folder on commit 58234e8
(run release-1.0.1, runs/release-1.0.1.rst), with ``signoff run
signoff/dianthus.toml --release`` beside it. ``make signoff`` gives SIGNOFF PASS with 29
checks passing and every one of the project's own checks passing on the same
database, the power ratios among them. The lock check had nothing to compare
with beside that checkout, and a lock-only run there afterwards passes. The
release run, started on the same checkout and database once make had written
the GDS and the views, gives SIGNOFF PASS with 30 checks, the lock among them,
and its record check finds every figure within 2% of runs/signoff.csv. frozen,
antenna, levels and faults have nothing to judge in either run.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - bench, framing run
     - three tiles closed right behind an accepted frame at full rate: a
       10-beat last frame after frame 14, a frame 0 after frame 1, and
       ENABLE cleared during frame 1 (DR-14)
   * - bench, clk_reset run
     - a clk reset at beat 70 of frame 6 of a 16-frame tile with the window
       source not reset (command RSTS), the ten drops and DROP_COUNT checked,
       then a good tile (DR-16)
   * - interface and integration notes
     - a fetcher that was not reset loses the rest of its tile, and
       acceptance resumes at its next frame 0 (sections Resets)
   * - design review
     - rows DR-14 to DR-17
   * - floorplan check
     - its bad layout also moves the luma store 5 um from the west edge, and
       the check must fail that macro's edge clearance (DR-17)
   * - build
     - the GDS, the views, the pictures and the placement report are rebuilt
       when the content of their inputs changes, not their dates, so a new
       checkout whose build folder holds the final stages rebuilds nothing
   * - reports
     - ``make final`` writes the clock-pin slew of every clock gate at TT
       and the worst setup paths at SS and hold paths at FF in each mode,
       on the final SPEF (flow/README.rst, Final reports)

Open in 1.0.1
~~~~~~~~~~~~~

- DR-15 (a macro clock gate that never closes would pass unseen) belongs to
  release 1.1, which adds the macro clock gates. Release 1.0.1 has none.
- Of the three closes behind an accepted frame, only the close by a cleared
  ENABLE fails the bench when the accumulator does not wait for the pass
  ahead of it. For the other two the drain reads each entry after the pass
  has written it, so no port shows the fault (tb/README.rst).
- Everything listed under release 1.0's known limitations below still
  holds.

Release 1.0
-----------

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
~~~~~~~~~~~~~~~~~

The sign-off command gives SIGNOFF PASS on full-4 in both modes at SS, TT and
FF, and the project's own checks pass on the same database: the clock tree
(insertion and skew over every sink at SS and FF), the idle and half-rate
power ratios, the gating share, the SLVT share, the utilization, the
four-state reset simulation and the scan shift. The figures are in the
README's targets table and in :doc:`integration`.

Views and their make targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
