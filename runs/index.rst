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
   * - R1
     - 57a24c7
     - GDS, full sign-off
     - +0.030 / 0.00 (flow)
     - +0.135 (flow)
     - 352
     - 0 router, 103 deck
     - 758,706 (45,889)
     - :doc:`r1_first_route`
   * - R2
     - not committed
     - global route only (five tries)
     - not kept
     - not kept
     - 7,561 to 24,251
     - not run
     - not kept
     - :doc:`r1_first_route`
   * - R3
     - not committed, the tree before f138002
     - GDS, full sign-off
     - +0.834 / 0.00 (sign-off)
     - +0.136 (sign-off)
     - 553
     - 0 router, 0 deck
     - 753,673 (45,574)
     - :doc:`r1_first_route`
   * - R4
     - f138002
     - GDS, full sign-off
     - +0.243 / 0.00 (flow)
     - -0.019 (sign-off)
     - 414
     - 0 router
     - 746,646 (45,232)
     - :doc:`r1_first_route`
   * - R5
     - 36e1135
     - GDS, full sign-off
     - +0.403 / 0.00 (sign-off)
     - +0.053 (sign-off)
     - 414
     - 0 router, 0 deck
     - 746,408 (45,222)
     - :doc:`r5_signoff`
   * - R6
     - not committed
     - routed, part of sign-off
     - +0.193 / 0.00 (flow)
     - +0.101 (flow)
     - 617
     - 0 router
     - 757,744 (46,523)
     - :doc:`r5_signoff`
   * - R7
     - not committed
     - routed
     - -1.487 / -11.88 (flow)
     - +0.036 (flow)
     - 414
     - 0 router
     - not kept
     - :doc:`r5_signoff`
   * - R5S
     - 791d8e7
     - R5's final layout with supply pins under the straps, part of sign-off
     - as R5
     - as R5
     - as R5
     - as R5
     - as R5
     - :doc:`r5s_supply_pins`
   * - E1
     - ade99ce
     - revision B ECO to GDS, sign-off without the function checks
     - +0.388 / 0.00 (sign-off)
     - +0.053 (sign-off)
     - incremental
     - 0 router, 0 deck
     - 749,149 (45,497)
     - :doc:`e1_revision_b_eco`
   * - R8
     - not committed (three variants)
     - global route, detailed placement
     - -1.912 (variant a, flow)
     - -0.334 (variant b, flow)
     - 10,408 / 2,113 / not reached
     - not run
     - not kept
     - :doc:`r8_clock_pin_slew`
   * - R9
     - not committed
     - GDS, final reports
     - +0.042 / 0.00 (flow)
     - +0.101 (flow)
     - 44
     - 0 router
     - 704,454 (43,394)
     - :doc:`r9_clock_tree`
   * - R10
     - 874b322 (its layout; the commit also holds the next run's balance change)
     - GDS, part of sign-off
     - +0.932 / 0.00 (sign-off)
     - +0.135 (sign-off)
     - 608
     - 0 router
     - 706,208 (43,454)
     - :doc:`r8_clock_pin_slew`
   * - R11
     - 56556d6
     - GDS, full sign-off
     - +1.673 / 0.00 (sign-off)
     - +0.085 (sign-off)
     - 17
     - 0 router, 0 deck
     - 684,771 (41,048)
     - :doc:`r8_clock_pin_slew`
   * - R12
     - not committed
     - GDS, final reports
     - +0.862 / 0.00 (flow)
     - +0.015 (flow)
     - 27
     - 0 router
     - 691,012 (41,911)
     - :doc:`r9_clock_tree`
   * - R13
     - 9b9079f
     - GDS, full sign-off (SIGNOFF PASS)
     - +1.687 / 0.00 (flow)
     - +0.045 (flow)
     - not kept
     - 0 router, 0 deck
     - 693,727 (41,839)
     - :doc:`r9_clock_tree`
   * - R15
     - not committed
     - GDS, final reports
     - +0.944 / 0.00 (flow)
     - +0.016 (flow)
     - not kept
     - 0 router
     - 693,999 (41,931)
     - :doc:`r9_clock_tree`
   * - R17
     - 8bac102
     - GDS, full sign-off (SIGNOFF PASS)
     - +1.723 / 0.00 (sign-off)
     - +0.045 (sign-off)
     - 27
     - 0 router, 0 deck
     - 700,516 (41,589)
     - :doc:`r17_closing`, :doc:`r17_power`, :doc:`r17_buffers`
   * - E2
     - b6d7d4d
     - revision B ECO on R17 to GDS, part of sign-off
     - +1.124 / 0.00 (flow)
     - +0.085 (flow)
     - incremental
     - 0 router
     - not kept
     - :doc:`r17_closing`
   * - E3
     - e437a16
     - revision B ECO on R17 to GDS, full sign-off (SIGNOFF PASS)
     - +1.407 / 0.00 (sign-off)
     - +0.104 (sign-off)
     - incremental
     - 0 router, 0 deck
     - 703,730 (41,925)
     - :doc:`r17_closing`
