Design review
=============

Each finding of the plan's review is listed below with its failing case, a
severity, the fix taken into the specification, and the test or run that
covers it. Findings R-12 and R-13 came up later, when the framing rules and
the handshake were written down in full. Findings DR-14 to DR-17 came from the
review of the macro clock change planned for release 1.1, and three of them
concern parts of release 1.0 that the change builds on. Findings DR-18 to
DR-21 came from the review of the architecture's area recovery for release
2.0, and the rows from DR-22 on from the review of the specification's area
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Frame 15 with the last flag ends with TLAST on beat 120 and is dropped.
       The tile stays open and every later frame 0 is dropped for its tag. A
       rejected last frame never starts the drain.
     - high
     - Frame 0 always closes an open tile. A last-frame window with the tile's
       tag closes it whether accepted, rejected or dropped. The drain starts
       when the last window is processed, not written.
     - bench run framing
   * - DR-2
     - Enable is cleared at a window boundary and a table write lands 50
       cycles later, while the window is still in the accumulator, which then
       uses the new node.
     - high
     - Gains and tables are writable only with ENABLE and BUSY both 0, else
       PSLVERR and no effect. Clearing ENABLE closes an open tile as
       incomplete and drains it.
     - bench run config
   * - DR-3
     - RVT clock cells on a 215 um trunk give about 435 ps of insertion at SS
       with the late derate, against 350 ps.
     - high
     - SLVT trunk straight to the flip-flop centre, upper branch buffers on
       the shortest paths, SLVT gates copied by region with SLVT leaf
       buffers below them, balance delay below the gates, stage budget in
       the specification.
     - ``scripts/clock_tree.py`` after the tree and on the final database.
       Run full-1 missed it (483.2 ps at SS); runs full-2 and full-4 meet
       it, full-4 with 309.5 ps at SS and 213.1 ps at FF on the final
       database
   * - DR-4
     - A write completes with PSLVERR after a clk reset and still takes
       effect, because the core sees the request once it leaves reset.
     - medium
     - The core half of the handshake is not reset by rst_n. In reset it
       acknowledges with the error bit and performs nothing, and PSLVERR
       follows that bit exactly.
     - bench run clk_reset
   * - DR-5
     - ENABLE is 1, rst_n is held low for 100 cycles with no write, the CTRL
       clock gate never opens, and ENABLE is still 1 after reset.
     - medium
     - Every clock gate's enable includes its domain's reset.
     - bench run clk_reset
   * - DR-6
     - A clk reset cuts a tile packet after 60 beats, and a normalizer that was
       not reset takes 188 beats before the next TLAST.
     - medium
     - rst_n is the ARESETn of both streams, stated in the integration notes.
       The first beat after reset starts a window.
     - bench run clk_reset; :doc:`integration`
   * - DR-7
     - One-frame tiles back to back: the frame-0 pass frees the bank read
       ports only in blocks of eight cycles, a two-read buffer falls behind and
       s_win_tready drops.
     - medium
     - An output FIFO of 16 beats, and an accumulator stall only where a write
       of tile t+2 reaches an address that the drain of tile t has not read.
     - bench runs single and single_bp (window interval at most 160)
   * - DR-8
     - Window k's best-displacement search runs about cycles 10 to 20 of slot
       k+1, while window k+1 starts updating d = 0 to 4 at cycle 13.
     - medium
     - Each dy group is folded into a running minimum as soon as it is final,
       at least 20 cycles before the next window updates it.
     - bench run motion (best dy alternating between -2 and +2)
   * - DR-9
     - An ICGx1 moves 6.4 ps per fF, so gates with different loads differ by
       26 ps or more, and ungated sinks arrive 36 to 88 ps early.
     - medium
     - ICGx4 gates, each region's copy driving leaves of at most 24
       registers through leaf buffers, ungated leaves and macro clock pins
       behind buffers of their own, taps balanced by script on their latest
       sinks to within 15 ps.
     - ``scripts/clock_tree.py`` over every sink at SS and FF. Run full-4
       meets it on the final database: 49.6 ps at SS and 37.4 ps at FF
   * - DR-10
     - Seven macros cannot all face the accumulator, and a macro column flush
       with the east edge leaves 24 um for 155 tile-stream pins.
     - medium
     - Window stores facing across the read channel, banks across the entry
       channel, the reference raw tile back to back with the banks, columns
       14 um in from the east edge.
     - flow/check_floorplan.py in CI; congestion map of each placement run
   * - DR-11
     - About 980 macro inputs need two to five hold buffers at FF and scan adds
       about 2,200, so the block ends near 55,000 cells if SAD_LANES is set on
       the synthesis count.
     - low
     - Budget 5,000 to 7,000 hold buffers, a 3 um strip at every pin edge, and
       SAD_LANES chosen on the projected placed count.
     - sizing record in ``runs/``; final placed count in the README. Run
       full-1 needed 11,941 hold cells; runs full-2 and full-4, with the
       kit's delay cells and the chains restitched by leaf, 1,767 and
       1,746
   * - R-12
     - Tile 7 has frames 0 to 5. A stray window with tag 9, frame 6 and the
       last flag is dropped for its tag but, read literally, still closes its
       tile, so tile 7 leaves with 6 frames. A frame 0 with a misplaced TLAST
       is dropped, yet frame 0 "always" closes the open tile. When tile 7's
       last window is dropped for its length, TUSER bit 21 could be 0 or 1.
     - medium
     - A last-frame window closes the open tile only when its tag matches. A
       malformed frame 0 closes the open tile and opens none. Bit 21 is set
       whenever the closing last-frame window was not accepted.
     - bench run framing; model tests
   * - R-13
     - The plan keeps the core half of the APB handshake out of rst_n but names
       no other reset for it. At power-up its acknowledge is unknown, so the
       first access can complete at once with stale data.
     - medium
     - The core half is reset by presetn through its own two-flop
       synchronizer in the clk domain.
     - bench runs pclk_reset and clk_reset; the four-state simulation of
       scripts/four_state_sim.py
   * - DR-14
     - Frame 15 with the last flag and TLAST on beat 9 follows an accepted
       frame 14 at full rate. It is dropped about cycle 10 of its slot, while
       frame 14 is still a slot behind in the accumulator, so a drain started
       at the drop would read row 0 before frame 14 updates it. The framing
       run dropped its last frame only at beat 151, after those reads, and
       could not show it.
     - medium
     - A close by a dropped window, a new frame 0 or a cleared ENABLE travels
       through the end queue and takes effect when its slot leaves the
       accumulator (the specification, section Unit boundaries). The RTL
       already works so, and no change was needed.
     - bench run framing: at full rate, a 10-beat last frame right behind
       accepted frame 14, a frame 0 right behind frame 1, and ENABLE cleared
       during frame 1 (DISW 40), each tile bit-exact with its frame count and
       TUSER bit 21. The run fails on an accumulator in which a close
       without a window does not wait for the pass ahead of it. The same
       fault in the other two closes shows at no port, because the drain
       reads an entry only in cycles the pass leaves free, after the pass
       has written it (tb/README.rst, Closes behind a frame)
   * - DR-15
     - Nothing notices a macro clock gate that never closes. With every macro
       enable tied to 1, the bench, equivalence, timing, both standard-cell
       power ratios and the gating share all pass, and the block stays at
       50.4 mW at idle.
     - medium
     - Each memory wrapper asserts that every access of its macro has an
       edge of its gated clock (the specification, section Macro clocks),
       and ``scripts/macro_power.py`` fails when the macros' part of the idle
       power is above the specification's 11.5 mW, their Liberty leakage
       (1.16 mW) and a tolerance of 0.5 mW. Release 1.0.1 has no macro clock
       gates, so the case cannot arise in it.
     - the wrapper assertions in every bench run, seen to fail on a register
       file whose gate took only wen (or only ren); the idle power check in
       ``make signoff``, which fails on release 1.0.1's idle report (47.64 mW
       against 13.16 mW) and passes on runs full-5, full-6 and release-1.1 (12.66 mW)
   * - DR-16
     - The interface and the integration notes said that a fetcher that was
       not reset loses only the window it was sending. A clk reset at beat 70
       of frame 6 of a 16-frame tile leaves no tile open, so the rest of frame
       6 is dropped for its length and frames 7 to 15 for having no open
       tile. Ten windows and the tile's output are lost.
     - low
     - Both documents now say that the rest of the tile is lost and that
       acceptance resumes at the next frame 0 (the interface, section
       Resets). The RTL is unchanged.
     - bench run clk_reset: the reset at beat 70 of frame 6 with the stream
       source not reset (command RSTS), then DROP_COUNT 10 with LENGTH_ERR
       and NO_TILE_ERR checked once BUSY reads 0, then a tile bit-exact
       against the model
   * - DR-17
     - The plan put u_luma_store 5 um from the west edge, against its own rule
       that a macro lies flush with the core edge or at least 14 um from it.
     - low
     - The specification and flow/macros.tcl place it flush with the west
       edge.
     - flow/check_floorplan.py in CI: the edge clearance of every macro
       (0.00 um at the west edge for u_luma_store on full-4's placement). The
       check fails on the bad
       layout of ``make check-floorplan-fails``, which moves the luma store
       5 um from the edge
   * - DR-18
     - The area plan of release 2.0 proposed cutting the matcher's operand
       selects at three lanes, so that every lane of a sub-cycle shares one
       reference row or keeps a fixed dx. A full window row then takes ten
       sub-cycles instead of nine, row 19 finishes about cycle 21 of slot
       k+1 instead of 7, and the last window-store read falls at about cycle
       162, after window k+2 starts writing that buffer at cycle 160.
     - high
     - A full row keeps ceil(25/SAD_LANES) sub-cycles. At three lanes the
       sub-cycles cover overlapping dx sets such as {-2,-1}, {-1,0,1} and
       {1,2}, so the selects stay (the specification, sections Slot schedule
       and Planned size).
     - the locked workload and one-frame runs at 160 cycles a window on the
       RTL and the synthesized netlist; the schedule table of the
       specification
   * - DR-19
     - A bit-serial normalizer adds about 15 cycles before Wt and moves the
       last window-store read to about cycle 163.
     - high
     - The 12 cycles between the last read (about cycle 148) and cycle 160 are
       one budget for every change from the final SADs to the first read, and
       the specification gives the cycle of each step. A product over four
       steps, or the tile-weight lookup on the robustness hardware while it
       is idle, fits.
     - the locked workload at 160 cycles a window; the schedule table of the
       specification, which gives the measured last read (cycle 155 in
       release 1.1, 154 in release 2.0 at four lanes) in place of the
       estimate of about 148 (DR-23)
   * - DR-20
     - A drain queue cut to the handshake's two beats carries at most 112
       beats a slot of one-frame tiles against 128, because the frame 0 pass
       frees the bank read ports only in blocks of eight cycles, so the
       interval rises to about 176 cycles.
     - medium
     - The queue keeps at least twelve beats (DR-7), and the two-beat
       candidate is withdrawn.
     - the locked single and single_bp runs at 160 cycles a window
   * - DR-21
     - SLVT cells and ungated flip-flops stay while other logic goes, so their
       shares rise. Release 1.1 has 14.3% SLVT and 366 ungated flip-flops of
       9,300, about 17.7% and 96% at 55,000 cells.
     - low
     - Both shares are counted after each accepted change and on every
       placed run.
     - the synthesis report's SLVT share and scripts/gating_share.py on each
       synthesized netlist of the plan; scripts/slvt_share.py on each placed
       run
   * - DR-22
     - At full rate a matched frame 1 is followed by a frame 2 of the same tag
       whose TLAST comes on one of its first six beats. The matcher cuts
       frame 2 within three cycles of frame 1's end, and the two results
       reach the four-step normalizer three cycles apart. The second
       reseeds the sum in the middle of the first one's steps, so frame 1
       is accumulated with a Wt of 128 instead of 248 and the weight unit's
       step assertion fails. Release 1.1's pipelined product took a result
       every cycle.
     - high
     - A window cut short ends only once the finish of the window before it
       has left the first four stages of the matcher, so results are at
       least five cycles apart (the specification, section Unit
       boundaries). A cut window's result is never used.
     - not the locked bench, which has no such case and cannot gain one in
       this release; the weight unit's assertion in every bench run; a probe
       bench outside the project with a matched frame 1 and a frame 2 of 1
       to 8 beats and of 160, at SAD_LANES 3, 4 and 10: before the fix the
       assertion fails for 3 and 6 beats, after it frame 1's Wt is 248 in
       every case
   * - DR-23
     - The slot schedule table of the area plan was left without the release
       2.0 figures, its spare-cycle count was one too high, and the
       architecture's budget (last read about cycle 148) does not match the
       measured cycle 155 of release 1.1.
     - medium
     - The table gives the measured cycles at three and four lanes and the
       margin as 159 less the last read, since the next window's first beat
       is accepted in the cycle after the buffer's release. At three lanes
       one cycle is left. The schedule model's last-issue cycles are marked
       as not checked against the measurement.
     - a simulation of the locked workload run with a probe that prints
       each step, at three and four lanes; the workload at 160 cycles a
       window in every bench run
   * - DR-24
     - The idle ratio is not projected for release 2.0. The table nodes' 32
       gates and the normalizer's step gate toggle their clock pins at idle,
       the drain queue's 22 pointer and count flip-flops are ungated, and
       full load falls with the cell count, so idle rises toward 15% of full
       load.
     - low
     - The specification's Power intent says so and names the lever (the
       tables back to two gates with a hold select, 920 cells). The ratios
       are measured on the first routed 2.0 layout.
     - scripts/power_ratios.py on the idle, half-rate and workload runs of the
       routed 2.0 layouts: idle 13.09% and half rate 57.81% in runs full-9 and
       release-2.0 (13.08% and 57.81% in full-7); the idle power with the
       macros, 15.41 mW, stays over release 1.1's 15.20 mW
   * - DR-25
     - The Floorplan section was drawn for a 165.24 um core and gave 171.9 um
       for 7,000 um2 of cells, where the rule gives 169.56 um.
     - low
     - The section is drawn for the freeze netlist's 170.10 um core, with its
       positions, channels, pin room and strap offset.
     - flow/check_floorplan.py on the placement of run area-3
   * - DR-26
     - The lanes now read the reference rows straight from the five slots,
       960 bits to every lane's operand registers, and neither the Floorplan
       nor the timing budget says where they sit, for a saving of 134 cells.
     - low
     - The Floorplan section says that the slot bits fan out to every lane
       and points to the congestion and slack of run area-3.
     - congestion map and setup slack of run area-3 against release 1.1
   * - DR-27
     - Several figures of the area plan were given at three lanes: 15 select
       and 63 sign flip-flops, where four lanes have 20 and 84, and 11
       ungated queue pointers, where the RTL has 18 one-hot pointer
       flip-flops and a 4-bit count.
     - low
     - The plan gives them per lane and as the RTL has them.
     - scripts/gating_share.py on the synthesized netlist of run area-3

Checked and found sound by the review: the widths of S, N, SAD and the pair
weight; the pair-to-entry and bank mapping and the eight-cycle reuse against a
three-cycle loop; four window-store words a raw row for every dx; matcher
completion for every SAD_LANES from 3 to 10; the window-store reads ending
before the buffer is rewritten; the reference stores' parity across one-, two-
and 16-frame tiles; the outline at 54%; the edge pin counts; the port budgets;
the static drop; the idle and half-rate ratios; the SLVT share; scan with
synchronous resets.

Checked and found sound by the review of the area plan: the normalizer's
four steps give exactly rhu(SADmin x NOISE_GAIN / 2^12) with no overflow of
the 24-bit sum; the robustness gain multiples are reloaded with every matcher
result, before any pair of that window arrives; one SAD adder a lane with
one writer a register and a zero load on a window's first update; the slot
reuse, with a cycle of margin between a lane's read and the slot's rewrite;
the frame 0 pair sums by tile parity, written before a matched pass reads
them; one-frame, 16-frame, early-closed and rejected tiles; the twelve-beat
queue under back-pressure, with no deadlock; every new register reset or
reloaded before use, and every new gate with reset and scan_en in its
enable; the pin counts and pitch of each edge.
