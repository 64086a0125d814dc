Dianthus-MFNR interface
=======================

This document gives what you see at the ports and registers of ``dianthus``:
every port, the two stream formats, the register map, and the outcome
wherever two requests can meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - clock
     - function
   * - clk
     - in
     -
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - clk
     - core reset, active low; also ARESETn of both streams
   * - s_win_tvalid
     - in
     - clk
     - window stream valid
   * - s_win_tready
     - out
     - clk
     - window stream ready
   * - s_win_tdata[127:0]
     - in
     - clk
     - ten RAW10 samples a beat
   * - s_win_tuser[23:0]
     - in
     - clk
     - frame index, last-frame flag, tile tag
   * - s_win_tlast
     - in
     - clk
     - last beat of a window
   * - m_tile_tvalid
     - out
     - clk
     - tile stream valid
   * - m_tile_tready
     - in
     - clk
     - tile stream ready
   * - m_tile_tdata[127:0]
     - out
     - clk
     - two binned entries a beat
   * - m_tile_tuser[23:0]
     - out
     - clk
     - tile tag, frames accumulated, incomplete flag
   * - m_tile_tlast
     - out
     - clk
     - last beat of a tile
   * - pclk
     - in
     -
     - APB clock, 200 MHz, asynchronous to clk
   * - presetn
     - in
     - pclk
     - APB reset, active low
   * - apb_paddr[11:0]
     - in
     - pclk
     - byte address; bits 1 and 0 are ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - pclk
     - APB control
   * - apb_pwdata[31:0]
     - in
     - pclk
     - write data
   * - apb_pstrb[3:0]
     - in
     - pclk
     - write strobes; a write needs all four
   * - apb_prdata[31:0]
     - out
     - pclk
     - read data, zero on an error
   * - apb_pready
     - out
     - pclk
     - access complete
   * - apb_pslverr
     - out
     - pclk
     - access failed and had no effect
   * - apb_irq
     - out
     - pclk
     - interrupt, active high, level
   * - scan_en
     - in
     -
     - scan shift enable; 0 in the func mode
   * - test_mode
     - in
     -
     - bypasses the reset synchronizers; 0 in the func mode
   * - scan_in[8:0]
     - in
     -
     - scan chain inputs; chains 0 to 7 on clk, chain 8 on pclk
   * - scan_out[8:0]
     - out
     -
     - scan chain outputs; tied low in the RTL

Either clock may run below its rated frequency, in any ratio to the other.

Window stream
-------------

The window stream is an AXI4-Stream slave. A window is 160 beats: four beats
a raw row, 40 rows, with TLAST on beat 159.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - TDATA
     - [10i+9:10i], i = 0 to 9
     - sample ``raw(y, 10q + i)`` of beat ``4y + q``
   * - TDATA
     - [127:100]
     - zero; not read
   * - TUSER
     - [3:0]
     - frame index, 0 to 15
   * - TUSER
     - [4]
     - last frame of the tile
   * - TUSER
     - [7:5]
     - zero; not read
   * - TUSER
     - [23:8]
     - tile tag

TUSER is read on the first beat of a window only. The first beat after reset,
and every beat after a beat with TLAST, is the first beat of a window.
s_win_tready is low from the first clk edge at which rst_n is low until the
core leaves reset, while CTRL.ENABLE is 0 at a window boundary, and while the
window buffers are full. Inside a window s_win_tready stays high until TLAST,
except in reset, since a window starts only with its buffer free.

Tile stream
-----------

The tile stream is an AXI4-Stream master. A tile is 128 beats in raster order
of the binned grid, two entries a beat, with TLAST on beat 127. Beat ``b``
carries entries ``(Y, X)`` and ``(Y, X+1)`` with ``Y = b div 8`` and
``X = 2 (b mod 8)``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - TDATA
     - [24:0]
     - ``S`` of entry ``(Y, X)``
   * - TDATA
     - [38:25]
     - ``N`` of entry ``(Y, X)``
   * - TDATA
     - [88:64]
     - ``S`` of entry ``(Y, X+1)``
   * - TDATA
     - [102:89]
     - ``N`` of entry ``(Y, X+1)``
   * - TDATA
     - other bits
     - zero
   * - TUSER
     - [15:0]
     - tile tag
   * - TUSER
     - [20:16]
     - frames accumulated, 1 to 16
   * - TUSER
     - [21]
     - 1 for a tile closed without its last frame accepted
   * - TUSER
     - [23:22]
     - zero

TUSER is the same on every beat of a tile. Once m_tile_tvalid is high it stays
high, with TDATA, TUSER and TLAST stable, until m_tile_tready is high.
m_tile_tvalid is low from the first clk edge at which rst_n is low until the
core leaves reset.

Registers
---------

The registers lie in the clk domain and are reached over APB. Every access
takes the four-phase handshake to the core and back, so at the rated clocks
its access phase lasts at most six pclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE: accept windows. [1] IRQ_ENABLE
   * - 0x004
     - STATUS
     - RO, W1C
     - 0
     - [0] BUSY, RO. [1] TILE_OPEN, RO. [4] LENGTH_ERR, [5] TAG_ERR,
       [6] ORDER_ERR, [7] NO_TILE_ERR, [8] INCOMPLETE: sticky, write 1 to clear
   * - 0x008
     - DROP_COUNT
     - RW
     - 0
     - [15:0] windows dropped, saturating at 0xFFFF. A write of any value
       clears it
   * - 0x00C
     - TILE_COUNT
     - RO
     - 0
     - [15:0] tiles sent, counted at their last beat, wrapping
   * - 0x010
     - NOISE_GAIN
     - RW, config
     - 0x0100
     - [15:0] SAD normalizer gain
   * - 0x014
     - ROBUST_GAIN
     - RW, config
     - 0x0100
     - [15:0] robustness gain
   * - 0x100 + 4i
     - TTILE[i], i = 0 to 16
     - RW, config
     - 256 - 16i
     - [8:0] tile-weight table node, 0 to 256
   * - 0x180 + 4i
     - TROB[i], i = 0 to 16
     - RW, config
     - 256 - 16i
     - [8:0] robustness table node, 0 to 256

Unlisted bits read as zero. The interrupt apb_irq is high while IRQ_ENABLE is
1 and any sticky STATUS bit is 1. BUSY is 1 while a tile is open and while any
window or tile is in the block, from a window's first beat to a tile's last
beat taken. TILE_OPEN is 1 from the judgment of a tile's frame 0 to the
judgment of the window that closes it, or to its close by ENABLE. A drop sets
the sticky bit of its cause: LENGTH_ERR for a TLAST off beat 159, NO_TILE_ERR
for a nonzero frame index with no open tile, TAG_ERR for a tag that is not the
open tile's, ORDER_ERR for a frame index not above the last accepted one. A
window's judgment reaches TILE_OPEN one cycle, and its sticky bits and
DROP_COUNT two cycles, after its TLAST beat is taken. INCOMPLETE is set when a
tile is closed as incomplete.

Access errors
~~~~~~~~~~~~~

An access completes with PSLVERR, PRDATA of zero and no effect when:

* the core is in reset when it sees the request;
* the address is not in the map;
* it writes TILE_COUNT;
* it writes with apb_pstrb other than 4'b1111;
* it writes a config register (the gains and both tables) while CTRL.ENABLE
  is 1 or STATUS.BUSY is 1;
* it writes a table node with a value above 256, the whole 32-bit word being
  the value.

Every other access completes with PSLVERR low. A read never changes a
register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - config write while a tile is open or in flight
     - PSLVERR, no effect, because BUSY is 1. Tables and gains therefore
       never change under a tile
   * - config write while ENABLE is 1 and the block is idle
     - PSLVERR, no effect. Clear ENABLE first
   * - ENABLE cleared in the middle of a window
     - the window is completed and judged; at its end the open tile is
       closed as incomplete and drained, and s_win_tready stays low
   * - ENABLE cleared and set again within one window
     - the open tile is still closed as incomplete at the window's end, and
       windows are accepted at once
   * - ENABLE set again while the closed tile still drains
     - windows are accepted at once; the new tile uses the other parity
   * - table read against a table write
     - APB accesses are handled one at a time, and the weight unit reads the
       tables only while BUSY is 1, when writes fail. The order is free
   * - drop in the same cycle as a W1C write of its bit
     - the bit stays 1; setting wins
   * - drop in the same cycle as a DROP_COUNT write
     - the count is cleared and the new drop counts, so it reads 1
   * - drain against the accumulator on the bank read ports
     - the accumulator wins; the drain reads in the free cycles. The data
       are not affected
   * - ingest against the matcher on the luma store
     - the write wins; the matcher's read waits a cycle
   * - accumulator write of tile t+2 against the drain of tile t
     - the accumulator waits until the drain has read that address
   * - the last beat of a tile and TILE_COUNT
     - TILE_COUNT counts the tile two cycles after its last beat is taken

Resets
------

A reset of clk alone (rst_n low, presetn high) clears the pipeline, the open
tile, the output FIFO, the counters and every register to its reset value.
From the first clk edge at which rst_n is low until two clk cycles after it
rises, while the synchronizer clears, s_win_tready and m_tile_tvalid are low
and neither stream offers or takes a beat. While the core is in reset every
APB access completes with PSLVERR and no effect. An APB access whose request the
core sees before the reset completes normally and keeps its effect until the
reset clears the register. A tile cut by the reset is lost, so the fetcher's
and the normalizer's stream interfaces must be reset by rst_n too.

A fetcher that was not reset loses the rest of its tile. The block takes none
of its beats until software sets ENABLE again, which the reset cleared. The
first beat taken then starts a window, and no tile is open, so the rest of the
window the fetcher was sending is dropped for its length (LENGTH_ERR). Every
later window of that tile is dropped because no tile is open (NO_TILE_ERR),
and each drop counts in DROP_COUNT. Acceptance resumes at the fetcher's next
frame 0. For example, a reset at beat 70 of frame 6 of a 16-frame tile drops
ten windows (the last 90 beats of frame 6, then frames 7 to 15), and the tile
gives no output.

A reset of pclk alone (presetn low, rst_n high) resets the bridge and the core
half of the handshake. Windows and tiles flow on, and no register changes. An
access that the core has already performed stays performed; its completion is
lost with the APB master, which presetn resets too. The first access after
presetn rises completes normally. apb_irq is low from the third pclk edge after
presetn falls to the fourth after it rises.

.. list-table::
   :header-rows: 1

   * - register
     - reset of clk alone
     - reset of pclk alone
   * - CTRL, NOISE_GAIN, ROBUST_GAIN, TTILE, TROB
     - reset value
     - unchanged; a write already performed stays
   * - STATUS sticky bits, DROP_COUNT, TILE_COUNT
     - zero
     - unchanged
   * - STATUS.BUSY, STATUS.TILE_OPEN
     - zero
     - follow the pipeline
