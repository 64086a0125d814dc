full-5: macro clock gates
=========================

The first layout with a clock gate in front of each SRAM macro, built from an
empty build folder at 8 threads: synthesis to placement with the RTL of
commit 99069ca, the tree stage and everything after it with the flow of
commit e97f9d9 (the tree stage has the same content there), then ``make -j4
final views THREADS=8`` and ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``. No stage was rerun after a later one had started.
The report of the macro gates' enables (``6_final_func_macro_ss.txt``) and
the scan flip-flops' line of the test-enable report were added to the report
script once the sign-off run had begun, and those two reports were written
again from the same final database.
The tree stage stopped twice before the run that counts, on two faults of
the new test-enable tree: a buffer of the tree was marked dont_touch before
its input was connected (ODB-0370), and ``global_connect`` then left the
supplies of the dont_touch buffers open (``checks: 108 supply pins are not
connected``). Both were fixed in the script before the third attempt.

Release 1.0.1's idle report is the cause of the change: at TT the block took
50.41 mW at idle, 47.64 mW of it in the macros, because the 13 macro clock
pins ran free and the kit's Liberty charges 1.345 pJ for each macro clock
edge. Each memory wrapper now clocks its macro through a clock gate enabled
by the macro's access, with its test enable on scan_en.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 112 s
     - 63,043 cells (63,021 in release 1.0.1): nine clock gates and the
       register files' ren-or-wen gates
   * - floorplan
     - 87 s
     - the outline, pins and macro places of release 1.0.1 (183.06 um
       square, 53.8% utilization)
   * - placement
     - 506 s
     - setup WNS -6.9 ps at SS, 0 slew and 0 capacitance violations
   * - clock tree
     - 381 s
     - 139 gates with 196 region copies, 688 leaf buffers, 34 ungated
       leaves, 36 and 11 branch buffers, 412 delay cells, 1,260 hold cells;
       setup WNS -0.9 ps, hold WNS +5.0 ps
   * - global route
     - 938 s
     - no overflow (17.8% of the capacity, M2 41.1%, M3 34.1%), 275 hold
       cells, setup WNS +0.1 ps, hold WNS +10.0 ps
   * - detailed route
     - 1,888 s
     - 12,664, 1,564, 911, 11 and 0 markers after the 5 passes
   * - hold ECO
     - 1,660 s
     - 3 slew violations repaired (1 buffer), 89 HB4xp67; no marker
   * - final database, GDS, reports, views
     - 296 s, then about 6 minutes side by side
     - setup WNS +31.1 ps at SS, hold WNS +9.6 ps at FF

The final layout has 68,063 cells, 1,624 of them hold cells (1,260 at the
tree, 275 at global routing, 89 in the ECO), against 68,006 and 1,746 in
release 1.0.1.

.. code-block:: text

   eco: before    SS setup WNS   31.1 ps, hold WNS   10.9 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: before    FF setup WNS  249.8 ps, hold WNS    3.5 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: 3 slew and 0 capacitance violations before
   eco: routing markers 0 before, 0 after
   eco: after     SS setup WNS   31.1 ps, hold WNS   24.7 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     TT setup WNS  182.3 ps, hold WNS   16.3 ps TNS     0.0 ps, 0 hold endpoints failing
   eco: after     FF setup WNS  249.8 ps, hold WNS    9.6 ps TNS     0.0 ps, 0 hold endpoints failing

.. image:: full-5-layout.png

.. image:: full-5-congestion.png

Macro gates
-----------

The tree stage finds every macro clock pin behind its wrapper's gate and
treats the nine gates as taps. Each gate stands at its macro's clock pin and
takes its balance delay below its output, so the delay stops with the gate.
The free-running macro buffers of release 1.0.1 and their delay chains at
the input are gone, and with them 0.24 mW of standard-cell power at idle.

.. code-block:: text

   flow: 13 macro clock pins behind their gates      21 s
   flow: 139 clock gates in SLVT with 196 region copies    21 s
   cts: late tap u_acc_bank0.u_macro_gate.u_icg   clk input 248.4 sinks 332.3 to 332.4 ps, 2 sinks, at 152.2 92.3

The gate takes its enable at its own clock pin, about 100 ps before the macro
pin sees the edge, and its setup time is larger than the macro's. The
enables still keep over 250 ps of slack at SS on the final SPEF, so none is
taken from a register a cycle ahead. From ``6_final_func_macro_ss.txt``:

.. code-block:: text

   final: macro gate enable slack at SS worst 255.0 ps at u_window_store1.u_macro_gate.u_icg, 9 gates

    gate ps    pin ps  gate                                     macro access pin
      553.0     602.6  u_acc_bank0.u_macro_gate.u_icg           u_acc_bank0.u_macro/ren_in
      461.2     581.3  u_acc_bank3.u_macro_gate.u_icg           u_acc_bank3.u_macro/wen_in
      506.1     563.9  u_luma_store.u_macro_gate.u_icg          u_luma_store.u_macro/ce_in
      601.4     661.1  u_ref_luma.u_macro_gate.u_icg            u_ref_luma.u_macro/ce_in
      545.6     606.1  u_ref_raw.u_macro_gate.u_icg             u_ref_raw.u_macro/ce_in
      292.1     353.5  u_window_store0.u_macro_gate.u_icg       u_window_store0.u_macro/ce_in
      255.0     314.4  u_window_store1.u_macro_gate.u_icg       u_window_store1.u_macro/ce_in

The worst enable path starts at ingest's beat counter
(``u_ingest.in_beat[5]``), which decides whether a beat writes this window
store, and ends through the store's ce mux at the gate. The same judgement
held at the tree stage (211 to 548 ps with placement parasitics) and at
global route.

Clock tree
----------

.. image:: full-5-clock-tree.png

``scripts/clock_tree.py`` on the final database with its SPEF, in ``make
signoff`` (SS and FF) and alone with ``--corners tt``:

.. code-block:: text

   clock_tree: PASS clk ss sinks 9224 (macro pins 13) insertion 310.6 ps skew 46.3 ps
   clock_tree: PASS clk ff sinks 9224 (macro pins 13) insertion 222.4 ps skew 43.5 ps
   clock_tree: PASS pclk ss sinks 89 (macro pins 0) insertion 112.8 ps skew 29.0 ps
   clock_tree: PASS pclk ff sinks 89 (macro pins 0) insertion 71.2 ps skew 19.1 ps
   clock_tree: PASS clk tt sinks 9224 (macro pins 13) insertion 252.1 ps skew 41.4 ps
   clock_tree: PASS pclk tt sinks 89 (macro pins 0) insertion 85.6 ps skew 22.5 ps

From ``6_final_func_gate_slew_tt.txt``, the clock pins of the 335 gates at
TT:

.. code-block:: text

   final: gate clock-pin slew at TT worst 39.1 ps at u_acc_bank2.u_macro_gate.u_icg, 0 of 335 gates over 55 ps, 0 over 60 ps

Test enable
-----------

The tree stage takes the test enables of all 335 clock gates off the
resizer's scan_en tree and builds a tree of their own from the gates' places:
45 BUFx4f leaves of at most 16 gates within 60 um, 8 BUFx12f branches and a
BUFx16f root on the port buffer, 54 buffers in all, kept from later repairs.
The scan flip-flops' enables stay on the resizer's tree. From
``6_final_func_enable_ss.txt``:

.. code-block:: text

   final: test-enable slew at SS worst 70.8 ps at u_matcher.g_lane[1].u_lane.u_difference_gate.u_icg_region_6, 0 of 335 gates over 250 ps, 54 tree buffers
   Scan enable of 9300 scan flip-flops, worst 255.0 ps at u_acc.u_align.word_previous[80]$_DFF_P_/SE

The same report on release 1.0.1's final database gives 317.5 ps at
u_matcher.u_next_gate.u_icg_region_4 (42 of 328 gates over 250 ps), which is
the sign-off electrical check's figure for that release.

Power
-----

The power checks of ``make signoff`` at TT on the final netlist with its
SPEF, each on its own bench run:

.. code-block:: text

   power_ratios: full total 60.0015 mW, macros 37.3125 mW, standard cells 22.6890 mW
   power_ratios: idle total 15.2035 mW, macros 12.6601 mW, standard cells 2.5434 mW
   power_ratios: half total 38.3611 mW, macros 25.4639 mW, standard cells 12.8972 mW
   power_ratios: idle/full 11.21% (test=idle over test=workload), at most 15%
   power_ratios: half/full 56.84% (test=half_rate over test=workload), at most 60%
   power_ratios: PASS

Macro power by master, from the power checks' instance tables (Liberty power
at the run's activity plus the specification's 1.5 mW for each 256x128 or
64x256 macro and 1.0 mW for each 128x64 macro):

.. list-table::
   :header-rows: 1

   * - master (count)
     - full load, 1.0.1 / full-5 (mW)
     - idle, 1.0.1 / full-5 (mW)
     - half rate, 1.0.1 / full-5 (mW)
   * - fakeram_256x128 (3)
     - 12.99 / 11.53
     - 12.96 / 4.89
     - 12.97 / 8.31
   * - fakeram7_64x256 (2)
     - 8.69 / 4.19
     - 8.64 / 3.26
     - 8.66 / 3.74
   * - fakeregfile_128x64 (4)
     - 26.19 / 21.59
     - 26.04 / 4.52
     - 26.11 / 13.42
   * - all nine
     - 47.86 / 37.31
     - 47.64 / 12.66
     - 47.75 / 25.46

At idle the gates stay shut, so each macro takes only its leakage
(0.129 mW) and the specification's figure. ``scripts/macro_power.py`` on the
idle report:

.. code-block:: text

   macro_power: macros 12.6601 mW, at most 13.1601 mW (figures 11.5000, leakage 1.1601, tolerance 0.5000)
   macro_power: PASS, macros 12.66 mW of 15.20 mW on test=idle, at most 13.16 mW

On release 1.0.1's idle report the same check gives ``macro_power: FAIL,
macros 47.64 mW of 50.41 mW on test=idle, at most 13.16 mW``.

At full load the four register files still take 17.59 mW of Liberty power:
the accumulator reads and writes each bank in most cycles of a window's
slot, so their gates are open in most cycles, and each open cycle charges
both clock pins. The window stores take 7.03 mW at full load for the same
reason. This is what keeps full load at 60.0 mW.

Sign-off
--------

``make signoff`` found every stage and view up to date and ran the command
(six jobs, 50 minutes, the rtl check 49 of them), the idle and half-rate
power checks and the own checks side by side. ``--record`` wrote the new
figures to runs/signoff.csv.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  bench        16 of 16 items passed, 690 s
   PASS  clocks       16 of 16 items passed, 1628 s
   PASS  constrained  19 of 19 items passed, 1629 s
   PASS  corners      11 of 11 items passed, 977 s
   PASS  coverage     3 of 3 items passed, 824 s
   PASS  crossings    9 of 9 items passed, 741 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  electrical   13 of 13 items passed, 971 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  exceptions   3 of 3 items passed, 1629 s
   PASS  gatesim      24 of 24 items passed, 1654 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  grid         7 of 7 items passed, 753 s
   PASS  ir           2 of 2 items passed, 1569 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 559 s
   PASS  macros       15 of 15 items passed, 1729 s
   PASS  mutants      2 of 2 items passed, 2184 s
   PASS  parasitics   3 of 3 items passed, 973 s
   PASS  placement    4 of 4 items passed, 290 s
   PASS  power        4 of 4 items passed, 1056 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  routing      6 of 6 items passed, 1648 s
   PASS  rtl          7 of 7 items passed, 2962 s
   PASS  sdc          21 of 21 items passed, 1629 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  slack        36 of 36 items passed, 976 s
   PASS  structure    7 of 7 items passed, 84 s
   SIGNOFF PASS dianthus: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own: clock_tree PASS
   own: four_state PASS
   own: gating_share PASS
   own: macro_power PASS
   own: power_ratios PASS
   own: scan_shift PASS
   own: slvt_share PASS
   own: utilization PASS

Mutants are 29 of 30 and 19 of 20 in control, with the same two survivors as
release 1.0.1 (tb/README.rst), and coverage 100% of lines and 98.5% of
branches. The wrapper assertions held in every bench run.

From the items of the slack, clocks, electrical and ir checks:

.. code-block:: text

   slack | setup/func/SS | 0.031121 ns (at least 0), u_weight.robust_product[47]$_DFF_P_/QN to u_weight.g_robust[2].u_robust_table.slope[8]$_DFF_P_/D
   slack | hold/func/SS | 0.024657 ns (at least 0), u_matcher.u_ref_row_bank.g_slot[4].value[17]$_DFF_P_/QN to u_matcher.u_ref_row_bank.g_row[1].value[28]$_DFF_P_/SI
   slack | hold/func/TT | 0.016343 ns (at least 0), u_matcher.u_ref_row_bank.g_slot[4].value[17]$_DFF_P_/QN to u_matcher.u_ref_row_bank.g_row[1].value[28]$_DFF_P_/SI
   slack | hold/func/FF | 0.009554 ns (at least 0), u_drain.u_fifo.g_slot[4].slot[73]$_DFF_P_/QN to u_drain.u_fifo.g_slot[3].slot[95]$_DFF_P_/SI
   clocks | slew/func/TT | 54.477 ps (at most 60), u_matcher.u_ref_row_bank.g_row[0].value[126]$_DFF_P_/CLK; 0 of 9300 pins over
   electrical | slew/func/SS | 0 pins over; worst u_acc.c4906/A2 0.3199 ns (at most 0.32)
   ir | drop/VDD | 1.5854 % (at most 2), 11.1 mV at u_acc_bank2.u_macro (123.088, 77.424)
   ir | drop/VSS | 1.4871 % (at most 2), 10.4 mV at u_acc_bank1.u_macro (162.454, 42.48)

The static drop fell from 1.90% to 1.59% on VDD with the macros' power.

A new thin margin
~~~~~~~~~~~~~~~~~

The worst slew at SS is no longer a test-enable pin but a data pin,
u_acc.c4906/A2 at 319.9 ps against the kit's 320 ps. It is one of 61 loads
of net2640, which the placement stage's repair gave a BUFx5 (place2641) and
which the later repairs left alone because it was under the limit. In
release 1.0.1 the same net was below the test-enable pins' 317.5 ps. The
repairs of every stage work to the limit itself, so the placement of this
run left one net within 0.1 ps of it. The sign-off check passes. Run full-6
(runs/full-6.rst) repeats the ECO with a slew margin of 5% for it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - full-5
   * - power at TT, full load, idle, half rate (mW)
     - 70.58, 50.41, 60.78
     - 60.00, 15.20, 38.36
   * - standard-cell power, full load, idle, half rate (mW)
     - 22.72, 2.78, 13.03
     - 22.69, 2.54, 12.90
   * - idle and half-rate ratios
     - 12.2%, 57.3%
     - 11.2%, 56.9%
   * - flip-flops behind clock gates
     - 96.1%
     - 96.1%
   * - clk insertion and skew at SS, final (ps)
     - 309.5, 49.6
     - 310.6, 46.3
   * - clk insertion and skew at TT and FF (ps)
     - 244.3, 38.4 and 213.1, 37.4
     - 252.1, 41.4 and 222.4, 43.5
   * - setup WNS at SS (ps)
     - +20.7
     - +31.1
   * - hold WNS at FF (ps)
     - +9.9
     - +9.6
   * - worst register clock-pin slew at TT (ps)
     - 55.7
     - 54.5
   * - worst clock-gate clock-pin slew at TT (ps)
     - 49.6
     - 39.1
   * - worst test-enable slew at SS (ps)
     - 317.5
     - 70.8
   * - hold cells
     - 1,746
     - 1,624
   * - placed cells
     - 68,006
     - 68,063
   * - SLVT share
     - 13.2%
     - 14.3%
   * - static drop, VDD (%)
     - 1.90
     - 1.59

Setup gained 10.4 ps. The worst path of release 1.0.1 ran from m_tile_tready
to a drain gate's enable; it is not among the 20 worst paths of clk in
``6_final_func_setup_ss.txt``, and the worst now ends in the weight unit (``u_weight.g_robust[2].u_robust_table.slope[8]``).
Hold at FF is 0.3 ps below release 1.0.1's: the ECO repairs to the same
10 ps margin, and the reroute of its 89 buffers cost 0.4 ps, as the ECO's
lines above show. The FF insertion grew by 9.3 ps and the skew at FF by
6.1 ps, both far inside their limits.

Not run or not checked
----------------------

- This is a development build, not the release build: the stages before the
  tree ran from a working tree whose stage inputs equal commit e97f9d9's,
  and the release run (``--release``) was not run.
- The shift mode is timed by the sign-off command but not simulated with
  the macros in use. The wrapper assertions run only on the RTL.
