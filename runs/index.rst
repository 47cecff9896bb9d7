Runs
====

One line per run that decided something. Setup figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty; hold at the fast corner once a clock tree exists. Placement figures use estimated wires and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2, cells)
     - record
   * - P1
     - before dc130e5
     - detailed placement
     - -0.50 / not kept
     - not judged
     - not run
     - not run
     - not kept
     - :doc:`p1_read_registers`
   * - P2
     - dc130e5
     - detailed placement
     - +0.63 / 0.00
     - -0.66 (ideal clocks)
     - 0 (estimate)
     - not run
     - 569,462 (synthesis)
     - :doc:`p1_read_registers`
   * - P3
     - 97d0a80
     - scan stitch
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
     - :doc:`p3_scan_chain_ends`
