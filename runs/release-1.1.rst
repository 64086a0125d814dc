release-1.1: the release build from an empty build folder
==========================================================

``make signoff`` on a clean clone of commit 6d38cbe whose build folder was
empty, at the Makefile's settings (THREADS = 8, SIGNOFF_JOBS = 4), started on
2026-12-22 at 11:29 and ended at 12:37 (1 hour 8 minutes; this machine is
faster than the one of full-5 and full-6). ``signoff run
signoff/dianthus.toml --release -j 6`` then ran on the same checkout and
database from 14:27 to 14:47. Both give SIGNOFF PASS.

The stage inputs of 6d38cbe are those of run full-6 (RTL of 99069ca, flow of
e97f9d9, ECO of e980dd2). The development build folders of full-5 and full-6
were on another machine and are gone, so the stage databases were not
compared byte for byte. What was compared: every figure that the stage logs
print (cell counts, tree, hold cells, congestion, ECO lines, final slack)
against the records of full-5 and full-6, which they equal; the LEF and the
three Liberty models that make wrote, which equal the committed views byte
for byte; the final layout pictures, which equal full-6's committed ones byte
for byte; and the sign-off figures, which the record check compares with
runs/signoff.csv (19 of 19 equal).

Stages
------

.. code-block:: text

   flow: 1_synth done in 39 s             (63,043 cells, 9,300 flip-flops, 9 macros)
   flow: 2_floorplan done in 39 s
   flow: 3_place done in 200 s
   flow: 13 macro clock pins behind their gates       9 s
   flow: 139 clock gates in SLVT with 196 region copies     9 s
   flow: 688 leaf buffers below the gates             9 s
   flow: test-enable tree of 335 gates: 45 leaves, 8 branches, 0 repair buffers removed    11 s
   cts: setup WNS -0.9 ps TNS -0.9 ps at SS, hold WNS 5.0 ps TNS 0.0 ps at FF, 1260 hold cells
   flow: 4_cts done in 167 s
   flow: congestion all   usage  17.79%, overflow 0
   flow: 5_1_grt setup WNS 0.1 ps TNS 0.0 ps at SS, hold WNS 10.0 ps TNS 0.0 ps at FF
   flow: 5_1_grt done in 318 s
   flow: detailed route done, 0 violations          745 s
   eco: 3 slew and 0 capacitance violations before
   eco: 0 slew and 0 capacitance violations after
   eco:    89 HB4xp67_ASAP7_75t_R
   eco: routing markers 0 before, 0 after
   eco: after     SS setup WNS   31.1 ps, hold WNS   24.6 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     TT setup WNS  182.3 ps, hold WNS   16.3 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     FF setup WNS  249.8 ps, hold WNS    9.6 ps TNS     0.0 ps, 0 hold endpoints failing
   flow: 5_3_eco done in 611 s
   flow: 6_final setup WNS 31.1 ps TNS 0.0 ps at SS, hold WNS 9.6 ps TNS 0.0 ps at FF
   final: gate clock-pin slew at TT worst 39.1 ps at u_acc_bank2.u_macro_gate.u_icg, 0 of 335 gates over 55 ps, 0 over 60 ps
   final: test-enable slew at SS worst 70.8 ps at u_matcher.g_lane[1].u_lane.u_difference_gate.u_icg_region_6, 0 of 335 gates over 250 ps, 54 tree buffers
   final: macro gate enable slack at SS worst 255.0 ps at u_window_store1.u_macro_gate.u_icg, 9 gates
   final: func setup WNS 31.1 ps TNS 0.0 ps at SS, 0 failing endpoints, 60 paths reported
   final: func hold WNS 9.6 ps TNS 0.0 ps at FF, 0 failing endpoints, 40 paths reported

The ECO's new "repaired" lines (SS hold 24.9, TT 16.5, FF 10.0 ps before the
reroute) come from flow/eco.tcl of e980dd2, which full-6 also ran.

Sign-off of make signoff
------------------------

Its lock check found the locked copy beside the clone and passed (3 of 3).
The record check compared the figures with runs/signoff.csv (19 of 19):

.. code-block:: text

   figures: bench_window_cycles=160 bench_load_from_ns=4140.5 bench_load_to_ns=9561.5 synth_cells=63043 die_area_um2=33511 core_area_um2=31948 cell_area_um2=9431.1 wire_length_um=4.1729e+05 power_mw=60.003 period_ns=1 setup_slack_ns=0.031121 hold_slack_ns=0.009555 timed_endpoints=40121 exceptions=16 excepted_endpoints=3478 max_delays_ns=11 die_aspect=1
   SIGNOFF PASS dianthus: 30 passed; not applicable: frozen, antenna, levels, faults
   own: clock_tree PASS
   own: four_state PASS
   own: gating_share PASS
   own: macro_power PASS
   own: power_ratios PASS
   own: scan_shift PASS
   own: slvt_share PASS
   own: utilization PASS

.. code-block:: text

   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 309.9 ps skew 45.6 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 221.8 ps skew 42.9 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 112.8 ps skew 29.0 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 71.2 ps skew 19.1 ps
   clock_tree: PASS clk tt sinks 9224 (macro pins 13) insertion 251.5 ps skew 40.8 ps
   clock_tree: PASS pclk tt sinks 89 (macro pins 0) insertion 85.6 ps skew 22.5 ps
   power_ratios: full total 60.0030 mW, macros 37.3125 mW, standard cells 22.6905 mW
   power_ratios: idle total 15.2035 mW, macros 12.6601 mW, standard cells 2.5434 mW
   power_ratios: half total 38.3619 mW, macros 25.4639 mW, standard cells 12.8980 mW
   power_ratios: idle/full 11.21% (test=idle over test=workload), at most 15%
   power_ratios: half/full 56.84% (test=half_rate over test=workload), at most 60%
   macro_power: PASS, macros 12.66 mW of 15.20 mW on test=idle, at most 13.16 mW
   gating_share: share 96.06% (8934 of 9300), at least 90%
   slvt_share: SLVT share 14.26%, at most 28%
   utilization: cells and macros over the core 53.84%
   scan_shift: PASS, 9 chains shift 3488 cycles without error (474 s)
   clocks | slew/func/TT | 54.478 ps (at most 60), u_matcher.u_ref_row_bank.g_row[0].value[126]$_DFF_P_/CLK; 0 of 9300 pins over
   electrical | slew/func/SS | 0 pins over; worst u_matcher.c14903/B 0.3034 ns (at most 0.32)
   ir | drop/VDD | 1.5854 % (at most 2); drop/VSS 1.4871 %

The TT lines of the clock tree come from ``scripts/clock_tree.py
--corners tt`` run alone on the final database after make. The mutant check
keeps the same two survivors (25 and 107), and coverage, gatesim and the
bench pass as in full-6.

Release run
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  drc          3 of 3 items passed, 803 s
   SIGNOFF PASS dianthus: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals full-6's, so runs/signoff.csv stays as it is. The
release run wrote to make's sign-off folder (build/signoff/dianthus), so
make's own sign-off report there was replaced; make's output is kept in
build/signoff/dianthus.log.

Not checked
-----------

- The stage databases were not compared with full-6's (their build folder is
  gone); the pictures of this build equal full-6's, so the record shows those.
- The shift-mode hold WNS at FF reads 10.5 ps here and the shift setup
  6706.8 ps; the full-6 record does not give these lines, so they were not
  compared.

.. image:: full-6-layout-small.png
