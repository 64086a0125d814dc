release-1.0.1: the release build from an empty build folder
============================================================

``make signoff`` on a clean clone of commit 58234e8 whose build folder was
empty, at the Makefile's settings (THREADS = 8, SIGNOFF_JOBS = 4), started on
2026-12-21 at 20:47. ``signoff run signoff/dianthus.toml --release -j 6`` ran
on the same checkout and database from 22:46, once make had written the GDS,
the views and the final reports, beside make's own sign-off run. The flow took
1 hour 58 minutes to the GDS, the views and the final reports, and make
signoff 2 hours 58 minutes in all.

Every stage wrote the same result as run full-4, the layout of release 1.0.
The databases, netlists, DEF and GDS of all stages are byte for byte equal
to full-4's (compared with ``cmp``; the SPEF differs only in its date line),
and every progress line of every stage log is the same apart from run times.
The LEF and the three Liberty models that make wrote equal the committed
views byte for byte.
full-4 had built detailed routing and the ECO at 14 threads and the rest at
8, so the router gives the same wires at both thread counts here.

Rehearsal
---------

The same flow ran first through ``make final`` on a clean clone of commit
b41d113, also from an empty build folder at 8 threads (rehearsal-1.0.1).
That commit has the same stage inputs, and every stage database of it was
likewise equal to full-4's. The release build was started once the
rehearsal's detailed route was seen to equal full-4's, and its ECO and final
database came out equal as well. full-4's views, rebuilt from its final
database with the new make rules, equal the committed ones, so the release
commit carries them unchanged, and the rebuilt check passes on them.

Stages against full-4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - stage
     - full-4
     - release-1.0.1
   * - synthesis to placement
     - 63,021 cells at synthesis (from full-3)
     - 108, 89 and 499 s; netlist and databases equal
   * - clock tree
     - 130 gates with 198 region copies, 700 leaf buffers, branch levels of
       38 and 12, balance rounds of 354 and 48, setup WNS -1.1 ps, hold WNS
       +2.9 ps, 1,182 hold cells
     - the same, 429 s
   * - global route
     - no overflow, 17.77% of the capacity, setup WNS +0.1 ps, hold WNS +8.3
       ps
     - the same, 1,323 s
   * - detailed route
     - 12,259, 1,436, 903, 40 and 0 markers after the five passes
     - the same, 2,097 s
   * - ECO
     - 18 slew violations repaired (2 BUFx2, 1 BUFx16f), 67 HB4xp67;
       161, 5, 2 and 0 markers; hold WNS +9.9 ps at FF
     - the same, 1,505 s
   * - final
     - setup WNS +24.1 ps at SS, hold WNS +9.9 ps at FF (the flow's own
       summary)
     - the same, 272 s

The ECO's lines, the same in both runs:

.. code-block:: text

   eco: before    SS setup WNS   21.3 ps, hold WNS    6.3 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: before    FF setup WNS  232.3 ps, hold WNS   -4.2 ps TNS    -4.2 ps, 1 hold endpoints failing
   eco: 18 slew and 0 capacitance violations before
   eco: 0 slew and 0 capacitance violations after
   eco: routing markers 0 before, 0 after
   eco: after     SS setup WNS   21.3 ps, hold WNS   24.8 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     FF setup WNS  232.3 ps, hold WNS    9.9 ps TNS     0.0 ps, 0 hold endpoints failing

Final reports
-------------

The reports that ``make final`` now writes, each from its own session at one
corner and in one mode with the final SPEF:

.. code-block:: text

   final: gate clock-pin slew at TT worst 49.6 ps at u_ingest.g_half[0].u_half_gate.u_icg, 0 of 328 gates over 55 ps, 0 over 60 ps
   final: func setup WNS 20.7 ps TNS 0.0 ps at SS, 0 failing endpoints, 60 paths reported
   final: shift setup WNS 6614.6 ps TNS 0.0 ps at SS, 0 failing endpoints, 58 paths reported
   final: func hold WNS 9.9 ps TNS 0.0 ps at FF, 0 failing endpoints, 40 paths reported
   final: shift hold WNS 10.9 ps TNS 0.0 ps at FF, 0 failing endpoints, 38 paths reported

The worst setup path at SS in the functional mode runs from m_tile_tready to
the enable of the drain's output clock gate:

.. code-block:: text

   Startpoint: m_tile_tready (input port clocked by clk)
   Endpoint: u_drain.u_out_gate.u_icg_region_1
             (rising clock gating-check end-point clocked by clk)
                         500.0  782.8 ^ input external delay
        1   10.8   84.6   38.4  821.2 ^ m_tile_tready (in)
        3    8.4   44.0   73.7  894.8 ^ input4170/Y (BUFx4_ASAP7_75t_R)
        9   11.7  122.9   62.2  992.2 ^ u_drain.c151/Y (AOI21x1_ASAP7_75t_SL)
        2    9.9  128.0   60.6 1077.6 ^ u_drain.c2614/Y (NAND2x1_ASAP7_75t_SL)
                  129.0    6.7 1084.3 ^ u_drain.u_out_gate.u_icg_region_1/ENA (ICGx4_ASAP7_75t_SL)
                         -43.7 1105.0   library setup time

The worst hold path at FF is a one-inverter hop between two stages of the
accumulator's token delay line, whose gates sit on neighbouring branches:

.. code-block:: text

   Startpoint: u_acc.g_delay[5].stage_token[8]$_DFF_P_
   Endpoint: u_acc.g_delay[6].stage_token[8]$_DFF_P_
        2    3.6   27.4   36.3  195.1 ^ u_acc.g_delay[5].stage_token[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6    9.1    7.3  202.6 v u_acc.c6919/Y (INVx1_ASAP7_75t_R)
                                202.6   data arrival time
        2    4.6    6.7   11.4  189.2 ^ u_acc.g_delay[6].u_delay_gate.u_icg_region_2_leaf_1/Y (BUFx12f_ASAP7_75t_SL)
                          10.0  200.0   clock uncertainty
                         -11.1  188.9   clock reconvergence pessimism
                           3.8  192.7   library hold time

In the shift mode the worst hold path at FF is a scan link, and the worst
setup path at SS ends at a scan output against its 3 ns budget:

.. code-block:: text

   Startpoint: u_ingest.luma_rows[9]$_SDFFE_PP0P_
   Endpoint: u_matcher.luma_raddr[5]$_SDFF_PP0_
        3    2.4   19.7   33.4  197.5 v u_ingest.luma_rows[9]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                   19.8    0.3  197.8 v u_matcher.luma_raddr[5]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                                10.9   slack (MET)

   Startpoint: u_ingest.in_valid$_SDFF_PP0_
   Endpoint: scan_out[1] (output port clocked by clk)
        1   19.8  167.0   95.3  484.6 ^ scan_out_buffer_1/Y (BUFx2_ASAP7_75t_R)
                   53.7    1.3  636.1 ^ scan_out[1] (out)
                       -3000.0 7250.7   output external delay

The gate slew report lists all 328 clock gates, worst first:

.. code-block:: text

    slew ps  cell                 gate
       49.6  ICGx4_ASAP7_75t_SL   u_ingest.g_half[0].u_half_gate.u_icg
       49.6  ICGx4_ASAP7_75t_SL   u_ingest.g_half[1].u_half_gate.u_icg
       47.9  ICGx4_ASAP7_75t_SL   u_ingest.u_input_gate.u_icg_region_4

Sign-off
--------

make's sign-off run, its two power runs and the own checks ran side by side
(SIGNOFF_JOBS = 4). The sign-off run took about an hour, the rtl check 59
minutes of it. Its lock check found no locked copy beside the checkout and
had nothing to compare, so it reads N/A. A lock-only run on the same checkout
afterwards, with the locked copy in place, passes (2 of 2 items):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  bench        16 of 16 items passed, 1915 s
   PASS  clocks       16 of 16 items passed, 1914 s
   PASS  constrained  19 of 19 items passed, 1914 s
   PASS  corners      11 of 11 items passed, 1398 s
   PASS  coverage     3 of 3 items passed, 1371 s
   PASS  crossings    9 of 9 items passed, 1021 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  drc          3 of 3 items passed, 2801 s
   PASS  electrical   13 of 13 items passed, 1394 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  exceptions   3 of 3 items passed, 1914 s
   PASS  gatesim      24 of 24 items passed, 2287 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  grid         7 of 7 items passed, 864 s
   PASS  ir           2 of 2 items passed, 2025 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  macros       15 of 15 items passed, 2116 s
   PASS  mutants      2 of 2 items passed, 2968 s
   PASS  parasitics   3 of 3 items passed, 1394 s
   PASS  placement    4 of 4 items passed, 580 s
   PASS  power        4 of 4 items passed, 1640 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1799 s
   PASS  rtl          7 of 7 items passed, 3551 s
   PASS  sdc          21 of 21 items passed, 1914 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  slack        36 of 36 items passed, 1397 s
   PASS  structure    7 of 7 items passed, 98 s
   SIGNOFF PASS dianthus: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own: clock_tree PASS
   own: four_state PASS
   own: gating_share PASS
   own: power_ratios PASS
   own: scan_shift PASS
   own: slvt_share PASS
   own: utilization PASS

The figures are release 1.0's, as the layout is:

.. code-block:: text

   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 309.5 ps skew 49.6 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 213.1 ps skew 37.4 ps
   power_ratios: idle/full 12.22% (test=idle over test=workload), at most 15%
   power_ratios: half/full 57.34% (test=half_rate over test=workload), at most 60%
   gating_share: share 96.06% (8934 of 9300), at least 90%
   slvt_share: SLVT share 13.19%, at most 28%
   utilization: cells and macros over the core 53.82%
   scan_shift: PASS, 9 chains shift 3488 cycles without error (1252 s)

The bench now has the closes of DR-14 in its framing run and the reset of
DR-16 in its clk_reset run. All twelve runs pass on the RTL (2.1 s of
simulation together, against the bench's 40 s), and gatesim passes every run
on the synthesized and the final netlist. Coverage stays at 100% of lines and
98.9% of branches. The mutant check catches 29 of 30 and 19 of 20 in control,
as for release 1.0, with the same two survivors, so neither new case kills
one:

.. code-block:: text

   note: survivor 25 (all): rtl/matcher.sv:104: 'row == 5'(w)' stuck at 1, in the logic of u_matcher.chunk_after
   note: survivor 107 (control): rtl/matcher.sv:312: u_matcher.pop stuck at 0 as the condition of 'if (pop) begin', in the logic of u_matcher.window_rpar

The rtl check notes that 199 of 29,724 compare points rest on 20,000 random
cycles rather than a proof (430 in full-4's run), all in u_weight.factor.

Release run
-----------

The release run took 44 minutes at six jobs:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  bench        16 of 16 items passed, 686 s
   PASS  clocks       16 of 16 items passed, 1131 s
   PASS  constrained  19 of 19 items passed, 1131 s
   PASS  corners      11 of 11 items passed, 707 s
   PASS  coverage     3 of 3 items passed, 913 s
   PASS  crossings    9 of 9 items passed, 871 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  drc          3 of 3 items passed, 1908 s
   PASS  electrical   13 of 13 items passed, 694 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  exceptions   3 of 3 items passed, 1131 s
   PASS  gatesim      24 of 24 items passed, 1573 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  grid         7 of 7 items passed, 824 s
   PASS  ir           2 of 2 items passed, 1625 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  macros       15 of 15 items passed, 1582 s
   PASS  mutants      2 of 2 items passed, 2002 s
   PASS  parasitics   3 of 3 items passed, 701 s
   PASS  placement    4 of 4 items passed, 495 s
   PASS  power        4 of 4 items passed, 1256 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1503 s
   PASS  rtl          7 of 7 items passed, 2608 s
   PASS  sdc          21 of 21 items passed, 1131 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  slack        36 of 36 items passed, 707 s
   PASS  structure    7 of 7 items passed, 113 s
   figures: bench_window_cycles=160 bench_load_from_ns=4140.5 bench_load_to_ns=9561.5 synth_cells=63021 die_area_um2=33511 core_area_um2=31948 cell_area_um2=9425.3 wire_length_um=4.1713e+05 power_mw=70.583 period_ns=1 setup_slack_ns=0.020701 hold_slack_ns=0.00985 timed_endpoints=40107 exceptions=16 excepted_endpoints=3482 max_delays_ns=11 die_aspect=1
   SIGNOFF PASS dianthus: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals the one that runs/signoff.csv holds from full-4, so the
file stays as it is.

Not checked
-----------

The clock tree at TT (``scripts/clock_tree.py --corners tt``) was not run
again. The layout is full-4's, whose record gives it. The pictures of this
build are byte for byte equal to full-4's committed ones, so the record
shows those:

.. image:: full-4-layout-small.png
