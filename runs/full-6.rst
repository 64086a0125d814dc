full-6: a slew margin in the ECO
================================

Run full-5 (runs/full-5.rst) passed sign-off with one pin 0.1 ps under the
kit's slew limit at SS:

.. code-block:: text

   electrical | slew/func/SS | 0 pins over; worst u_acc.c4906/A2 0.3199 ns (at most 0.32)

The pin is one of 61 loads of net2640, which the placement stage's repair
had given a BUFx5 (place2641). Every repair of the flow works to the limit
itself, so a net that a stage leaves just under it stays there, and the
routes of later stages decide how close it ends. The ECO on the routed
database is the last stage that repairs slew, so it now repairs every pin to
5% under its limit (``repair_design -slew_margin 5``, 304 ps against 320).

The run took full-5's build folder as it stood after detailed routing, whose
stage inputs are unchanged, and ran the ECO with the new flow/eco.tcl, then
``make -j4 final views THREADS=8`` and ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. With the margin the resizer found 4
nets over 304 ps, where full-5's ECO found 1 over 320 ps, and buffered them:

.. code-block:: text

   eco: 3 slew and 0 capacitance violations before
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   eco: 0 slew and 0 capacitance violations after
   [INFO RSZ-0046] Found 87 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 89 hold buffers.
   eco:     2 BUFx2_ASAP7_75t_SL
   eco:     1 BUFx16f_ASAP7_75t_R
   eco:     2 BUFx2_ASAP7_75t_L
   eco:    89 HB4xp67_ASAP7_75t_R
   eco: routing markers 0 before, 0 after
   eco: after     SS setup WNS   31.1 ps, hold WNS   24.6 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     TT setup WNS  182.3 ps, hold WNS   16.3 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     FF setup WNS  249.8 ps, hold WNS    9.6 ps TNS     0.0 ps, 0 hold endpoints failing

The ECO took 1,884 s (1,660 s in full-5), 94 cells new and none resized.

.. image:: full-6-layout.png

Sign-off
--------

``make signoff`` ran the command with eight jobs (48 minutes, the rtl check
most of them), the two power checks and the own checks side by side, and
``--record`` wrote the figures to runs/signoff.csv.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  bench        16 of 16 items passed, 639 s
   PASS  clocks       16 of 16 items passed, 1330 s
   PASS  constrained  19 of 19 items passed, 1329 s
   PASS  corners      11 of 11 items passed, 716 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  crossings    9 of 9 items passed, 558 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  electrical   13 of 13 items passed, 709 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  exceptions   3 of 3 items passed, 1330 s
   PASS  gatesim      24 of 24 items passed, 1200 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  grid         7 of 7 items passed, 830 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  macros       15 of 15 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  parasitics   3 of 3 items passed, 713 s
   PASS  placement    4 of 4 items passed, 541 s
   PASS  power        4 of 4 items passed, 1324 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  routing      6 of 6 items passed, 1349 s
   PASS  rtl          7 of 7 items passed, 2475 s
   PASS  sdc          21 of 21 items passed, 1330 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  slack        36 of 36 items passed, 716 s
   PASS  structure    7 of 7 items passed, 86 s
   SIGNOFF PASS dianthus: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own: clock_tree PASS
   own: four_state PASS
   own: gating_share PASS
   own: macro_power PASS
   own: power_ratios PASS
   own: scan_shift PASS
   own: slvt_share PASS
   own: utilization PASS

.. code-block:: text

   electrical | slew/func/SS | 0 pins over; worst u_matcher.c14903/B 0.3034 ns (at most 0.32)
   electrical | slew/func/TT | 0 pins over; worst u_acc.c4684/A1 0.2714 ns (at most 0.32)
   electrical | slew/func/FF | 0 pins over; worst u_regs.c1208/B 0.2778 ns (at most 0.32)
   clocks | slew/func/TT | 54.478 ps (at most 60), u_matcher.u_ref_row_bank.g_row[0].value[126]$_DFF_P_/CLK; 0 of 9300 pins over
   power_ratios: full total 60.0030 mW, macros 37.3125 mW, standard cells 22.6905 mW
   power_ratios: idle total 15.2035 mW, macros 12.6601 mW, standard cells 2.5434 mW
   power_ratios: half total 38.3619 mW, macros 25.4639 mW, standard cells 12.8980 mW
   power_ratios: idle/full 11.21% (test=idle over test=workload), at most 15%
   power_ratios: half/full 56.84% (test=half_rate over test=workload), at most 60%
   macro_power: PASS, macros 12.66 mW of 15.20 mW on test=idle, at most 13.16 mW

``scripts/clock_tree.py`` in ``make signoff`` (SS and FF) and alone with
``--corners tt``:

.. code-block:: text

   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 309.9 ps skew 45.6 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 221.8 ps skew 42.9 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 112.8 ps skew 29.0 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 71.2 ps skew 19.1 ps
   clock_tree: PASS clk tt sinks 9224 (macro pins 13) insertion 251.5 ps skew 40.8 ps
   clock_tree: PASS pclk tt sinks 89 (macro pins 0) insertion 85.6 ps skew 22.5 ps

The final reports read as in full-5: setup +31.1 ps at SS, hold +9.6 ps at
FF, test-enable slew 70.8 ps at the worst gate, macro gate enables +255.0 ps
at the worst, gate clock pins 39.1 ps at TT. The slack, IR-drop, placement
and power items of the sign-off report equal full-5's to the shown digits,
apart from the annotated pins (234,709) and the power in the fourth digit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - full-5
     - full-6
   * - worst slew at SS (ps)
     - 319.9 (u_acc.c4906/A2)
     - 303.4 (u_matcher.c14903/B)
   * - u_acc.c4906/A2 at SS (ps)
     - 319.9
     - 98.2
   * - cells added by the ECO
     - 90 (1 slew buffer, 89 hold)
     - 94 (5 slew buffers, 89 hold)
   * - placed cells
     - 68,063
     - 68,067
   * - setup WNS at SS, hold WNS at FF (ps)
     - +31.1, +9.6
     - +31.1, +9.6
   * - clk insertion and skew at SS (ps)
     - 310.6, 46.3
     - 309.9, 45.6
   * - clk insertion and skew at TT and FF (ps)
     - 252.1, 41.4 and 222.4, 43.5
     - 251.5, 40.8 and 221.8, 42.9
   * - power at TT, full load, idle, half rate (mW)
     - 60.00, 15.20, 38.36
     - 60.00, 15.20, 38.36
   * - static drop, VDD (%)
     - 1.59
     - 1.59

The latest clk sink, u_ingest.in_data[10], arrives 0.7 ps earlier at SS
than in full-5. The ECO changed no clock net, and the cause of that shift
was not traced. The
u_acc.c4906/A2 figure of full-6 is from a session of OpenSTA on the final
database with its SPEF at SS, not from the sign-off report.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- This is a development build like full-5, and the release run was not
  run. A release build from an empty build folder has not been made with
  this ECO.
