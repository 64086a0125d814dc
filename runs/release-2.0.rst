release-2.0: the release build from an empty build folder
==========================================================

``make signoff`` on a clean clone of commit 0680838 whose build folder was
empty, at the Makefile's settings (THREADS = 8, SIGNOFF_JOBS = 4), started on
2026-12-23 at 15:18 and ended at 16:38 (1 hour 20 minutes, with a CI run of
the previous commit beside it for part of the time). It gives SIGNOFF PASS
with every own check passing. ``signoff run signoff/dianthus.toml --release
-j 6`` then ran on the same checkout and database from 16:57 to 17:17.
Both give SIGNOFF PASS.

The stage inputs of 0680838 are those of runs full-9 and full-10 (flow of
63011e8). The final netlist, DEF and GDS equal full-9's byte for byte, and so
do the layout picture and the LEF and three Liberty models that make wrote,
which also equal the committed views. The record check compares the
sign-off figures with runs/signoff.csv, which full-9 wrote (19 of 19 equal).

Stages
------

.. code-block:: text

   flow: 1_synth done in 34 s             (42,092 cells, 9,420 flip-flops, 9 macros)
   flow: 2_floorplan done in 49 s
   flow: 3_place done in 151 s
   cts: setup WNS 1.4 ps TNS 0.0 ps at SS, hold WNS 4.9 ps TNS 0.0 ps at FF, 1532 hold cells
   flow: 4_cts done in 136 s
   flow: congestion all   usage  18.73%, overflow 0
   flow: 5_1_grt setup WNS 0.1 ps TNS 0.0 ps at SS, hold WNS 9.7 ps TNS 0.0 ps at FF
   flow: 5_1_grt done in 205 s
   flow: detailed route done, 0 violations          896 s
   flow: stopped at 1 nets without pin access: net4881   265 s
   eco: routing markers 0 before, 0 after
   eco: after     SS setup WNS   22.1 ps, hold WNS   18.6 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     FF setup WNS  233.6 ps, hold WNS    9.4 ps TNS     0.0 ps, 0 hold endpoints failing
   flow: 5_3_eco done in 1063 s
   flow: 6_final setup WNS 22.1 ps TNS 0.0 ps at SS, hold WNS 9.9 ps TNS 0.0 ps at FF

The ECO's first route stopped at the scan enable of u_drain.out_beat[53], as
in full-9 and full-10, and its second route, in a new process, ended with no
marker.

Sign-off of make signoff
------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: bench_window_cycles=160 bench_load_from_ns=4140.5 bench_load_to_ns=9560.5 synth_cells=42092 die_area_um2=30422 core_area_um2=28934 cell_area_um2=8071.4 wire_length_um=3.901e+05 power_mw=58.263 period_ns=1 setup_slack_ns=0.022094 hold_slack_ns=0.009315 timed_endpoints=40659 exceptions=16 excepted_endpoints=3792 max_delays_ns=11 die_aspect=1
   SIGNOFF PASS dianthus: 30 passed; not applicable: frozen, antenna, levels, faults
   own: clock_tree PASS, four_state PASS, gating_share PASS, macro_power PASS,
        power_ratios PASS, scan_shift PASS, slvt_share PASS, utilization PASS

.. code-block:: text

   clock_tree: PASS clk ss sinks 9344 (macro pins 13) insertion 312.1 ps skew 52.6 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 112.8 ps skew 29.8 ps
   power_ratios: idle/full 13.09% (test=idle over test=workload), at most 15%
   power_ratios: half/full 57.81% (test=half_rate over test=workload), at most 60%
   gating_share: share 95.92% (9036 of 9420), at least 90%
   slvt_share: SLVT share 4.32%, at most 28%
   scan_shift: PASS, 9 chains shift 3533 cycles without error
   utilization: cells and macros over the core 53.76%

The idle power with the macros is 15.41 mW at TT, as in full-9, over
release 1.1's 15.20 mW. The sign-off command has no bar for it, and it stays
listed in signoff/pending.

Release run
-----------

.. code-block:: text

   figures: bench_window_cycles=160 bench_load_from_ns=4140.5 bench_load_to_ns=9560.5 synth_cells=42092 die_area_um2=30422 core_area_um2=28934 cell_area_um2=8071.4 wire_length_um=3.901e+05 power_mw=58.263 period_ns=1 setup_slack_ns=0.022094 hold_slack_ns=0.009315 timed_endpoints=40659 exceptions=16 excepted_endpoints=3792 max_delays_ns=11 die_aspect=1
   SIGNOFF PASS dianthus: 30 passed; not applicable: frozen, antenna, levels, faults

The row idle_power of signoff/pending names no check, and the release run
passes with it listed. The idle power stays an open item of the release
(doc/release.rst, Known limitations of 2.0).
