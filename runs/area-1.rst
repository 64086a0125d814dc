area-1: where release 1.1's cells are
=====================================

Release 1.1 holds 63,043 cells at synthesis and 68,067 in the final layout,
against the architecture's estimate of about 50,000. This record counts them
by unit, sub-block and class at synthesis, and the growth from synthesis to
the final layout by class and stage, as the measure behind the area plan of
release 2.0 (the specification, section Planned size).

The build is commit 6d38cbe, the release commit of 1.1, made again from an
empty build folder with ``make final THREADS=8`` (2026-12-22). Its synthesis
gives the same 63,043 cells and 9,300 flip-flops as run full-6, and its final
database the same 68,067 cells without taps and fillers. The tables come from
``python3 flow/area_units.py build/flow/1_synth.v`` (``make area-units``) and
``openroad -no_init -python -exit flow/stage_cells.py`` on each stage's
database.

Cells at synthesis by unit
--------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - cells
     - flip-flops
     - cell area (um2)
   * - matcher
     - 21,000 at five lanes
     - 27,370 at three lanes
     - 4,784
     - 3,545.1
   * - weight unit
     - 4,000
     - 14,892
     - 439
     - 1,738.4
   * - accumulator
     - 13,000
     - 8,722
     - 1,612
     - 1,173.4
   * - drain
     - 1,500
     - 4,068
     - 1,435
     - 664.4
   * - ingest
     - 3,000
     - 4,041
     - 489
     - 482.1
   * - registers and APB bridge
     - 3,500
     - 3,321
     - 534
     - 408.5
   * - clock, reset and test, top level
     - 500
     - 629
     - 7
     - 61.5
   * - total
     - 46,500
     - 63,043
     - 9,300
     - 8,073.6

Cells at synthesis by sub-block
-------------------------------

Flip-flops and clock gates keep their register and gate names through
synthesis, so each is put in its sub-block by name. A logic cell is shared
equally among the sub-blocks of the registers, gates, macro pins and ports
that it drives through logic alone, so the logic of a sub-block is the logic
that computes its registers' next values. "Outputs to other units" is the
logic of a unit that feeds registers of another unit, mostly the inverters of
flip-flop outputs that leave the unit. The reset synchronizers and the macro
wrappers' clock gates (28 cells) are left out of the excerpt.

.. code-block:: text

   unit       sub-block                                      cells     flops     gates     logic inverters   buffers      hold
   u_matcher  lane absolute differences                       6469       579         3      4802      1035        49         0
   u_matcher  lane operands and their selects                 4211      1164         3      2117       672       255         0
   u_matcher  SAD registers and their adders                  4113       500        25      2935       452       201         0
   u_matcher  lane quarter sums                               3754       171         3      2858       721         1         0
   u_matcher  reference row bank, broadcast rows              2794       384         2      1215       976       217         0
   u_matcher  best-displacement search                        1659       320         7       924       337        72         0
   u_matcher  lane sums                                       1297        51         3      1006       229         7         0
   u_matcher  luma row buffers                                1033       480         2       491         5        55         0
   u_matcher  reference row bank, five slots                   978       960         5        11         2         1         0
   u_matcher  matcher control, queue and fetch                 861       175         5       484       153        43         0
   u_matcher  (outputs to other units)                         201         0         0        11       160        30         0
   u_matcher  (unit total)                                   27370      4784        58     16854      4742       932         0

   u_weight   robustness products                             6938        85         1      5858       756       238         0
   u_weight   robustness lookups                              3816       162        10      2929       471       244         0
   u_weight   normalizer                                      1737        70         2      1379       200        86         0
   u_weight   pair products                                   1417        36         1      1209       118        53         0
   u_weight   tile-weight lookup                               828        46         4       621       107        50         0
   u_weight   (outputs to other units)                          65         0         0        27        37         1         0
   u_weight   result queue                                      48        28         2        16         1         1         0
   u_weight   weight control                                    43        12         0        27         2         2         0
   u_weight   (unit total)                                   14892       439        20     12065      1692       676         0

   u_acc      entry-lane multipliers                          3157       324         4      2368       373        88         0
   u_acc      pair sums, reference pairs and delays           2657       477         9      1556       489       127         0
   u_acc      entry-lane read-modify-write                    1319       356         4       790       152        17         0
   u_acc      accumulator control                              744       154         1       436       103        50         0
   u_acc      (outputs to other units)                         350         0         0        45       303         2         0
   u_acc      column alignment                                 193       160         1         1        30         0         0
   u_acc      bank addresses                                   168        45         5        91        19         8         0
   u_acc      end queue                                        134        96         4        29         1         4         0
   u_acc      (unit total)                                    8722      1612        28      5314      1471       297         0

   u_drain    output register                                 2359       102         1      1849       162       245         0
   u_drain    output queue                                    1348      1260         8        55        10        14         0
   u_drain    drain control and tile list                      230        73         2       127        23         5         0
   u_drain    (outputs to other units)                         132         0         0        16       115         1         0
   u_drain    (unit total)                                    4068      1435        11      2048       309       265         0

   u_ingest   luma row buffer halves                          3032       240         2      2319       407        64         0
   u_ingest   ingest control, framing and sequencer            544       115         2       312        76        39         0
   u_ingest   (outputs to other units)                         303         0         0         8       290         4         0
   u_ingest   input register                                   163       134         1        16         8         4         0
   u_ingest   (unit total)                                    4041       489         5      2655       781       111         0

   u_regs     weight tables                                   1334       306         2       696        98       232         0
   u_regs     registers                                       1317       141         4       902       192        78         0
   u_regs     (outputs to other units)                         211         0         0         0       211         0         0
   u_regs     (unit total)                                    2861       447         6      1599       500       309         0

   top        (outputs to other units)                         424         0         0       265       126        31         0
   top        output ports                                     161         0         0         0         0       161         0
   top        top-level registers                                5         1         0         3         0         1         0
   top        (unit total)                                     590         1         0       268       126       193         0

   u_bridge   APB bridge                                       417        87         2       207        92        30         0
   u_bridge   (outputs to other units)                          43         0         0         0        42         0         0
   u_bridge   (unit total)                                     460        87         2       207       134        30         0

By class the 63,043 cells are 9,300 flip-flops, 139 clock gates, 41,023
logic cells, 9,766 inverters, 2,813 buffers and 2 tie cells. The flip-flops
are DFFHQNx1, whose only output is inverted, and every register that leaves
its unit or feeds logic that cannot take the inverted value needs an
inverter. The buffers are the mapping's buffering of high-fanout nets
(2,652 of them) and the 161 output port buffers.

The largest items against the estimates are these.

- The matcher's 48 absolute differences of 12 bits take 6,469 cells, about
  135 each, because each is built from two subtractors, a compare and a
  select.
- The matcher's 25 SAD registers each have their own 20-bit adder (4,113
  cells), although each is fed by one lane and updated at most once a
  sub-cycle.
- The matcher holds each reference row three times: in the five slots, in
  the broadcast rows and in the lane operand registers (2,794 and 4,211
  cells for the last two with their selects).
- The weight unit's four robustness products of 11 by 16 bits take 6,938
  cells and its normalizer's 20x16 product 1,737, although the normalizer is
  used once a window.
- The drain's output queue of 16 beats takes 1,348 cells, 1,260 of them
  flip-flops, and its read select another 2,359.
- The ingest's luma row buffer halves take 3,032 cells for 240 flip-flops.

Growth from synthesis to the final layout
-----------------------------------------

Taps (5,213) and fillers are left out, as in the placed-size figure.

.. list-table::
   :header-rows: 1

   * - stage
     - cells after
     - added
     - removed
     - what was added
   * - synthesis
     - 63,043
     -
     -
     -
   * - placement
     - 64,788
     - 4,408
     - 2,663
     - 3,213 repair buffers, 385 port buffers, 201 other buffers and 609 tie
       cells; the placement first removes 2,661 of the mapping's buffers and
       its 2 tie cells
   * - clock tree
     - 67,560
     - 2,782
     - 10
     - 1,008 clock buffers, 196 clock gates (region copies of the gates, each
       driving the flip-flops of one region), 1,437 hold cells (1,259 from hold repair, which also adds
       one plain buffer, and 178 that the tree's own steps place), 141 other
       buffers
   * - global route
     - 67,973
     - 414
     - 1
     - 275 hold cells, 139 repair buffers
   * - hold ECO
     - 68,067
     - 94
     - 0
     - 89 hold cells, 5 slew buffers
   * - final
     - 68,067
     - 0
     - 0
     - fillers only

By class the final layout holds 9,300 flip-flops, 335 clock gates, 41,023
logic cells, 9,766 inverters, 5,233 buffers, 1,801 hold cells and 609 tie
cells. The layout adds 5,024 cells (8.0%) to synthesis: 2,420 buffers, 1,801
hold cells, 607 tie cells and 196 clock gates. The tie cells are one for
each constant input pin, mostly the macros' unused data and mask bits and
the tile stream's zero bits, because placement gives every constant load a
tie cell of its own.

What was not measured
---------------------

The sub-block shares of logic cells that feed several sub-blocks are split
evenly, not by the logic's own structure. The mapping's buffering and sizing
are counted as the buffers it leaves; the cells that its sizing changes are
not counted apart from the logic.
