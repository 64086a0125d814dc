recipe-1: the synthesis recipe by count and placed slack
=======================================================

Run area-1 found 9,766 inverters and 2,813 buffers among release 1.1's
63,043 cells at synthesis. The netlist showed where they come from before
any setting was changed:

- 5,620 of the 9,300 flip-flops drive an inverter from QN. dfflibmap puts
  the inversion of the DFFHQN cell on its output, where ABC can seldom fold
  it into the logic.
- 2,652 of the buffers come from ABC's ``buffer`` step, on nets that
  placement repairs again with the wires in view.
- The ABC script passed ``-D 1000`` but its ``map`` had no ``{D}``, so it
  mapped for the least delay everywhere rather than for the period.

Each setting was then tried on release 1.1's RTL (commit 6d38cbe) with
``make synth``, ``make area-units`` and, for the promising ones, ``make place
THREADS=3``. Placed slack is the final row of the placement's repair table
(SS, ideal clocks, 5% OCV and 30 ps uncertainty) and the report after
detailed placement.

.. list-table::
   :header-rows: 1

   * - variant
     - setting
     - cells
     - inverters, buffers
     - SLVT
     - placed
     - WNS before and after repair (ps)
   * - base
     - release 1.1 recipe
     - 63,043
     - 9,766, 2,813
     - 14.6%
     - 64,788
     - -58.6, +0.17
   * - v1
     - no buffer, upsize or dnsize
     - 60,391
     - 9,766, 161
     - 0%
     - not placed
     -
   * - v2
     - xp and x1p cells allowed
     - 62,171
     - 10,215, 980
     - 18.5%
     - not placed
     -
   * - v3
     - no Booth multipliers
     - 63,450
     - 9,797, 2,794
     - 15.9%
     - not placed
     -
   * - v4
     - every register stored inverted
     - 60,573
     - 7,796, 2,813
     - 13.0%
     - not placed
     -
   * - v5
     - ``map -a`` with upsize and dnsize, no buffer
     - 49,322
     - 6,984, 178
     - 3.9%
     - 56,132
     - -370.1, 0.0
   * - v6
     - v5 with v4
     - 46,697
     - 5,035, 178
     - 4.2%
     - 53,060
     - -395.1, -131.1
   * - v7
     - release 1.1 recipe with ``map -B 0.9 {D}``
     - 58,509
     - 9,023, 2,823
     - 14.4%
     - not placed
     -
   * - v11
     - v5, only logic-fed registers inverted
     - 46,821
     - 4,934, 178
     - 3.5%
     - 53,477
     - -420.8, -137.6
   * - v12
     - v11 with ``&st; &dch; &nf {D}`` in place of ``map -a``
     - 44,613
     - 2,996, 161
     - 2.8%
     - 49,619
     - -207.6, +0.60

ABC's buffering adds about 2,650 cells at synthesis, and placement buffers
again anyway, so it goes. Pure area mapping (``map -a``) has no depth
control: with inverted registers it built a chain of about 30 gates into
``u_regs.rdata[0]`` that repair left at -131 and -138 ps. ``&nf`` under the
period is both the smallest and the best behaved, with 10 failing endpoints
before repair against 146 to 701 for ``map -a``. Small cells save 872 cells
under delay mapping but add about 9,100 under area mapping, and leaving out
Booth costs 407, so both stay as they were.

Storing logic-fed registers inverted lets ABC fold the flip-flop's output
inverter into the gate that drives it. The sign-off command's ``equiv``
check passes between v12's placed database and its netlist, but its ``rtl``
check, run on the same database against the RTL, fails:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 801 s
           fail outputs: 138 of 190 outputs differ from the RTL: apb_irq, apb_pready, ...
           fail registers: 6913 of 7710 registers' next states differ from the RTL: ...

The check matches registers by name from equal start states, so a register
that holds the inverse of its RTL value differs. The inversion is therefore
dropped. The committed recipe is v12 without it: ``&nf`` under the period
with upsize and dnsize and no buffering. On the release 2.0 RTL at three
lanes it gives 37,618 cells against 36,422 with the inversion and 48,439 with
the release 1.1 recipe. The ``rtl`` check on the four-lane placement of that
recipe passes, with 109 of 30,108 compare points in the weight unit's lookups
resting on 20,000 random cycles, and ``equiv`` passes.

What was not run: the clock tree, routing and power of any variant, and the
``rtl`` check of the variants other than v12 and the committed recipe.
