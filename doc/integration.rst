Integration notes
=================

``dianthus`` is one flat hard block on ASAP7, 174.42 um square, with a core
clock (clk, 1.0 GHz), an APB clock (pclk, 200 MHz) and one supply. This page
is for you when you place it in the ISP. Ports, registers and formats are in
:doc:`interface`.

The views and figures on this page come from run full-9, the development
build of release 2.0 on the flow inputs of commit 63011e8 (:doc:`release`).
Release 2.0 (commit 0680838, run release-2.0) was built from an empty build
folder and gives SIGNOFF PASS with the project's own checks passing. Its
final netlist, DEF, GDS and views are byte-identical to full-9's, and so are
those of run full-10. Where this page compares with release 1.1, the figures
are those of run full-6, the development build of release 1.1 (commit
6d38cbe). Each figure below names the run it comes from.

Views
-----

``make views`` writes every view from the final database
(``build/flow/6_final.odb``) and its GDS. In run full-9 each view took
between 14 s and 56 s to write.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - file
     - content
   * - layout
     - ``build/flow/6_final.gds``
     - the block with the kit's cell layouts, written by ``make final``
   * - abstract
     - ``views/dianthus.lef``
     - size, pins, supply pins and obstructions (see below)
   * - timing models
     - ``views/dianthus_ss.lib``, ``dianthus_tt.lib``, ``dianthus_ff.lib``
     - the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - netlist
     - ``build/flow/views/dianthus.v``
     - every logic cell, without fillers and tap cells
   * - physical netlist
     - ``build/flow/views/dianthus_physical.v``
     - every cell with its VDD and VSS connections, for LVS at the top
   * - parasitics
     - ``build/flow/views/dianthus_ss.spef``, ``_tt``, ``_ff``
     - extracted from the routed layout
   * - constraints
     - ``build/flow/views/dianthus_func.sdc``, ``dianthus_shift.sdc``
     - the SDC of each mode
   * - scan chains
     - ``build/flow/reports/scan_chains.txt``
     - every chain with its clock, length, inversion and flip-flops in order

The committed LEF and Liberty files are copies of the ones under
``build/flow/views``, and the sign-off run holds them equal. The copies of
commit 0680838 are byte-identical to full-9's.

Each timing model is written in an OpenROAD session of its own, with only
its corner's Liberty and parasitics loaded. The models are written from the
functional SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` would otherwise add the driving cell's delay into
every arc. Give the block's inputs your own drivers at the top, and they are
counted once. scan_en and test_mode are held at 0 in the models, so use the
netlist, the SPEF and the shift SDC to time the shift mode. The clock pins
carry the block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, which a timer adds when the clocks are propagated.

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. Read each with its corner (``read_spef -corner``).

The SDC files are the project's own constraints with one change. The project
finds the register from which each port budget counts with a procedure of
its sign-off installation. In the copies, that register is named (for example
``u_regs.err$_SDFFE_PP0P_/CLK`` for clk and
``u_bridge.prdata[23]$_SDFFE_PP0P_/CLK`` for pclk in the functional mode on
full-9's layout), and the clocks are propagated. The sign-off run of full-9,
with the project's constraints and the SPEF of each corner, gives a worst
setup slack of +22.1 ps at SS in the functional mode and a worst hold slack
of +18.5 ps at SS, +13.7 ps at TT and +9.3 ps at FF, equal in both modes.
The copies themselves have not been read back on full-9's layout, so no
slack is given for them. Note that OpenSTA passes no
clock edge through an ICG cell whose test enable is held at 1. In the shift
mode it therefore leaves the registers behind clock gates untimed, while the
sign-off command times them.

Pins
----

Every signal pin is a 24 nm by 84 nm rectangle at the block's edge, on M4 on
the west and east edges and on M5 on the south edge, at a pitch of 0.24 um.
The north edge has no pins. Bus bits ascend from bit 0 at the south end of a
west or east group and at the west end of a south group. The positions below
are read from the abstract of run full-9 and agree with its final DEF. The
groups keep release 1.1's edges and order. The west and south groups have
moved with the smaller outline, while clk and the east group keep their
places.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 24 50

   * - edge
     - layer
     - pins
     - span (um)
     - ports, in order
   * - west
     - M4
     - 1
     - y = 2.988
     - clk, at the south-west corner
   * - west
     - M4
     - 156
     - y = 85.788 to 122.988
     - rst_n, s_win_tvalid, s_win_tready, s_win_tlast, s_win_tuser[23:0],
       s_win_tdata[127:0]
   * - east
     - M4
     - 155
     - y = 50.028 to 86.988
     - m_tile_tvalid, m_tile_tready, m_tile_tlast, m_tile_tuser[23:0],
       m_tile_tdata[127:0]
   * - south
     - M5
     - 88
     - x = 52.188 to 73.068
     - pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],
       apb_pstrb[3:0], apb_pwdata[31:0], apb_pready, apb_pslverr, apb_irq,
       apb_prdata[31:0]
   * - south
     - M5
     - 20
     - x = 78.108 to 82.668
     - scan_en, test_mode, scan_in[8:0], scan_out[8:0]

The abstract obstructs M1 and M2 over every row and macro, which leaves only
narrow strips beside the macros open on those layers. It holds the block's
own wires on M3 to M7 as obstructions (2,552, 3,585, 3,214, 837 and 134
rectangles in full-9's abstract), so a router can pass over the block in the
gaps. The block's timing was closed without wires of yours above it. If you
want none there, put a routing blockage over the block on M1 to M7. The
obstructions also cover the supply straps on M8 and M9 and the cells'
threshold-voltage layers.

Supply pins and IR drop
-----------------------

The block has one supply, VDD, and one ground, VSS. Both are pins made of
straps 1.6 um wide on M8 (east to west) and M9 (north to south), 17 of each
net on each layer at a pitch of 10 um. On each layer the straps come in
pairs, a VSS strap and then a VDD strap 5 um on.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - strap centres (um)
     - extent (um)
   * - VDD
     - M9
     - x = 9.66 + 10k, k = 0 to 16
     - y = 2.151 to 172.269
   * - VSS
     - M9
     - x = 4.66 + 10k
     - y = 2.151 to 172.269
   * - VDD
     - M8
     - y = 9.66 + 10k
     - x = 2.16 to 172.26
   * - VSS
     - M8
     - y = 4.66 + 10k
     - x = 2.16 to 172.26

M9 is the kit's top routing layer, so your grid's M9 straps must lie on the
block's M9 straps. In the sign-off run of full-9, with the 17 M9 straps of
each net as ideal sources, the static drop was 8.43 mV (1.20% of 0.70 V) on
VDD and 6.72 mV (0.96%) on VSS, both at u_acc_bank0, against the
specification's 2% on each rail. Release 1.1 dropped 1.59% and 1.49% on its
20 um grid (full-6). The run counted 58.26 mW at TT from the workload on the
final netlist (the full-load figure under Power). Of that, 37.25 mW is macro
power, which is each macro's power from its Liberty view at that activity
plus the specification's 1.5 mW for each 256x128 or 64x256 macro (five of
them) and 1.0 mW for each 128x64 macro (four), 11.5 mW in all. Your grid's
drop to the block's straps adds to these figures, so the ISP's own share of
the drop must be budgeted with them.

Power
-----

The power figures come from the sign-off command's power check on the final
netlist of run full-9 with its extracted parasitics, at TT (0.70 V, 25 C) in
the functional mode, with clk at 1.0 GHz and pclk at 200 MHz. Each figure has
a testbench run of its own on that netlist. Activity is counted only over the
span in which the run carries its load, so the reset and the configuration at
the start are left out. Glitch power is not counted, because the activity
comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 24 18

   * - load
     - bench run
     - stimulus
     - span counted, of the whole run (ns)
     - annotated pins
   * - full load
     - ``workload``
     - two 16-frame tiles back to back, a window every 160 cycles
     - 4,140.5 to 9,560.5 (5,420) of 11,768.9
     - 100% of 182,782
   * - idle
     - ``idle``
     - clocks running, no windows
     - 4,293.9 to 6,293.0 (1,999) of 7,863.9
     - 100% of 182,782
   * - half rate
     - ``half_rate``
     - one 16-frame tile, a window every 320 cycles
     - 4,140.5 to 9,400.5 (5,260) of 11,608.9
     - 100% of 182,782

Each macro is clocked through a clock gate that opens only in the cycles that
access it, so a macro's power follows its accesses. Macro power is each
macro's Liberty power at the run's activity plus the specification's 1.5 mW
for each 256x128 or 64x256 macro and 1.0 mW for each 128x64 macro, 11.5 mW in
all (see Supply pins and IR drop). The standard-cell figure includes the
clock network's buffers and clock gates, which the power report also gives
alone as its clock group. The figures below are those of full-9, with
release 1.1's totals (full-6) beside them.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells (mW)
     - of which clock network (mW)
     - macros (mW)
     - total (mW)
     - release 1.1 total (mW)
   * - full load
     - 21.02
     - 6.78
     - 37.25
     - 58.26
     - 60.00
   * - idle
     - 2.75
     - 2.18
     - 12.66
     - 15.41
     - 15.20
   * - half rate
     - 12.15
     - 4.56
     - 25.43
     - 37.58
     - 38.36

Release 2.0 was to keep the idle power within release 1.1's 15.20 mW. At
15.41 mW it does not, because the standard cells take 2.75 mW at idle
against 2.54 mW in release 1.1 (full-6), while the macros take 12.66 mW in
both. This stays an open item of the sign-off record (row idle_power in
signoff/pending).

The macros by master, release 1.1 (full-6) against release 2.0 (full-9),
from the instance tables of the three power checks:

.. list-table::
   :header-rows: 1

   * - master (count)
     - full load, 1.1 and 2.0 (mW)
     - idle, 1.1 and 2.0 (mW)
     - half rate, 1.1 and 2.0 (mW)
   * - fakeram_256x128 (3)
     - 11.53, 11.51
     - 4.89, 4.89
     - 8.31, 8.30
   * - fakeram7_64x256 (2)
     - 4.19, 4.18
     - 3.26, 3.26
     - 3.74, 3.74
   * - fakeregfile_128x64 (4)
     - 21.59, 21.55
     - 4.52, 4.52
     - 13.42, 13.40

At idle every macro gate stays shut, so each macro takes its leakage
(0.129 mW) and the specification's figure. At full load the accumulator
reads and writes each register file in most cycles, and each open cycle
charges both of its clock pins, so the register files keep most of their
power. Budget the block's power with the totals above.

``scripts/power_ratios.py`` reads the three reports, checks that they
measured three different runs of one design in one mode and at one corner,
and divides the standard-cell figures. ``scripts/macro_power.py`` holds the
macros' idle power to the specification's figures plus their leakage plus
0.5 mW, so that a macro gate that never closes fails. All pass on run
full-9:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - result
     - run
   * - idle standard-cell power
     - at most 15% of full load
     - 13.09% (2.75 of 21.02 mW)
     - passes
     - full-9, ``scripts/power_ratios.py``
   * - half-rate standard-cell power
     - at most 60% of full load
     - 57.81% (12.15 of 21.02 mW)
     - passes
     - full-9, ``scripts/power_ratios.py``
   * - macro power at idle
     - at most 13.16 mW (11.5 mW, leakage 1.16 mW, 0.5 mW)
     - 12.66 mW
     - passes
     - full-9, ``scripts/macro_power.py``
   * - flip-flops behind clock gates
     - at least 90%
     - 95.92% (9,036 of 9,420)
     - passes
     - full-9, ``scripts/gating_share.py`` on the final netlist

At idle the clock network takes 2.18 of the 2.75 mW in full-9. The trunk,
branch, ungated leaf and delay buffers above the gates run on every cycle,
while the gates stay shut and their leaf buffers and balance delay stand
still.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - notes
   * - clk
     - 1.0 GHz
     - root off the south-west corner; the pin is at the south-west corner of
       the block
   * - pclk
     - 200 MHz
     - asynchronous to clk; every crossing is synchronized inside the block

In scan shift both clocks run at 100 MHz with scan_en and test_mode at 1. In
functional mode tie scan_en and test_mode to 0.

The specification allows at most 350 ps of insertion delay and 80 ps of skew
inside the block at every corner, so that you can balance clk with the ISP's
other blocks. The figures below are the latest and the spread of the arrival
at every clock sink, macro clock pins included, measured by
``scripts/clock_tree.py`` on full-9's final database with the SPEF of each
corner. The clk tree reaches 9,344 sinks, 13 of them macro clock pins, and
the pclk tree 89.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - run
   * - clk
     - SS
     - 312.1
     - 52.6
     - full-9
   * - clk
     - TT
     - 244.6
     - 43.5
     - full-9
   * - clk
     - FF
     - 209.3
     - 38.2
     - full-9
   * - pclk
     - SS
     - 112.8
     - 29.8
     - full-9
   * - pclk
     - TT
     - 85.6
     - 23.2
     - full-9
   * - pclk
     - FF
     - 71.3
     - 19.9
     - full-9

Every figure is within both limits on run full-9, with 37.9 ps of margin on
the insertion of clk at SS. Release 1.1 had 309.9 ps of insertion and 45.6 ps
of skew there (full-6). The 13 macro clock pins are sinks like the
registers, each behind its macro's gate. The SS and FF figures come from the
sign-off run's own clock check. The TT figures come from the same script run
alone with ``--corners tt`` on full-9's final database and its SPEF.

The tree is built so that little of it runs while the block idles: the clock
gates stand near the top, each copied once for every region of up to 96 of
its registers, and the leaf buffers and the balance delay hang below them.
In the final database of full-9, only 4 trunk buffers, 48 branch buffers,
51 buffers of ungated leaves and 130 delay cells run on every cycle, counted
over both clocks from the clock port down to the first clock gate (full-6:
4, 48, 34 and 57). The macros' clocks hang below their gates.

Port budgets
------------

Each port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The SDC names a register near that mean as
the reference pin of every input and output delay. When your registers at an
interface are clocked at the block's mean arrival, the budget below is the
time that your side may use, and the block takes the rest of the period. The
sign-off run of full-9 measured these mean arrivals (release 1.1, full-6:
263.1, 209.2 and 181.5 ps for clk):

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - clk
     - 261.7
     - 206.2
     - 177.6
     - full-9 sign-off
   * - pclk
     - 99.3
     - 75.5
     - 63.0
     - full-9 sign-off

The budgets are equal in both modes, apart from the scan ports. Every input
is driven by BUFx2_ASAP7_75t_R in the SDC, clocks and resets included.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 14 14 12

   * - interface
     - ports
     - clock
     - input delay, min and max (ps)
     - output delay, min and max (ps)
     - output load (fF)
   * - window stream
     - s_win_tvalid, s_win_tdata, s_win_tuser, s_win_tlast (in), s_win_tready
       (out)
     - clk
     - 0 and 400
     - 0 and 400
     - 4
   * - tile stream
     - m_tile_tready (in), m_tile_tvalid, m_tile_tdata, m_tile_tuser,
       m_tile_tlast (out)
     - clk
     - 0 and 500
     - 0 and 500
     - 10
   * - APB
     - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_pstrb
       (in), apb_prdata, apb_pready, apb_pslverr, apb_irq (out)
     - pclk
     - 0 and 2,250
     - 0 and 2,250
     - 10
   * - scan chains 0 to 7
     - scan_in[7:0], scan_out[7:0]
     - clk
     - 0 and 500 (shift: 0 and 3,000)
     - 0 and 500 (shift: 0 and 3,000)
     - 10
   * - scan chain 8
     - scan_in[8], scan_out[8]
     - pclk
     - 0 and 500 (shift: 0 and 3,000)
     - 0 and 500 (shift: 0 and 3,000)
     - 10
   * - resets
     - rst_n, presetn
     - none
     - 0, then bounded (see below)
     -
     -

Timing exceptions
-----------------

Every exception in the two SDC files is listed here with its reason. Both
modes also derate cell and net delays by 5% early and late, and the SRAM
macros' cell delays by 10%, because their views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - mode
     - exception
     - reason
   * - func
     - case analysis 0 on scan_en and test_mode
     - scan shift and the reset synchronizers' bypass are timed in the shift
       mode
   * - func
     - max delay 1,000 ps from rst_n and presetn, ignoring clock latency, and
       no hold check
     - both resets are asynchronous. presetn enters only reset
       synchronizers; rst_n enters the core's reset synchronizer and, as the
       ARESETn of both streams, holds s_win_tready and m_tile_tvalid low and
       masks the TVALID and TREADY inputs of the two accept terms. Each is
       bounded by one clk period, which brings a fall of rst_n to both stream
       outputs within the period less their output budget. No hold is
       checked: a register that an accept term loads in the two clk edges
       before the synchronized reset arrives is cleared by it, and after rst_n
       rises the synchronized reset holds it for two more edges
   * - func
     - max delay 1,000 ps from pclk to clk, ignoring clock latency, and no
       hold check
     - every such path ends at the request synchronizer or at a core register
       that loads the held address and data only after the synchronized
       request
   * - func
     - max delay 1,000 ps from clk to pclk, ignoring clock latency, and no
       hold check
     - every such path ends at the acknowledge or interrupt synchronizer or
       at a bridge register that loads the held read data and error bit only
       after the synchronized acknowledge
   * - shift
     - case analysis 1 on scan_en and test_mode
     - every scan flip-flop takes its scan input, every clock gate is open and
       the reset synchronizers are bypassed
   * - shift
     - max delay 10,000 ps from rst_n and presetn, ignoring clock latency,
       and no hold check
     - with the synchronizers bypassed the resets reach the registers
       directly, and rst_n also reaches s_win_tready, m_tile_tvalid and the
       two stream accept terms; the tester holds both resets through the
       shift
   * - shift
     - max delay 10,000 ps between pclk and clk both ways, ignoring clock
       latency, and no hold check
     - no chain crosses between the clocks, and every other such path ends at
       a synchronizer or at a register that loads held data

Resets
------

rst_n and presetn are active low and may be asserted and released at any
time, without relation to their clocks. Each passes a two-flop synchronizer in
the block, and presetn also enters one on clk, so hold rst_n low for at least
three clk cycles, and presetn for at least three cycles of each clock.

rst_n is the ARESETn of both streams. Besides its synchronizer it reaches
s_win_tready and m_tile_tvalid through one AND gate each and masks the TVALID
and TREADY inputs of the block's two accept terms, so that neither stream
offers or takes a beat at a clk edge with rst_n low. The functional SDC bounds
every path from rst_n by one clk period (Timing exceptions): both outputs are
low at every clk edge that comes a clk period or more after rst_n falls at the
port, and a partner that samples them closer to the fall may see either
level. An rst_n driven from a register on clk meets the bound.

Reset the fetcher's window-stream master
and the normalizer's tile-stream slave with it. A tile packet that rst_n cuts
is lost, and a normalizer that was not reset would join the rest of its beats
to the next tile. A fetcher that was not reset loses the rest of the tile it
was sending. The block takes the first beat after reset as the start of a
window and has no tile open, so it drops the rest of that window for its
length and every later frame of the tile for having no open tile. Acceptance
resumes at the next frame 0 (the interface, section Resets).

presetn resets only the APB bridge and its handshake. Windows and tiles flow on
while it is low, and no register changes.

Scan chains
-----------

The block is full scan, with eight chains on clk and one on pclk. The chains
are stitched by placement and, once the clock tree stands, stitched again in
the order of each flip-flop's leaf driver, so that the flip-flops of one leaf
follow each other. ASAP7's scan flip-flop has only an inverted output, so
every stage inverts. The inversion below is that of the whole chain, from
scan_in to scan_out. The chains of run full-9, as listed in
``build/flow/reports/scan_chains.txt``, are:

.. list-table::
   :header-rows: 1
   :widths: 7 7 9 10 34 33

   * - chain
     - clock
     - length
     - inversion
     - first flip-flop (after scan_in)
     - last flip-flop (before scan_out)
   * - 0
     - clk
     - 1,167
     - inverted
     - ``u_regs.ttile[36]$_DFF_P_``
     - ``u_matcher.g_lane[0].u_lane.difference[137]$_DFF_P_``
   * - 1
     - clk
     - 1,167
     - inverted
     - ``u_matcher.g_lane[0].u_lane.difference[138]$_DFF_P_``
     - ``u_matcher.u_search.group_minimum[10]$_DFF_P_``
   * - 2
     - clk
     - 1,167
     - inverted
     - ``u_matcher.u_search.group_minimum[5]$_DFF_P_``
     - ``u_matcher.luma_current[48]$_DFF_P_``
   * - 3
     - clk
     - 1,166
     - none
     - ``u_matcher.luma_current[65]$_DFF_P_``
     - ``u_matcher.g_lane[3].u_lane.ref_sample[13]$_DFF_P_``
   * - 4
     - clk
     - 1,166
     - none
     - ``u_matcher.g_lane[3].u_lane.ref_sample[7]$_DFF_P_``
     - ``u_matcher.g_lane[1].u_lane.luma_sample[111]$_DFF_P_``
   * - 5
     - clk
     - 1,166
     - none
     - ``u_matcher.g_lane[1].u_lane.luma_sample[110]$_DFF_P_``
     - ``u_drain.u_fifo.g_slot[1].slot[24]$_DFF_P_``
   * - 6
     - clk
     - 1,166
     - none
     - ``u_drain.u_fifo.g_slot[1].slot[102]$_DFF_P_``
     - ``u_acc.g_delay[4].stage_pair[41]$_DFF_P_``
   * - 7
     - clk
     - 1,166
     - none
     - ``u_acc.g_delay[4].stage_pair[42]$_DFF_P_``
     - ``u_drain.u_fifo.g_slot[3].slot[122]$_DFF_P_``
   * - 8
     - pclk
     - 89
     - inverted
     - ``u_bridge.addr[3]$_DFFE_PP_``
     - ``u_bridge.prdata[29]$_SDFFE_PP0P_``

To shift, hold scan_en and test_mode at 1 and rst_n and presetn at 1, and run
both clocks at up to 100 MHz. Apply each chain's next bit to its scan_in
before the rising edge of the chain's clock. A bit comes out on the chain's
scan_out after as many rising edges as the chain is long, inverted if the
chain inverts, so 1,167 cycles empty every chain. In the functional mode each
scan_out follows the last flip-flop of its chain, so leave it unconnected or
ignore it.

``scripts/scan_shift.py`` runs this on a netlist in Icarus Verilog: it
shifts alternating and then random bits through every chain listed in the
chain file and compares what comes out. Run it on the final netlist with:

.. code-block:: text

   python3 scripts/scan_shift.py build/flow/6_final.v build/flow/reports/scan_chains.txt

In the sign-off run of full-9 all nine chains of the final netlist shifted
3,533 cycles without error:

.. code-block:: text

   scan_shift: PASS, 9 chains shift 3533 cycles without error (649 s)

Estimates
---------

The kit's SRAM macros have typical views only. The same view serves every
corner, with the 10% derate above, so every timing figure that involves a
macro is an estimate: the setup and hold of macro inputs, paths from macro
outputs, the 13 macro clock pins in the insertion and skew figures, and the
timing models at SS and FF. Macro power is the typical view's figure plus the
specification's per-macro addition, so the power figures and the static drop
above are estimates too.
