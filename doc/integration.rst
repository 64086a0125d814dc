Integration notes
=================

This page is for you when you place ``dianthus`` in the ISP. It covers the
clocks, the resets, the streams' reset rule and the supply pins. Ports,
registers and formats are in :doc:`interface`.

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
       the block. Insertion delay inside the block is at most 350 ps and skew
       at most 80 ps, so you can balance it with the ISP's other blocks
   * - pclk
     - 200 MHz
     - asynchronous to clk; every crossing is synchronized inside the block

In scan shift both clocks run at 100 MHz with scan_en and test_mode at 1. In
functional mode tie scan_en and test_mode to 0.

Resets
------

rst_n and presetn are active low and may be asserted and released at any
time, without relation to their clocks. Each passes a two-flop synchronizer in
the block, so hold each low for at least three cycles of its clock.

rst_n is the ARESETn of both streams. Reset the fetcher's window-stream master
and the normalizer's tile-stream slave with it. A tile packet that rst_n cuts
is lost, and a normalizer that was not reset would join the rest of its beats
to the next tile. A fetcher that was not reset loses only the window it was
sending, because the block takes the first beat after reset as the start of a
window.

presetn resets only the APB bridge and its handshake. Windows and tiles flow on
while it is low, and no register changes.

Power pins
----------

The block has one supply, VDD, and one ground, VSS, on M8 and M9 straps that
form its supply pins. Connect them from the ISP's grid on M9. The static drop
inside the block is held to 2% of the supply on each rail, so the ISP's own
drop to the block's pins adds to that figure.
