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
   * - R18
     - not committed
     - GDS, final reports
     - +1.523 / 0.00 (flow)
     - +0.026 (flow)
     - 25
     - 0 router
     - 695,066 (40,355)
     - :doc:`r18_r33_tree_and_repairs`
   * - R19
     - not committed
     - GDS, final reports
     - +1.375 / 0.00 (flow)
     - +0.004 (flow)
     - 32
     - 0 router
     - 679,426 (39,335)
     - :doc:`r18_r33_tree_and_repairs`
   * - R20
     - not committed
     - GDS, final reports
     - +1.427 / 0.00 (flow)
     - +0.027 (flow)
     - 24
     - 0 router
     - 688,949 (40,118)
     - :doc:`r18_r33_tree_and_repairs`
   * - R21
     - not committed
     - GDS, final reports
     - +1.532 / 0.00 (flow)
     - +0.026 (flow)
     - 23
     - 0 router
     - 683,125 (39,980)
     - :doc:`r18_r33_tree_and_repairs`
   * - R22
     - not committed
     - GDS, final reports
     - +1.589 / 0.00 (flow)
     - +0.105 (flow)
     - 31
     - 0 router
     - 688,657 (40,282)
     - :doc:`r18_r33_tree_and_repairs`
   * - R23
     - not committed
     - GDS, final reports
     - +1.526 / 0.00 (flow)
     - +0.027 (flow)
     - 21
     - 0 router
     - 682,341 (39,608)
     - :doc:`r18_r33_tree_and_repairs`
   * - R24
     - 53739f6
     - GDS, final reports
     - +1.386 / 0.00 (flow)
     - +0.002 (flow)
     - 31
     - 0 router
     - 677,020 (39,210)
     - :doc:`r18_r33_tree_and_repairs`
   * - R25
     - not committed (gated RTL)
     - GDS, final reports
     - +1.777 / 0.00 (flow)
     - +0.058 (flow)
     - 14
     - 0 router
     - 676,778 (38,914)
     - :doc:`r18_r33_tree_and_repairs`
   * - R26
     - not committed
     - GDS, final reports
     - +1.805 / 0.00 (flow)
     - +0.061 (flow)
     - 16
     - 0 router
     - 678,399 (38,609)
     - :doc:`r18_r33_tree_and_repairs`
   * - R27
     - not committed
     - GDS, final reports
     - +1.644 / 0.00 (flow)
     - +0.013 (flow)
     - 12
     - 0 router
     - 678,147 (38,921)
     - :doc:`r18_r33_tree_and_repairs`
   * - R28
     - not committed
     - GDS, final reports (as R27, padding tolerance 0.03 ns)
     - +1.644 / 0.00 (flow)
     - +0.013 (flow)
     - 12
     - 0 router
     - 678,147 (38,921)
     - :doc:`r18_r33_tree_and_repairs`
   * - R29
     - not committed
     - detailed route of R28 with the trim
     - +1.654 / 0.00 (flow)
     - +0.103 (flow)
     - 12
     - 0 router
     - 681,373 (39,304)
     - :doc:`r18_r33_tree_and_repairs`
   * - R30, R31
     - not committed
     - detailed route with the trim, hold after it; buffers, then delay cells
     - +1.664 / 0.00 (flow)
     - +0.103, +0.069 (flow)
     - 19
     - 0 router
     - (38,910), 679,246 (38,407)
     - :doc:`r18_r33_tree_and_repairs`
   * - R32
     - f4f6591
     - GDS, full sign-off (FAIL on the record alone)
     - +1.947 / 0.00 (sign-off)
     - +0.064 (sign-off)
     - 19
     - 0 router, 0 deck
     - 679,250 (38,407)
     - :doc:`r18_r33_tree_and_repairs`
   * - R33
     - not committed
     - GDS, final reports
     - +1.661 / 0.00 (flow)
     - +0.093 (flow)
     - 17
     - 0 router
     - 676,925 (38,328)
     - :doc:`r18_r33_tree_and_repairs`
   * - R34
     - a92b3aa
     - GDS, full sign-off (SIGNOFF PASS)
     - +1.719 / 0.00 (sign-off)
     - +0.107 (sign-off)
     - 18
     - 0 router, 0 deck
     - 676,771 (38,160)
     - :doc:`r34_release_1_1`
   * - E4
     - 73e5ff5
     - revision B ECO on R34 to GDS, full sign-off
     - +0.968 / 0.00 (flow)
     - +0.094 (flow)
     - incremental
     - 0 router
     - 679,603 (38,449)
     - :doc:`r34_release_1_1`
   * - R35
     - not committed
     - clock tree (stopped: SRAM clock 0.475 ns ahead)
     - not reached
     - not reached
     - not reached
     - not run
     - not kept
     - :doc:`r43_release_1_2`
   * - R36
     - not committed
     - global route
     - +1.767 / 0.00 (flow)
     - -0.111 (flow)
     - 26
     - not run
     - 663,492 (37,326)
     - :doc:`r43_release_1_2`
   * - R37
     - not committed
     - clock tree (stopped: SRAM clock 0.489 ns ahead)
     - not reached
     - not reached
     - not reached
     - not run
     - not kept
     - :doc:`r43_release_1_2`
   * - R38
     - not committed
     - fill (stopped: resized fixed registers overlapped)
     - +0.618 / 0.00 (flow)
     - +0.105 (flow)
     - 23
     - 0 router
     - 672,308 (37,723)
     - :doc:`r43_release_1_2`
   * - R39
     - not committed
     - GDS, final reports
     - +0.675 / 0.00 (flow)
     - +0.105 (flow)
     - 30
     - 0 router
     - 673,685 (37,891)
     - :doc:`r43_release_1_2`
   * - R40
     - not committed
     - clock tree (stopped: scan order broken)
     - not reached
     - not reached
     - not reached
     - not run
     - not kept
     - :doc:`r43_release_1_2`
   * - R41
     - not committed
     - GDS, final reports
     - +1.516 / 0.00 (flow)
     - +0.105 (flow)
     - 31
     - 0 router
     - 673,531 (37,722)
     - :doc:`r43_release_1_2`
   * - R42
     - not committed
     - GDS, final reports
     - +1.266 / 0.00 (flow)
     - +0.108 (flow)
     - not kept
     - 0 router
     - 675,013 (37,982)
     - :doc:`r43_release_1_2`
   * - x24
     - not committed
     - GDS, final reports
     - +1.279 / 0.00 (flow)
     - +0.093 (flow)
     - 33
     - 0 router
     - 677,550 (38,153)
     - :doc:`r43_release_1_2`
   * - R43
     - eb48213
     - GDS, full sign-off (SIGNOFF PASS)
     - +1.694 / 0.00 (sign-off)
     - +0.107 (sign-off)
     - 28
     - 0 router, 0 deck with the extra rules
     - 673,908 (37,911)
     - :doc:`r43_release_1_2`
   * - E5
     - eb48213
     - revision B ECO on R43 to GDS, full sign-off
     - +0.604 / 0.00 (sign-off)
     - +0.107 (sign-off)
     - incremental
     - 0 router, 0 deck with the extra rules
     - 676,706 (38,195)
     - :doc:`r43_release_1_2`
   * - R44
     - df07ffb (taken back in dc039fe)
     - GDS, final reports, port-path check (failed: aln_last 106 um)
     - +1.106 / 0.00 (flow)
     - +0.101 (flow)
     - 28
     - 0 router
     - 672,326 (37,699)
     - :doc:`r43_release_1_2`
   * - E6
     - df07ffb (taken back in dc039fe)
     - revision B ECO on R44 to GDS
     - +0.191 / 0.00 (flow)
     - +0.101 (flow)
     - incremental
     - 0 router
     - 675,145 (37,986)
     - :doc:`r43_release_1_2`
   * - R45
     - uncommitted, after 06b8622
     - GDS (flow)
     - +0.758 / 0.00 (flow)
     - +0.108 (flow)
     - 73 at global route
     - 0 router
     - 679,553 (38,302)
     - :doc:`r58_release_1_3`
   * - R47
     - df47405 and later, uncommitted
     - GDS (flow)
     - +0.485 / 0.00 (flow)
     - +0.111 (flow)
     - not kept
     - 0 router
     - 683,461 (38,705)
     - :doc:`r58_release_1_3`
   * - R51
     - e91cbee
     - GDS, slack and electrical only
     - +1.310 / 0.00
     - +0.104
     - not kept
     - 0 router
     - 682,465 (38,690)
     - :doc:`r58_release_1_3`
   * - E7
     - revision B ECO on R51
     - GDS (flow)
     - +0.553 / 0.00 (flow)
     - +0.075 (flow)
     - incremental
     - 0 router
     - 685,359 (38,982)
     - :doc:`r58_release_1_3`
   * - R54
     - after the hold order change
     - GDS (flow)
     - +0.421 / 0.00 (flow)
     - +0.089 (flow)
     - not kept
     - 0 router
     - 682,742 (38,720)
     - :doc:`r58_release_1_3`
   * - R55
     - uncommitted
     - GDS (flow)
     - +0.422 / 0.00 (flow)
     - +0.089 (flow)
     - not kept
     - 0 router
     - 680,654 (38,600)
     - :doc:`r58_release_1_3`
   * - R56
     - routed offset by resizing
     - GDS (flow)
     - +0.417 / 0.00 (flow)
     - +0.088 (flow)
     - not kept
     - 0 router
     - 681,334 (38,641)
     - :doc:`r58_release_1_3`
   * - R57
     - SRAM hold margin 0.02
     - GDS (flow)
     - +0.417 / 0.00 (flow)
     - +0.074 (flow)
     - not kept
     - 0 router
     - 680,968 (38,620)
     - :doc:`r58_release_1_3`
   * - R58
     - release 1.3 (SRAM hold margin 0.01)
     - sign-off, SIGNOFF PASS
     - +0.897 / 0.00
     - +0.063
     - 44 at global route
     - 0
     - 680,438 (38,589)
     - :doc:`r58_release_1_3`
   * - E8
     - revision B ECO on R58
     - sign-off, SIGNOFF PASS
     - +0.244 / 0.00
     - +0.069
     - incremental
     - 0
     - 683,434 (38,894)
     - :doc:`r58_release_1_3`
   * - G1
     - 9c4d70c, grade
     - GDS (flow)
     - +0.011 / 0.00 (flow, 6.667 ns)
     - +0.110 (flow)
     - 44 at global route
     - 0 router
     - 683,243 (38,847)
     - :doc:`r58_release_1_3`
   * - G2
     - grade, offset aim 1.40 ns
     - GDS (flow)
     - -0.065 / -7.77 (flow)
     - +0.098 (flow)
     - not kept
     - 0 router
     - 684,577 (38,867)
     - :doc:`r58_release_1_3`
   * - G3
     - grade, delay cells renamed
     - surplus stage (stopped)
     - -0.224 in the stage
     - not judged
     - not kept
     - not run
     - not kept
     - :doc:`r58_release_1_3`
   * - G5
     - grade
     - global route (stopped)
     - -0.582 (scan_en bound)
     - not judged
     - 74
     - not run
     - 683,004 (39,067)
     - :doc:`r58_release_1_3`
   * - G8
     - grade
     - surplus stage (stopped)
     - +0.277 to -0.110 in the stage
     - not judged
     - not kept
     - not run
     - not kept
     - :doc:`r58_release_1_3`
   * - G9
     - grade
     - GDS, slack and electrical only
     - +0.240 / 0.00
     - +0.109
     - 60 at global route
     - 0 router
     - 677,637 (38,492)
     - :doc:`r58_release_1_3`
   * - G11
     - release 1.3, grade
     - sign-off, SIGNOFF PASS
     - +0.246 / 0.00 (6.667 ns)
     - +0.109
     - 60 at global route
     - 0
     - 677,608 (38,490)
     - :doc:`r58_release_1_3`
   * - R59
     - b9c9abf
     - final reports
     - +1.000 / 0.00
     - +0.071
     - 45 at global route
     - 0
     - 708,520 (40,762)
     - :doc:`r62_release_1_4` (first layout with the pool; port paths not measured (R60 found them over))
   * - R60
     - b9c9abf and working files
     - final reports
     - +0.565 / 0.00
     - +0.068
     - not recorded
     - 0
     - 710,858 (41,018)
     - :doc:`r62_release_1_4` (71 of 267 ports over their limits: clusters among the north port registers, the AHB allotment in the west strip)
   * - R61
     - working files
     - final reports
     - +1.097 / 0.00
     - +0.070
     - 47
     - 0
     - 709,044 (40,794)
     - :doc:`r62_release_1_4` (ports 0 over; two scan_en leaves at 9 and 10 loads (clock gate copies); a spare flop sized up)
   * - R62
     - fb730e5 (its surplus stage uncommitted until then)
     - sign-off, SIGNOFF PASS
     - +0.158 / 0.00 (sign-off +0.641)
     - +0.069 (sign-off +0.062)
     - 46 at global route
     - 0
     - 707,794 (40,830)
     - :doc:`r62_release_1_4` (release 1.4, revision A)
   * - E9
     - working files
     - ECO stage (stopped)
     - not reached
     - not reached
     - not reached
     - not run
     - not kept
     - :doc:`r62_release_1_4` (no scan_en leaf with room for the third new register)
   * - E10
     - fb730e5
     - sign-off, SIGNOFF PASS
     - +0.158 / 0.00 (sign-off +0.640)
     - +0.071
     - not recorded
     - 0
     - 710,661 (41,118)
     - :doc:`r62_release_1_4` (tied cfg_edge_clamp's reset to a spare tie; replaced by E11)
   * - E11
     - c2ac763
     - sign-off
     - +0.158 / 0.00
     - +0.072
     - not recorded
     - 0
     - 710,675 (41,120)
     - :doc:`r62_release_1_4` (release 1.4, revision B)
   * - C1
     - cf75bd0
     - revision C route
     - not reached
     - not reached
     - 64 at global route
     - 31
     - not kept
     - :doc:`r62_release_1_4` (16 shorts with held nets at the used spares)
   * - C2
     - working files
     - revision C route
     - not reached
     - not reached
     - 0
     - 27
     - not kept
     - :doc:`r62_release_1_4` (global route without track adjustments)
   * - C3 to C5
     - working files
     - revision C route
     - not reached
     - not reached
     - 0
     - 1 to 2
     - not kept
     - :doc:`r62_release_1_4` (held nets over the used spares rerouted first; seed and off-track wires changed nothing)
   * - C6
     - 4b8056b
     - revision C route
     - not reached
     - not reached
     - 0
     - 1 and 2 antenna
     - not kept
     - :doc:`r62_release_1_4` (a spare kept out of the pool; the wrong one)
   * - C7
     - c2ac763
     - sign-off
     - +0.158 / 0.00
     - +0.069
     - 0
     - 0
     - 707,794 (40,830)
     - :doc:`r62_release_1_4` (release 1.4, revision C, metal-only on R62)
   * - G12
     - fb730e5
     - surplus stage (stopped)
     - +0.321 to +0.038 in the stage
     - not reached
     - not recorded
     - not run
     - not kept
     - :doc:`r62_release_1_4` (the removal took the map fitter adder under the margin; earlier, a port buffer in a register's room)
   * - G13
     - e5c8a8b
     - sign-off, SIGNOFF PASS
     - +0.079 / 0.00 (6.667 ns; sign-off +0.312)
     - +0.090 (sign-off +0.118)
     - 138 at global route
     - 0
     - 709,857 (41,062)
     - :doc:`r62_release_1_4` (release 1.4, grade)
   * - D1
     - 1cba85b
     - sign-off, SIGNOFF PASS
     - +0.003 / 0.00 (sign-off +0.515)
     - +0.068 (sign-off +0.079)
     - 17 at global route
     - 0
     - 676,644 (39,661)
     - :doc:`d1_release_1_5` (release 1.5, the derivative ``saltation_ref1k``; ``ahb_hwdata[8]`` 154 um)
   * - D2
     - 1cba85b with the west gate region
     - final layout, port paths
     - +0.671 / 0.00
     - +0.070
     - 27 at global route
     - 0
     - 676,936 (39,533)
     - :doc:`d1_release_1_5` (AHB bus 127 um; ``rst_n``, ``hresetn`` and ``aln_data[63]`` over)
   * - D3
     - 1cba85b with the west gate region, reset gates in
     - final layout, port paths
     - +0.327 / 0.00
     - +0.075
     - 10 at global route
     - 0
     - 676,951 (39,499)
     - :doc:`d1_release_1_5` (``rst_n``, ``hresetn``, ``aln_data[11]`` over, ``sig_ready`` two buffers)
   * - C8
     - 987bb5b
     - sign-off, SIGNOFF PASS
     - +0.162 / 0.00 (sign-off +0.644)
     - +0.069 (sign-off +0.062)
     - 0 (revision C route)
     - 0
     - 707,794 (40,830)
     - :doc:`d1_release_1_5` (revision C with the held clock nets' rule kept: 0 places inside its spacing)
   * - T1
     - f53db65
     - timing comparison of R62 and D1
     - flow +0.158 against sign-off +0.641 (R62)
     - not judged
     - not run
     - not run
     - R62's
     - :doc:`t1_flow_against_signoff` (0.41 ns of the 0.48 ns is the standard-cell Liberty that sign-off read)
   * - G14
     - b2c3b87
     - sign-off, SIGNOFF PASS (platform Liberty)
     - +0.046 / 0.00 (sign-off +0.183)
     - +0.107 (sign-off +0.104)
     - 144 at global route
     - 0
     - 712,266 (41,481)
     - :doc:`g16_release_1_6` (``aln_ready`` 79 um, 59 registers at 14 clock levels)
   * - D4
     - b2c3b87 with the derivative's port gates
     - final layout, port paths
     - +0.199 / 0.00
     - +0.056
     - 23 at global route
     - 0
     - not kept
     - :doc:`g16_release_1_6` (AHB bus 125 um, 32 ports over with a second cell)
   * - G15
     - 91d711a
     - final layout, own checks in part
     - +0.046 / 0.00
     - +0.107
     - 144 at global route
     - 0
     - not kept
     - :doc:`g16_release_1_6` (12 to 13 levels, clk spread 0.222 ns)
   * - G16
     - cce3a72
     - sign-off, SIGNOFF PASS
     - +0.039 / 0.00 (sign-off +0.118)
     - +0.021 (sign-off +0.090)
     - 144 at global route
     - 0
     - 712,286 (41,485)
     - :doc:`g16_release_1_6` (release 1.6, grade; ``aln_ready`` 78 um, 0 of 267 ports over)
   * - R63
     - 994d21a and the record's settings
     - detailed route on R62's global routes
     - +0.162 / 0.00
     - +0.059
     - 46 at global route
     - 0
     - 709,024 (40,892)
     - :doc:`r67_release_1_7` (technology via resistances alone: register mean 1.824 ns, 546 hold cells)
   * - R64
     - 994d21a and the record's settings
     - detailed route on R62's global routes
     - +0.146 / 0.00
     - +0.067
     - 46 at global route
     - 0
     - 711,508 (41,039)
     - :doc:`r67_release_1_7` (offset cell taken out: 1.721 ns, lead 0.786 ns, 694 hold cells)
   * - R65
     - 994d21a and the record's settings
     - detailed route on R62's global routes
     - +0.245 / 0.00
     - +0.079
     - 46 at global route
     - 0
     - 710,704 (40,988)
     - :doc:`r67_release_1_7` (top delay cells faster, latest branch first: 1.776 ns, 642 hold cells)
   * - R66
     - 994d21a and the record's settings
     - detailed route on R62's global routes
     - +0.245 / 0.00
     - +0.078
     - 46 at global route
     - 0
     - 709,871 (40,950)
     - :doc:`r67_release_1_7` (and write register skew: 572 hold cells; sign-off's extraction 1.767 ns)
   * - R67
     - eab4882
     - sign-off, SIGNOFF PASS
     - +0.939 / 0.00 (sign-off +1.021)
     - +0.064 (sign-off +0.084)
     - 45 at global route
     - 0
     - 712,470 (41,014)
     - :doc:`r67_release_1_7` (release 1.7, revision A; mean insertion 1.764 ns on sign-off's extraction, 675 hold cells)
   * - E12
     - eab4882
     - sign-off, SIGNOFF PASS
     - +0.939 / 0.00 (sign-off +1.021)
     - +0.085 (sign-off +0.084)
     - not run
     - 0
     - 715,398 (41,310)
     - :doc:`r67_release_1_7` (release 1.7, revision B on R67; 302 added, 6 removed)
   * - C9
     - eab4882
     - sign-off, SIGNOFF PASS
     - +0.935 / 0.00 (sign-off +1.018)
     - +0.067 (sign-off +0.085)
     - not run
     - 0
     - 712,470 (41,014)
     - :doc:`r67_release_1_7` (release 1.7, revision C on R67; ``ahb_hwdata[1]`` 77 um, 0 of 267 ports over)
   * - G17
     - eab4882
     - sign-off, SIGNOFF PASS
     - +0.058 / 0.00 (sign-off +0.163)
     - +0.092 (sign-off +0.086)
     - 171 at global route
     - 0
     - 710,089 (41,128)
     - :doc:`r67_release_1_7` (release 1.7, grade; ``aln_ready`` 76 um, 0 of 267 ports over)
   * - R69
     - ce30637
     - final layout
     - +0.313 / 0.00
     - not kept
     - 20 at global route
     - 0
     - not kept
     - :doc:`r67_release_1_7` (derivative with the last hold repair at a margin of 0: 39 ports over)
   * - D5
     - eab4882
     - sign-off, SIGNOFF PASS
     - +0.313 / 0.00 (sign-off +0.404)
     - +0.009 (sign-off +0.009)
     - 20 at global route
     - 0
     - 677,985 (39,732)
     - :doc:`r67_release_1_7` (release 1.7, derivative; ``ahb_hwdata[8]`` 154 um)
   * - K1
     - before c3603db (not kept)
     - global route
     - +1.205 / 0.00 at global route
     - -0.091 before repair
     - 718
     - not run
     - 703,719 (40,863)
     - :doc:`k10_compact` (compact derivative, revision A's channels: 267 tracks over in the gap between the map banks)
   * - K2
     - before c3603db (not kept)
     - final layout
     - +0.903 / 0.00
     - +0.062
     - 162
     - 0
     - 705,776 (40,729)
     - :doc:`k10_compact` (channels 100 and 180 um: ``ahb_hwdata[10]`` 158 um, ``map_data[1]`` 118 um)
   * - K3
     - before c3603db (not kept)
     - global route
     - +1.198 / 0.00 at global route
     - -0.088 before repair
     - 204
     - not run
     - 703,192 (40,791)
     - :doc:`k10_compact` (interface band 60 um: 71 tracks over in the map-bank gap)
   * - K4
     - before c3603db (not kept)
     - final layout
     - +0.229 / 0.00
     - +0.082
     - 205
     - 0
     - 705,825 (40,714)
     - :doc:`k10_compact` (``ahb_hwdata`` gates within 90 um: AHB at 126 um, ``map_data[1]`` 110 um)
   * - K5
     - before c3603db (not kept)
     - final layout
     - +0.320 / 0.00
     - +0.083
     - 162
     - 0
     - 710,764 (40,931)
     - :doc:`k10_compact` (north registers aligned by their port pin: 3 ports over)
   * - K6
     - before c3603db (not kept)
     - global route
     - +0.979 / 0.00 at global route
     - -0.043 before repair
     - 795
     - not run
     - 707,680 (41,184)
     - :doc:`k10_compact` (output buffer slots beside the registers: stopped)
   * - K7
     - before c3603db (not kept)
     - initial placement failed
     - not reached
     - not reached
     - not run
     - not run
     - not reached
     - :doc:`k10_compact` (region guiding the map write path: GPL-0301, 198% in the rest)
   * - K8
     - before c3603db
     - final layout
     - +0.229 / 0.00
     - +0.082
     - 205
     - 0
     - 705,825 (40,714)
     - :doc:`k10_compact` (K4 from committed files; reference channel 99.72 um under 100 um, sign-off stopped)
   * - K9
     - before c3603db (not kept)
     - final layout
     - +0.250 / 0.00
     - +0.061
     - 246
     - 0
     - 705,602 (40,722)
     - :doc:`k10_compact` (north output buffers over their registers' Q: 2 ports over)
   * - K10
     - c3603db
     - sign-off, SIGNOFF PASS
     - +0.965 / 0.00 (sign-off +1.028)
     - +0.072 (sign-off +0.068)
     - 131 at global route
     - 0
     - 707,837 (40,918)
     - :doc:`k10_compact` (release 1.8, compact derivative; 2 of 267 ports over, 38,065 counted cells)
   * - G17
     - 053ec40
     - clock reports read again
     - +0.058 / 0.00 (sign-off +0.163)
     - +0.092 (sign-off +0.086)
     - 171 at global route
     - 0
     - 710,089 (41,128)
     - :doc:`g17_sram_lead` (the grade's SRAM lead, 1.164 to 1.203 ns, traced to the routed balance's step)
   * - R68
     - b160e55
     - sign-off, SIGNOFF PASS
     - +0.608 / 0.00 (sign-off +0.691)
     - +0.059 (sign-off +0.053)
     - 43 at global route
     - 0
     - 711,820 (41,111)
     - :doc:`r68_release_1_9` (release 1.9, revision A on the changed reset structure; 735 hold cells, ``map_data[0]`` 108 um)
   * - E13
     - b160e55
     - sign-off, SIGNOFF PASS
     - +0.613 / 0.00 (sign-off +0.695)
     - +0.073 (sign-off +0.069)
     - not run
     - 0
     - 714,667 (41,399)
     - :doc:`r68_release_1_9` (release 1.9, revision B on R68; 292 cells added, moved or resized)
   * - C10
     - b160e55
     - sign-off, SIGNOFF PASS
     - +0.591 / 0.00 (sign-off +0.672)
     - +0.059 (sign-off +0.053)
     - not run
     - 0
     - 711,820 (41,111)
     - :doc:`r68_release_1_9` (release 1.9, revision C on R68; snapshot crossing on ``spare_flop_ahb_tied_1``)
   * - G18
     - b160e55
     - sign-off, SIGNOFF PASS
     - +0.020 / 0.00 (sign-off +0.089)
     - +0.044 (sign-off +0.047)
     - 95 at global route
     - 0
     - 709,723 (41,080)
     - :doc:`r68_release_1_9` (release 1.9, grade)
   * - D6
     - e772e8f
     - sign-off, clock check failed
     - +0.409 / 0.00
     - +0.069
     - 27 at global route
     - 0
     - not kept (39,598)
     - :doc:`r68_release_1_9` (a ``buf_2`` clock leaf at 150.31 ps against 150 ps at the typical corner)
   * - D7
     - b160e55
     - sign-off, SIGNOFF PASS
     - +0.409 / 0.00 (sign-off +0.497)
     - +0.069 (sign-off +0.057)
     - 27 at global route
     - 0
     - 678,090 (39,598)
     - :doc:`r68_release_1_9` (release 1.9, ref1k derivative; the leaf at ``buf_4``, 2 port paths with a second buffer)
   * - K11 to K15
     - 4c86d46 (not kept)
     - global route
     - not routed
     - not judged
     - 866 to 1,732
     - not run
     - not kept
     - :doc:`r68_release_1_9` (new runs of the compact outline, 283 tracks over in the map-bank gap)
   * - K16
     - 590d708 (not kept)
     - global route
     - not routed
     - not judged
     - 697
     - not run
     - not kept
     - :doc:`r68_release_1_9` (the final netlist in the compact outline, not routed)
   * - K17
     - e772e8f
     - sign-off, electrical check failed
     - +0.621 / 0.00
     - +0.075
     - not run
     - 0
     - not kept
     - :doc:`r68_release_1_9` (ECO on K10 with loads on the ``rst_n`` port net)
   * - K18
     - b160e55
     - sign-off, SIGNOFF PASS
     - +0.454 / 0.00 (sign-off +0.489)
     - +0.076 (sign-off +0.072)
     - not run (K10: 131)
     - 0
     - 708,278 (40,925)
     - :doc:`r68_release_1_9` (release 1.9, compact derivative, K10 with the change by ECO; 38,124 counted cells)
