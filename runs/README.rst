Runs
====

Each row is one run of the flow from a committed state. Setup slack is at SS
with 5% OCV and 30 ps of uncertainty and ideal clocks; hold is at FF and is
not repaired before the clock tree. Overflow and DRC count are for global and
detailed routing, which no run has reached yet. Area is the standard-cell
area of the placed design.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-lanes
     - 33ad82e
     - synthesis at 3, 4 and 5 lanes
     -
     -
     -
     -
     -
     - 62,848 to 67,538
     - 8,055 to 8,753
     - sizing.rst
   * - place-1
     - uncommitted flow, RTL b2ca287
     - placement, full effort
     - -2.4
     - -5.0
     - -140.3
     - not run
     - not run
     - 64,594
     - 8,999
     - place-1.rst
   * - place-2
     - c6462a9
     - placement, full effort
     - -5.3
     - -24.9
     - -140.6
     - not run
     - not run
     - 65,180
     - 9,208
     - place-2.rst
   * - ci-1
     - fc54c25
     - placement, quick effort (CI)
     - -171.8
     - -5,528.8
     - -140.8
     - not run
     - not run
     -
     -
     - ci-1.rst
