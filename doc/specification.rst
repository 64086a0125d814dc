Dianthus-MFNR specification
===========================

Dianthus-MFNR is the multi-frame raw binning accumulator of the camera ISP. It
merges a night-mode burst of up to 16 RAW10 frames into a half-resolution raw
grid. For every 32x32 output tile it receives one 40x40 raw window per frame,
aligns each frame to frame 0 by block matching on 2x2 luma sums, weights each
same-colour pair by a tile weight and a robustness factor, and accumulates
weighted sums and weight totals. A finished tile leaves as 16x16 binned
entries, each a 25-bit sum and a 14-bit weight total, for the ISP's normalizer
to divide.

The block is one flat level, ``dianthus``, on ASAP7 at 1.0 GHz at the SS
corner. It holds about 63,000 cells at synthesis and nine SRAM macros. The
ports, registers and stream formats are given in :doc:`interface`; this
document gives the function, the pipeline, the memories, the clocks and the
floorplan.

Function
--------

Windows and luma
~~~~~~~~~~~~~~~~

A window is 40 rows of 40 RAW10 samples, ``raw(y, x)``, sent in raster order,
ten samples a beat. The luma sample ``Y(w, c)`` for ``w`` and ``c`` in 0 to 19
is the sum of ``raw(2w, 2c)``, ``raw(2w, 2c+1)``, ``raw(2w+1, 2c)`` and
``raw(2w+1, 2c+1)``, a 12-bit value. The reference luma of a tile is the centre
16x16 of frame 0's luma, ``Yref(r, c) = Y0(r+2, c+2)`` for ``r`` and ``c`` in 0
to 15.

Block matching
~~~~~~~~~~~~~~

For a frame other than frame 0 and each displacement ``(dx, dy)`` with both in
-2 to 2 luma samples,

.. code-block:: text

   SAD(dx, dy) = sum over r, c in 0..15 of |Yref(r, c) - Y(r + 2 + dy, c + 2 + dx)|

which needs at most 20 bits. The displacement index is
``d = 5 (dy + 2) + (dx + 2)``. The best displacement has the least SAD. When
``d = 12`` (no motion) is among the least it wins, and otherwise the lowest
index among the least wins. ``SADmin`` is the SAD of the best displacement.
Frame 0 is not matched: its displacement is ``d = 12``.

Alignment and pairs
~~~~~~~~~~~~~~~~~~~

The aligned tile ``A(y, x)`` of a frame, for ``y`` and ``x`` in 0 to 31, is
``raw(4 + 2 dy + y, 4 + 2 dx + x)``. A displacement of one luma sample is two
raw samples, so the Bayer phase is kept. Row ``y`` of the aligned tile holds 16
same-colour pairs ``(x, x+2)`` for ``x = 8g + j`` and ``x = 8g + 4 + j``, with
``g`` in 0 to 3 and ``j`` in 0 to 1. The pair sum is
``p = A(y, x) + A(y, x + 2)``, 11 bits.

The pair at ``x = 8g + j`` updates the binned entry ``(Y, X)`` with
``Y = 2 (y div 4) + (y mod 2)`` and ``X = 4g + j``. The pair at
``x = 8g + 4 + j`` updates ``X = 4g + 2 + j``. Rows ``y`` and ``y + 2`` update
the same 16 entries, so each entry takes two pairs from every frame. The
reference pair sum ``pref`` is frame 0's pair sum at the same place in frame
0's aligned tile.

Rounding and tables
~~~~~~~~~~~~~~~~~~~

Every division by a power of two rounds half up: ``rhu(a / 2^k)`` is
``floor((a + 2^(k-1)) / 2^k)``, for negative ``a`` too.

Each table has 17 nodes in Q1.8, each 0 to 256, and is evaluated at a 12-bit
input ``x`` with segment ``i = x[11:8]`` and fraction ``f = x[7:0]``:

.. code-block:: text

   T(x) = node[i] + rhu((node[i+1] - node[i]) * f / 2^8)

This is a table address from the high bits and a first-order term from the
low bits, as described in section 4.1 of "Activation-function hardware on
many-core processors" and section 1 of "Base-2 exponential function on FPGA".
The result lies between ``node[i]`` and ``node[i+1]``, so it is 0 to 256.

Weights and updates
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Wt = Ttile(min(4095, rhu(SADmin * NOISE_GAIN / 2^12)))
   R  = Trob(min(4095, rhu(|p - pref| * ROBUST_GAIN / 2^8)))
   w  = rhu(Wt * R / 2^8)

``Wt`` is the tile weight of a frame, ``R`` the robustness factor of a pair and
``w`` the pair weight, each 0 to 256. Frame 0 uses ``Wt = R = 256`` and so
``w = 256``. A frame whose ``Wt`` is 0 is rejected and makes no update.

An update adds ``w * p`` to the entry's 25-bit sum ``S`` and ``w`` to its
14-bit total ``N``. Frame 0's first pair in an entry (rows ``y`` with
``y mod 4`` of 0 or 1) loads ``S = 256 p`` and ``N = 256`` in place of adding,
so no clearing pass is needed. The largest sum is
16 x 2 x 256 x 2046 = 16,760,832, below 2^24, and the largest total is 8,192,
below 2^14, so neither can overflow.

Tiles and framing
~~~~~~~~~~~~~~~~~

Windows arrive in order. Each carries a frame index, a last-frame flag and a
16-bit tile tag in TUSER of its first beat. The tile sequencer keeps one open
tile, with its tag and the index of its last accepted frame.

Normal operation: frame 0 of a tile opens the tile, frames 1 to 15 follow in
rising index order with the tile's tag, and the last of them carries the
last-frame flag. The tile is then closed and drained, and its output carries
the number of frames accumulated (frames accepted and not rejected, frame 0
included).

A window is judged when its TLAST arrives, by these rules in order:

#. A window whose TLAST is not on beat 159 has a length error. It is consumed
   up to its TLAST and dropped. Beats after beat 159 are not stored.
#. A window with frame index 0 closes the open tile, if any, as incomplete. If
   it has no length error it opens a new tile with its own tag, and otherwise
   no tile is open after it.
#. A window with a nonzero index and no open tile is dropped.
#. A window with a nonzero index whose tag differs from the open tile's is
   dropped. It never closes the open tile, even with the last-frame flag.
#. A window with a nonzero index not above the last accepted one is dropped.
#. Otherwise the window is accepted. It is rejected if its ``Wt`` is 0.
#. A window with the last-frame flag and the open tile's tag (frame 0 included)
   closes that tile after it is processed, whether it was accepted, rejected
   or dropped. The tile's incomplete flag is set when that window was not
   accepted.

A dropped window is counted once, under the first of rules 1, 3, 4 and 5 that
applies. A rejected window counts as accepted for rules 5 and 7, so it moves
the last accepted index and, as a last frame, closes its tile complete.

A tile closed by a later frame 0, by clearing CTRL.ENABLE, or by a dropped
last-frame window, leaves with the incomplete flag (TUSER bit 21) set. A tile
whose frame 0 is dropped produces no output. A malformed frame 0 still closes
the tile before it. Each drop sets a sticky status bit for its cause, counts in
DROP_COUNT and raises the interrupt if it is enabled.

Clearing CTRL.ENABLE stops acceptance at the next window boundary. A window in
progress is completed and judged. At that boundary an open tile is closed as
incomplete and drained, and s_win_tready then stays low until ENABLE is set.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 63

   * - unit
     - job
   * - ingest
     - accepts window beats, writes the window store, forms luma rows and
       writes the luma store, checks framing, runs the tile sequencer
   * - matcher
     - SAD_LANES lanes of 16 absolute differences with an adder tree, the
       reference row bank, 25 SAD accumulators, the best-displacement search
   * - weight unit
     - SAD normalizer and tile-weight lookup, four robustness lookups, four
       pair-weight multipliers
   * - accumulator
     - window-store reader with column alignment, pair sums, reference reads,
       four entry lanes with multiplier and read-modify-write
   * - drain
     - reads finished tiles from the banks and sends the tile stream through
       its output FIFO
   * - registers and APB bridge
     - configuration, tables, status, interrupt, the handshake to the core
   * - clock, reset and test
     - clock-gate, synchronizer and reset wrappers, scan ports

Planned size
~~~~~~~~~~~~

SAD_LANES is the sizing parameter, 3 to 10. It is set to the value whose
projected placed count after the clock tree and repair comes nearest 50,000,
and set again whenever the units change. The choice and its figures are in
the sizing record under ``runs/``.

The architecture estimated the block at about 50,000 placed cells, from unit
estimates of 46,500 in all with the matcher at five lanes. Release 1.1 holds
63,043 cells at synthesis and 68,067 in the final layout, and run area-1 in
``runs/`` counts them by unit, sub-block and class. Release 2.0 brings the
final layout to at most 55,000 cells without cutting function. The units are
rebuilt from that measurement, largest item first, and the counts below come
from ``make synth`` and ``make area-units`` with one recipe. Clock-gate cells
are counted in the unit that they gate. The clock, reset and test row holds
the reset synchronizers, the macro wrappers' gates and the cells that
synthesis leaves at the top level, 161 of them output port buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - estimate
     - release 1.1, 3 lanes
     - release 2.0, 3 lanes (44a948f)
     - release 2.0, 4 lanes (freeze)
   * - matcher
     - 21,000 at 5 lanes
     - 27,370
     - 15,952
     - 20,045
   * - weight unit
     - 4,000
     - 14,892
     - 8,738
     - 9,100
   * - accumulator
     - 13,000
     - 8,722
     - 6,695
     - 6,686
   * - drain
     - 1,500
     - 4,068
     - 2,081
     - 2,081
   * - ingest
     - 3,000
     - 4,041
     - 1,757
     - 1,777
   * - registers and APB bridge
     - 3,500
     - 3,321
     - 1,931
     - 1,935
   * - clock, reset and test
     - 500
     - 629
     - 464
     - 464
   * - total at synthesis
     - 46,500
     - 63,043
     - 37,618
     - 42,088

The three-lane column comes from commit 44a948f, before the last fixes of
the freeze (DR-22, the normalizer's nibble register and two selects that
Icarus Verilog can elaborate), and the
four-lane column from the RTL freeze of 2.0, which the README names. The
mapping moves a few hundred cells between runs of one unit as the rest of
the netlist changes. Release 2.0 uses four lanes, which the sizing record
chooses on the projected placed count.

Area plan
^^^^^^^^^

Each change below keeps the function bit-exact to release 1.1, the window
interval of 160 cycles, the accumulation loop, the nine macros and the gating
list. The saving is the change of the design's cell count at synthesis when
the change is made on its own branch, one after the other in the order of its
unit's commits, so a saving includes some shift of the mapping in other parts
of the same unit (up to about 1,300 cells in the weight unit).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - change
     - unit
     - saving
     - timing, power, gating and schedule
   * - Synthesis maps logic with ABC's ``&nf`` under the clock period, so it
       recovers area on every path with slack, and leaves out ABC's
       buffering and the buffers it adds on nets with slack. Placement
       repair buffers the nets that the wires make slow. Booth multipliers
       stay, and so do the limits on small cells and SLVT.
     - synthesis
     - 10,821
     - Measured on the release 2.0 RTL at three lanes (48,439 with the
       release 1.1 recipe, 37,618 with this one; on release 1.1's RTL the
       same mapping gives 44,613 against 63,043 with registers stored
       inverted). Inverters fall from 6,727 to 3,968 and buffers from 2,277
       to 161. Placement repair moves the worst slack at four lanes from
       -66.6 ps to +0.14 ps. SLVT falls to about 2% at synthesis.
   * - Each absolute difference is one subtraction and an exclusive-OR with
       its sign. The sign's +1 enters spare carry inputs of carry-save
       quarter and lane sums, and the lane's sign count enters the SAD add as
       its carry.
     - matcher
     - 4,634
     - No cycle added. 21 sign flip-flops a lane (84 at four lanes) join the
       difference, partial and sum groups behind their existing gates.
   * - The robustness products are four radix-8 partial products, selected
       from multiples of ROBUST_GAIN. The odd multiples (3, 5 and 7 times the
       gain) are registered once a window, with the normalizer's first step.
     - weight unit
     - 2,258
     - No cycle added; the robustness port keeps its latency. The gains can
       change only while the block is idle (DR-2), and every window after
       frame 0 is matched before its pairs arrive, so the multiples are
       always those of the current gain. 56 flip-flops behind the normalizer
       gate, loaded once a window.
   * - The luma row buffer halves shift two quarters each and share five
       column adders.
     - ingest
     - 1,847
     - No cycle added; the luma word and its write cycle are unchanged. The
       two half gates stay.
   * - The normalizer multiplies the held SADmin by one 4-bit digit of
       NOISE_GAIN a cycle, lowest first, over four steps, from a sum that
       starts at 2,048 so that the rounding comes out as before.
     - weight unit
     - 1,811
     - Wt is ready eight cycles after the matcher result instead of five.
       One clock gate is added for the step registers. Of the saving, 1,318
       cells are the mapping of the unchanged robustness products in the
       same unit.
   * - The drain's output queue holds twelve beats (six slots of two beats,
       DR-7 and DR-20) and is read through one-hot pointers.
     - drain
     - 1,477
     - The bank read starts only when at most ten beats are committed, so a
       read's two beats always fit. One gate a slot; the 18 one-hot pointer
       flip-flops and the 4-bit count are ungated (12 flip-flops in release
       1.1).
   * - One 20-bit SAD adder a lane, which reads the register that its item
       updates, or zero on a window's first update, and writes it back.
     - matcher
     - 1,372
     - No cycle added. The 25 SAD registers keep one gate each.
   * - Each of the 17 nodes of each weight table is a register group with
       its own gate, so its flip-flops need no hold select.
     - registers
     - 920
     - 32 more clock gates, each toggling its clock pin at idle; a table
       write clocks 9 flip-flops instead of 153.
   * - Weight bit 8 enters each entry-lane product by an OR, since a pair
       weight is 0 to 256.
     - accumulator
     - 186
     - None.
   * - The lanes take their reference rows straight from the five slots
       through a registered one-hot select, and the broadcast rows go.
     - matcher
     - 134
     - No cycle added. 384 gated flip-flops and two gates go, five select
       flip-flops a lane join the broadcast group. A slot is rewritten no earlier
       than two cycles after the issue of the last chunk that reads it, and
       the lanes read it one cycle after issue.
   * - Frame 0 writes its four pair sums (44 bits) into the reference raw
       tile in place of 80 bits of aligned samples, so a matched window reads
       the reference pair sums directly.
     - accumulator
     - 130
     - No cycle added and the same macro accesses. The four reference pair
       adders go.
   * - Each robustness difference takes one subtractor, then a conditional
       negate.
     - accumulator
     - 58
     - None.
   * - The registers' read words are ORed in parallel, since the address
       hits are exclusive.
     - registers
     - 55
     - Removes a chain of 26 gates that missed the period by 55 ps at SS
       after placement with the recipe below.

Candidates that were measured and dropped: storing registers inverted, so
that ABC folds the inverter of the DFFHQN output into the logic before it
(1,196 cells at three lanes), because the sign-off command's RTL check then
finds the registers' next states different from the RTL; pure area mapping
(``map -a``), which left chains that placement repair could not bring within
131 ps; small xp and x1p cells, which add about 9,100 cells under the area
mapping; synthesis without Booth multipliers (407 cells more); merging the
matcher's difference and quarter-sum stages (matcher 21,343 to 24,497 cells, the quarter sums
grow from 2,123 to 10,294); robustness products from two-bit digits (weight
unit 14,883 to 16,118); one 16:1 select of node pairs in the table lookup
(10,999 to 11,370); radix-8 pair products (11,054 to 11,355); a multiply in
the entry lanes split in two (accumulator 8,309 to 8,703); five column adders
for each ingest half (2,209 to 2,592). The tile-weight lookup on the
robustness hardware was not built: switching its two 17-node tables costs
about 150 select cells against 828 for the lookup, and it would need an
arbiter in the robustness port.

Placement, the tree, hold repair and the ECO added 5,024 cells (8.0%) to
release 1.1, of which 1,801 hold cells, 2,420 buffers, 607 tie cells and 196
region copies of clock gates. With the new recipe placement adds more,
because the buffers that the mapping no longer inserts come back only where
the wires need them. The frozen four-lane design holds 46,128 cells after
placement, 49,381 after the clock tree and 49,761 after global route, and
with the 94 cells that release 1.1's ECO added it projects to about 49,900
placed cells, against the target of at most 55,000 (run area-4 in
``runs/``). The layout of release 2.0 (run full-9) holds 50,044 placed cells
without taps and fillers, 7,952 (18.9%) more than the 42,092 of its
synthesis.

Slot schedule
~~~~~~~~~~~~~

Time is counted in slots of 160 cycles, one window each. Window ``k`` is
ingested in slot ``k``, matched during slot ``k`` and the first cycles of slot
``k+1``, and accumulated in slot ``k+1``. Units hand windows on through
descriptors and buffer flags rather than a fixed timetable, so a stalled
stream only delays the schedule.

Luma row ``w`` is complete when raw row ``2w+1`` has arrived, about cycle
``8w + 9`` of the slot. The work of window row ``w`` is laid out as 25 item
positions, five for each reference row ``r = w - 4`` to ``w`` in rising order,
one for each ``dx`` in rising order. A position holds an item when
``0 <= r <= 15``. Sub-cycle ``s`` takes positions ``s * SAD_LANES`` to
``(s + 1) * SAD_LANES - 1``, one a lane, and a sub-cycle with no item is
skipped. Each SAD register is therefore fed by one lane, and at five lanes each
lane keeps one ``dx`` and all lanes share one reference row. The table gives,
for each lane count, the sub-cycles of rows 0 to 4, the largest backlog
against the 8-cycle row interval, and the cycle of slot ``k+1`` at which the
last item of window ``k`` is issued.

.. list-table::
   :header-rows: 1

   * - SAD_LANES
     - sub-cycles, rows 0 to 4
     - largest backlog
     - last item issued
   * - 3
     - 3, 4, 6, 8, 9
     - 12 cycles
     - 7
   * - 4
     - 2, 4, 5, 6, 7
     - 0
     - 3
   * - 5
     - 1, 2, 3, 4, 5
     - 0
     - 2
   * - 6
     - 2, 3, 4, 5, 5
     - 0
     - 2
   * - 7
     - 2, 2, 3, 4, 4
     - 0
     - 2
   * - 8
     - 2, 3, 3, 4, 4
     - 0
     - 2
   * - 9
     - 1, 2, 2, 3, 3
     - 0
     - 2
   * - 10
     - 1, 2, 2, 3, 3
     - 0
     - 2

At three lanes the backlog built in rows 4 to 15 is cleared by rows 16 to 19,
which carry fewer items. There is one set of 25 SAD accumulators. Group
``dy`` is final after window row ``17 + dy`` and is first updated by the next
window at row ``2 + dy``, 40 cycles later at full rate. Each group is
therefore folded into a running minimum as soon as it is final, and ``SAD(0,0)``
is kept for the tie rule. The normalizer multiplies SADmin by one 4-bit
digit of NOISE_GAIN a cycle over four cycles, so ``Wt`` follows eight cycles
after the matcher's result (five in release 1.1). The table below gives the
cycles of slot ``k+1`` measured in simulation of the workload run, the same
for every matched window.

The accumulator works on window ``k`` in slot ``k+1``. It reads one 128-bit
word of window store ``k mod 2`` a cycle, four words a raw row and 128 words a
window, and the column alignment emits one group of eight aligned samples
(four pairs) a cycle. Entry lane ``b`` owns bank ``b`` and the entries with
``X mod 4 = b``, at address ``{tile parity, Y, g}``. Its read-modify-write
loop is the bank read, one register, the 25-bit and 14-bit adds and the write,
three cycles from address to write-back. Row ``y + 2`` reads an entry eight
cycles after row ``y`` first wrote it, so no forwarding is needed. The window
store reads end before ingest of window ``k+2`` writes the same buffer, and
every change between the final SADs and the first read takes from that
margin.

.. list-table::
   :header-rows: 1

   * - step of window ``k``, in slot ``k+1``
     - release 1.1, 3 lanes
     - release 2.0, 3 lanes
     - release 2.0, 4 lanes
   * - matcher result (best displacement and SADmin)
     - 21
     - 21
     - 17
   * - ``Wt`` ready
     - 26
     - 29
     - 25
   * - first window-store read
     - 28
     - 31
     - 27
   * - last window-store read ``L``
     - 155
     - 158
     - 154
   * - spare cycles, ``159 - L``
     - 4
     - 1
     - 5

The window store is released in the cycle of its last read, s_win_tready
rises in the next, and window ``k+2``'s first beat is accepted then, so a slot
of 160 cycles needs ``L`` at most 159. At three lanes, the smallest lane
count, one cycle is left, so any later change between the final SADs and the
first read must fit in it. The table of sub-cycles above comes from the
schedule model, and its last-issue cycles have not been checked against
these measured cycles.

The frame 0 pass reads its window store from cycle 5 to cycle 132 of the
slot after its own when the tile starts on an idle block, and from cycle 13
to cycle 140 when it follows a 16-frame tile (release 1.1: 14 to 141).

Frame 0 fills the reference stores on its own pass. The matcher copies luma
rows 2 to 17 (columns 2 to 17) into the reference luma, and the accumulator
writes the four pair sums of each aligned group into the reference raw tile,
which a matched window reads as its reference pairs. Neither store is
read by frame 0, and both are split by tile parity, so a new tile's reference
never overwrites one still in use.

The drain starts when the last window of a tile has been processed, whether it
was accepted, rejected or dropped. It reads the four entries at one address
from the four banks, on cycles when the accumulator does not use the read
ports, into an output FIFO of twelve beats, and sends two beats for each
read. A read starts only while at most ten beats are committed.
Each bank holds two tiles. The accumulator stalls only when a write of tile
``t+2`` would reach an address that the drain of tile ``t`` has not yet read,
and ingest then holds s_win_tready low when its buffers fill.

Unit boundaries
~~~~~~~~~~~~~~~

The units pass windows by two descriptor queues and two buffer flags, all in
the clk domain.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - link
     - from, to
     - content
   * - start queue, 2 deep
     - ingest, matcher
     - pushed on the first beat of every window: mode (skip, copy for a
       frame 0, match), window parity, reference parity
   * - luma rows
     - ingest, matcher
     - for each window parity, the number of luma rows written and whether
       the window has ended
   * - matcher result
     - matcher, weight unit, accumulator
     - for each window in match mode: ``d`` and ``SADmin``, then ``Wt``;
       two results are at least five cycles apart, since the normalizer
       takes four;
       two results are at least five cycles apart, since the normalizer
       takes four
   * - end queue, 4 deep
     - ingest, accumulator
     - pushed at the end of every window and for a close without a window:
       kind (drop, frame 0, match, close only), window parity, tile parity,
       tag, close before, close after, incomplete, has matcher result
   * - buffer flags
     - matcher, accumulator to ingest
     - luma region and window buffer of each parity released
   * - robustness port
     - accumulator, weight unit
     - four ``|p - pref|`` a cycle in, four pair weights ``w`` out after a
       fixed latency
   * - drain queue, 2 deep
     - accumulator, drain
     - a closed tile: parity, tag, frames accumulated, incomplete

Ingest accepts the first beat of a window only when CTRL.ENABLE is 1, the
window buffer and luma region of the window's parity are released, and both
queues have room. The matcher releases a luma region when it has finished a
window, and the accumulator releases a window buffer when it has read it or
has no use for it.

Memories
--------

Every macro sits behind a wrapper, and the project supplies a behavioural model
of each master for simulation. The kit's views are typical only, so their
timing is derated by 10%, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 20 34 20

   * - instance
     - master
     - role and address
     - accesses a slot
   * - u_window_store0, u_window_store1
     - fakeram_256x128
     - window beats of one parity, address ``{raw row, beat of row}``
     - 160 writes, 128 reads
   * - u_luma_store
     - fakeram7_64x256
     - luma rows, address ``{window parity, w}``
     - 20 writes, 20 reads
   * - u_ref_luma
     - fakeram7_64x256
     - frame 0 luma rows 2 to 17, 192 bits, address ``{tile parity, 0, r}``
     - 16 reads, or 16 writes on frame 0
   * - u_ref_raw
     - fakeram_256x128
     - frame 0 pair sums of the aligned tile, four of 11 bits, address
       ``{tile parity, y, g}``
     - 128 reads, or 128 writes on frame 0
   * - u_acc_bank0 to u_acc_bank3
     - fakeregfile_128x64
     - entries with ``X mod 4`` equal to the bank, address
       ``{tile parity, Y, g}``, ``N`` in bits 38 to 25 and ``S`` below
     - 128 or 64 reads, 128 writes

The single-port stores read and write on one address a cycle, with read data
in the next cycle. The luma store is shared: ingest's write wins, and the
matcher's read waits a cycle. The banks are 1R1W, with both clocks on clk. The
macro area is 3 x 1,404.5 + 2 x 1,556.1 + 4 x 280.9 = 8,449 um2.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - domain
   * - clk
     - 1.0 ns
     - 10 ns
     - everything but the APB bridge
   * - pclk
     - 5.0 ns
     - 10 ns
     - the APB bridge and its half of the handshake

The two clocks are asynchronous. In the shift mode scan_en and test_mode are 1
and both clocks run at 100 MHz. Every flip-flop has a synchronous reset or
none, since no ASAP7 scan flop has an asynchronous reset.

Each reset passes a synchronizer of two flip-flops in the domain it resets,
bypassed by test_mode so that the reset pin is controllable in test. rst_n
gives the core reset in the clk domain. presetn gives the bridge reset in the
pclk domain, and through a second synchronizer in the clk domain the reset of
the core half of the handshake, which rst_n does not reset. Every clock gate's
enable includes its domain's reset, so gated registers see the reset.

rst_n is also the ARESETn of both streams. At the top level it holds
s_win_tready and m_tile_tvalid low and masks the TVALID and TREADY inputs of
the ingest and drain accept terms, one AND gate each, so that neither stream
offers or takes a beat at a clk edge with rst_n low, although the core reset
reaches the registers only two edges later.

The bridge crosses each APB access with a four-phase request and acknowledge
through two-flop synchronizers, and holds the address and data stable for the
whole handshake. The core half answers within three cycles of seeing the
request. While the core is in reset it acknowledges with the error bit set
and performs nothing. The bridge returns PSLVERR exactly when that bit is set.
The interrupt crosses to pclk through a two-flop synchronizer.

A reset of clk alone clears the pipeline, the open tile, the output FIFO and
the registers. A reset of pclk alone resets the bridge and the core half of the
handshake. An access that the core has already performed stays performed.
:doc:`interface` gives the outcome for each port and register.

Power intent
------------

Clocks are gated through one wrapper around an ASAP7 ICGx4 cell, with the
test enable on scan_en and the domain's reset in the enable. There is a gate
for each SAD lane, each pipeline stage, each half of the ingest's luma row
buffer, each accumulator entry lane and each register group written over APB.
Each of the 17 nodes of each weight table is a register group of its own, so
a table write clocks only the node's nine flip-flops. At least 90% of flip-flops are behind a gate. Operand registers of a lane or a
multiplier load only when their result is used, so an unused item slot, an
idle lane or a rejected frame leaves the adders and multipliers still. At idle
only the control counters, the synchronizers and the clock tree above the
gates toggle.

.. list-table::
   :header-rows: 1

   * - figure
     - bench run
     - limit
   * - full load
     - workload: 16-frame tiles back to back
     - reference
   * - idle
     - idle: clocks running, no windows, 2,000 cycles
     - standard-cell power at most 15% of full load
   * - half rate
     - half_rate: one window every 320 cycles
     - at most 60% of full load

Standard-cell power is total power less the macros'. All three come from the
final netlist with extracted parasitics by the sign-off power engine.

Release 2.0 keeps the clock load that toggles at idle and adds to it: the
weight tables' 34 gates (two in release 1.1) and the normalizer's step gate
toggle their clock pins, and the drain queue's 18 one-hot pointer
flip-flops and 4-bit count are ungated. Full load falls with the cell count,
so the idle ratio rises toward its 15% limit. If it passes the limit, the
tables go back to two gates with a hold select, which costs 920 cells.

Macro clocks
~~~~~~~~~~~~

The kit's Liberty charges 1.345 pJ for every clock edge at a macro pin, whether
the macro is accessed or not, so a free-running macro clock pin takes 2.69 mW
at 1 GHz. Each macro wrapper therefore clocks its macro through a clock gate
of its own, which drives every clock pin of the macro. A register file's rclk
and wclk stay on one net.

.. list-table::
   :header-rows: 1

   * - wrapper
     - instances
     - gate enable
   * - sram_256x128
     - u_window_store0, u_window_store1, u_ref_raw
     - ce
   * - sram_64x256
     - u_luma_store, u_ref_luma
     - ce
   * - regfile_128x64
     - u_acc_bank0 to u_acc_bank3
     - ren or wen

The enable is the macro's access in that cycle. It may cover more cycles than
the accesses, because an edge with the macro's own enables low does nothing,
but it must never miss one. The test enable is scan_en, so in the shift mode
every macro sees every shift clock. The enable has no reset term: the macros
have no reset, and every access enable is low while clk is in reset.

The gate takes its enable at its own clock pin, which sees the edge earlier
than the macro pin by the gate and the balance delay below it. Every access
enable comes from registers of the cycle before, with more slack at the macro
pin than the gate takes away, so no enable is taken from a register a cycle
ahead, and the read-modify-write latency and the slot schedule stay as they
are.

Each wrapper asserts that every access of its macro has an edge of the gated
clock. Accesses (per port for a register file) and gated edges with the access
enable high are counted modulo 2 on clk and on the gated clock and compared at
the falling edge of clk. The assertions run in every bench run on the RTL.
Synthesis flattens the wrappers and drops the counts, so the gate-level runs
do not carry them.

Floorplan
---------

The outline is near-square. The core is sized so that the synthesized cells
with scan flops and the macros fill 54% of it:

.. code-block:: text

   core side = sqrt((cell area + 8,449 um2) / 0.54)

The side is rounded up to a whole number of 0.54 um steps. With 6,000 to
7,000 um2 of cells this gives 163.62 to 169.56 um. The release 2.0 netlist
of run full-9 has 7,106.3 um2 of cells with scan flip-flops, so its core is
170.10 um on a side (28,934 um2, 53.76% filled) and its die 174.42 um
(30,422 um2). The arrangement below is drawn for that core and is set from
the core edges by script, so it holds for any side from 158 to 172 um. Below
166 um the bank stack no longer fits 14 um clear of the south edge under the
window stores, which is why the banks and the reference raw tile stand flush
with the south edge.

.. code-block:: text

   170 +-----------+-------------+-----------+-+------+-----+------+------+
       | LUMA      |    luma     |     RLUMA | | WS0  |read | WS1  |      |
       | MY     >  |   channel   |  <     R0 |#| MY > |chan.|< R0  | east |
       |           |   (ingest)  |           |#|      |     |      | strip|
   123 +-----------+             +-----------+-+      |     |      |      |
       |                                       |      |     |      |      |
       |  ingest       matcher lanes           |      |     |      |      |
    84 |                         +-------+     |      |     |      |      |
       |                         | RRAW  |#----+------+     +------+      |
       |                         | <  R0 |#      gap band                 |
    68 |                         |       |#+------+          +------+     |
       |                         |       |#| ACC2 |  entry   | ACC0 |     |
       |  weight unit            |       |#| MY > | channel  | < R0 |drain|
    35 |                         |       |#+------+          +------+     |
       |  registers, APB bridge  |       |#| ACC3 |          | ACC1 |     |
       |                         |       |#| MY > |          | < R0 |     |
     0 +-------------------------+-------+-+------+----------+------+-----+
       clk     south: apb_*, pclk, presetn, scan

``>`` and ``<`` mark the pin edge of each macro and ``#`` a blocked gap
between two macro backs.

Every macro has all its pins on one vertical edge on M4 and blocks M1 to M4,
so with R0 (pins west) or MY (pins east) it faces a neighbour only across a
vertical channel. The floorplan script finds each macro by its instance name
and places it from the core edges and from its neighbours, rounding x to the
site and y down to the 2.16 um step of the rows and M4 tracks. The table
gives the lower-left corners from the core origin on the 170.10 um core.

.. list-table::
   :header-rows: 1

   * - macro
     - lower-left corner (um)
     - orientation
     - set by
   * - u_luma_store
     - 0, 123.12
     - MY
     - flush with the west and north edges
   * - u_ref_luma
     - 70.578, 123.12
     - R0
     - back to back with u_window_store0 across 4.28 um
   * - u_window_store0
     - 108.108, 84.24
     - MY
     - the read channel, 14.28 um, west of u_window_store1
   * - u_window_store1
     - 139.104, 84.24
     - R0
     - flush with the north edge, 14.28 um in from the east edge
   * - u_acc_bank2, u_acc_bank3
     - 108.108, 34.56 and 108.108, 0
     - MY
     - under u_window_store0, bank 3 flush with the south edge
   * - u_acc_bank0, u_acc_bank1
     - 147.474, 34.56 and 147.474, 0
     - R0
     - under u_window_store1, bank 1 flush with the south edge
   * - u_ref_raw
     - 87.102, 0
     - R0
     - flush with the south edge, back to back with the bank column

The channels follow the data flow:

.. list-table::
   :header-rows: 1

   * - channel
     - width at 170.10 um
     - holds
   * - luma channel
     - 37.3 um, the side less 132.8 um
     - the ingest's luma row buffer and the matcher's operand registers,
       between the luma store's and the reference luma's pins
   * - read channel
     - 14.28 um
     - the window stores' write and read ports and the column alignment
   * - entry channel
     - 31.0 um
     - the four read-modify-write lanes between the facing banks, so the
       loop from bank read to write-back stays inside the channel
   * - gap band
     - 16.1 um, growing with the side
     - the accumulator path from the read channel down into the entry
       channel
   * - east strip
     - 14.28 um
     - the drain and the tile-stream ports, in tapped rows

The ingest sits along the west ports and in the luma channel, from where it
writes the luma store. Its 128-bit write bus to the window stores can cross
the reference luma and u_window_store0 above M4. The matcher
lanes spread south of the luma macros and draw the 240-bit window luma row
from the luma channel's mouth. Each lane loads its reference operand straight
from the five 192-bit slots of the reference row bank, so the 960 slot bits
fan out to every lane's operand registers; run area-4 under ``runs/`` gives
the congestion and slack that follow. The accumulator
reads both window stores in the read channel, the reference raw tile from
the body on its west side, and the banks in the entry channel. The drain
reads the banks from the entry channel and the east strip and drives the
tile-stream ports on the east edge. The weight unit and the register block
sit in the south-west, next to the APB ports. The reference luma stands back
to back with u_window_store0, so the luma channel takes whatever width the
core side leaves and no row narrower than 14 um is left between the two.

Every macro lies flush with the core edge (within 2.16 um, one row step) or
at least 14 um from it. Rows stop 1.08 um beside a macro and 2.16 um above
and below it. Each pin edge keeps a free strip of 3 um beyond that for the
hold buffers that its inputs need. The strips are placement blockages until
the clock-tree stage removes them ahead of hold repair. The 4.28 um gaps
behind the reference raw tile and behind the reference luma are too narrow
for a tapped row, so each stays a placement blockage wherever a macro stands
across it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - s_win_* (window stream), rst_n, clk at the south-west corner
   * - east
     - m_tile_* (tile stream)
   * - south
     - apb_*, pclk, presetn, scan_en, test_mode, scan_in[8:0], scan_out[8:0]

The west edge carries the 155 window-stream ports and rst_n on M4, below
the luma store, and clk within 3 um of the corner. The east edge carries the
155 tile-stream ports on M4. The south edge carries 88 APB ports (pclk and
presetn included) and 20 test ports on M5, west of the reference raw tile.
No port stands in front of a macro flush with its edge. Each group is placed
in bus order at 0.24 um, the placer's least pin distance, near the logic
that it serves. On the 170.10 um core the window stream spans 37.2 um of the
121.0 um left on the west edge, the tile stream 37.0 um of the east edge,
and the south ports 25.7 um of the 87.1 um west of the reference raw tile.

Signals route on M1 to M7 and may cross macros above M4. The power grid has
M1 and M2 rails along the rows, M5 straps (0.12 um) and M6 straps
(0.288 um), a VDD and VSS pair every 5.4 um, and M8 and M9 straps of 1.6 um
that form the block's supply pins. M6 and M8 both run east to west, so
narrow M7 straps (0.544 um) under the M9 straps join them. The M7 to M9
straps come in pairs, VSS and then VDD 5 um on, every 10 um. The pairs are
centred on the core, so the macros flush with the edges sit as near a pair
as those inside:

.. code-block:: text

   pairs  = floor((core side - 7.5 um) / 10 um) + 1
   offset = (core side - 5 um - 10 um x (pairs - 1)) / 2

On the 170.10 um core this gives 17 pairs, the first 2.5 um in from the
core edge, since the script rounds the offset to 0.1 um. The pitch is set
by the 128x64 register files: each is 8.36 um wide and draws its current
at one point in the sign-off solver, so its drop depends on how far a strap
of each rail lies from its centre. On a 20 um pitch a bank 10 um from the
nearest VDD strap dropped 2.42% (run full-7). On the 10 um pitch the worst
drop is 1.20% on VDD and 0.96% on VSS, both at u_acc_bank0 (run full-9).
The macros' supply pins are M4 bars across their width, which the
M5 straps cross and join. The static drop is held to 2% of the supply on
each rail, counting 1.5 mW for each 256x128 or 64x256 macro and 1.0 mW for
each 128x64.


Clock tree
----------

The clock root lies off the south-west corner, and most flip-flops sit with
the matcher and accumulator, centred near (80, 77) on the die. The tree is built for the
idle power as well as the insertion: whatever stands above the clock gates
toggles while the block idles, so the gates are few and near the top, and
the leaf buffers and balance delay hang below them.

Each clock gate is an SLVT ICGx4. Its registers are split into regions of at
most 96 within 60 um of width and height together, and each region takes a
copy of the gate at its centre, with the same clock, enable and test enable.
Below a gate whose region holds more than one leaf (at most 24 registers
within 30 um), an SLVT BUFx12f at each leaf's centre drives the leaf.
Registers on the clock port itself form leaves of the same size, each behind
an LVT BUFx6f: these toggle all the time and sit early in the tree, so a
small, slower buffer stands in for balance delay. Each macro's gate stands at
the macro's clock pin and drives the macro's pins directly. The gates and the
ungated leaf buffers are the taps of the upper tree.

A trunk of three SLVT BUFx24 runs straight from the clk pin to the flip-flop
centre, on M4 to M7 at double spacing. Two levels of SLVT branch buffers fan
out from there. The lower one splits the taps by halving, at most 14 taps a
BUFx16f within 80 um of width and height together, and the upper one groups
those buffers under 16 BUFx24 by k-means; a group of one keeps its member on
the trunk. Each upper branch buffer stands at the point of its taps' bounding
box nearest its driver, so that its taps are reached along paths no longer
than their Manhattan distance from the trunk's end; each lower branch buffer
stands at the centre of its taps, which holds the slew at the gates' clock
pins. The taps are balanced to within
15 ps of the latest sink of their clock with chains of LVT HB1xp67: a gate
takes its chain at its output, headed by an LVT BUFx4f that drives the
gate's loads, so that the chain stops with the gate; an ungated leaf takes its
chain at its input. A macro gate's chain is its macro's balance delay. pclk has one buffer at its pin and one
branch.

The budget below is the late arrival at SS with clock wires estimated on M5,
stage by stage along the latest path. Each stage is a buffer or gate with the
wire that it drives.

.. list-table::
   :header-rows: 1

   * - stage
     - budget at SS
   * - port and trunk, pin to the centre buffer
     - 100 ps
   * - centre buffer to the 16 upper branch buffers
     - 70 ps
   * - upper branch to the lower branch buffers
     - 50 ps
   * - lower branch to the taps
     - 40 ps
   * - tap to its registers
     - 45 ps
   * - balance chain on the latest path
     - 0 ps
   * - margin for extraction and repair
     - 45 ps
   * - total
     - 350 ps

Skew is held to 80 ps over every sink, macros included, at every corner, and
clock-pin slew to 60 ps at TT.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay
     - left inside, before uncertainty
   * - window stream inputs and s_win_tready
     - 400 ps of clk
     - 600 ps
   * - tile stream outputs and m_tile_tready
     - 500 ps of clk
     - 500 ps
   * - APB inputs and outputs
     - 2.25 ns of pclk
     - 2.75 ns
   * - reset inputs, to their synchronizers and, for rst_n, the two stream
       handshake outputs and accept terms
     - bounded by one clk period
     - no hold check

Port delays count from the mean clock arrival at the registers. Drivers are
BUFx2_ASAP7_75t_R, with loads of 4 fF on the window stream and 10 fF on the
tile stream and APB. Setup is checked at SS with 30 ps of uncertainty, hold at
FF with 10 ps, and 5% OCV on cells and nets. The placed design must have setup
slack within 50 ps of the period before the clock tree. Hold buffers, budgeted at
5,000 to 7,000 cells mostly at macro inputs and on scan paths, are counted in
the placed size. Run full-9 needed 1,972 (1,531 at the clock tree stage, 332
at global route and 109 in the ECO), with the scan chains ordered by clock
leaf and the kit's delay cells used for hold. Release 1.1 needed 1,624 (run
full-6). The clock tree of full-9 also uses 341 of the kit's HB1xp67 delay
cells as balance delay, so its layout holds 2,313 HB cells in all.

Test
----

The design is full scan: eight chains of clk flip-flops and one of pclk
flip-flops, balanced within each domain, stitched by placement, with no chain
ending on a synchronizer's first stage. The scan ports stand in the RTL with
their outputs tied low until the flow stitches them.

scan_en drives the scan flip-flops' SE pins through the resizer's buffer
tree, and the clock gates' test enables through a tree of their own, built in
the clock-tree stage from the gates' places: an RVT BUFx4f at the centre of
each leaf of at most 16 gates within 60 um, an RVT BUFx12f at the centre of
each group of about six leaves, and an RVT BUFx16f at the centre of those,
fed by the port buffer. scan_en is constant in both modes, so only slew
counts on this tree. The test-enable pins are held to 250 ps of slew at SS,
against the kit's limit of 320 ps.
