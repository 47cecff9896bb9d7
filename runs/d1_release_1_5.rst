D1 to D3 and C8: release 1.5
============================

Release 1.5 adds the derivative ``saltation_ref1k``, revision A's function with the four cores' references in two
1024x64 macros (``u_ref01``, ``u_ref23``), seven SRAMs on a smaller outline. D1 is its layout, built by
``make ref1k-layout`` from commit 1cba85b in ``build/ref1k``; D2 and D3 were attempts on its one port path miss. C8 is
revision C rebuilt with the held clock nets' spacing kept in its scratch route. Excerpts are in ``runs/d1/`` and
``runs/c8/``.

The derivative
--------------

The flow is revision A's, with the level's settings (``flow/settings_ref1k.tcl``): the macro rows, the outline of
4,364 sites by 411 rows, the pin table 16 rows lower, the first TopMetal1 stripe 40 um from the core edge and four
strap pairs. The RTL is revision A's with ``SALTATION_REF1K`` set in its synthesis and design file.

Sign-off on D1 (``runs/d1/signoff_summary.txt``, ``runs/d1/signoff_items.txt``)::

    SIGNOFF PASS saltation_ref1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C: 0.51458 ns, u_map_fitter/step[0] to u_map_fitter/slope_product[26]
    hold/func/fast_1p32V_m40C: 0.079155 ns, u_ref01/wdata_q[41] to u_ref01/u_macro/A_DIN[41]
    total: 25.27 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VSS: 0.28975 % (at most 3)

With ``--release`` the same layout gives ``SIGNOFF PASS saltation_ref1k: 30 passed``
(``runs/d1/signoff_release_summary.txt``).

Plan figures against D1:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - D1
   * - outline
     - 4,364 sites by 411 rows, 1.348:1, die 3,333,601 um2
     - as planned (layout targets, sign-off's die area goal)
   * - north pins in the top row's corridor
     - 823.10 to 1,240.90 um inside 804.56 to 1,251.52 um
     - as planned; 175 of 175 at release 1.2's x (``make ref1k-pin-check``)
   * - utilization after placement
     - about 53%
     - 52.9% placed, 53.9% final
   * - reference read, slow corner
     - 0.44 ns + the lead for register setup and wire
     - +1.122 ns at ``u_ref23``'s read register (flow extraction), lead 0.928 ns
   * - SRAM clock lead
     - at least 0.63 ns, aim 0.85 ns routed
     - 0.864 to 0.928 ns
   * - spare pool
     - revision A's rules, grid count by area
     - 68 grid clusters (884 gates, 68 flops), 21 allotment groups (608 gates), 12 site flops; farthest logic 145 um

Against the targets, D1 meets every one but the AHB port wire of ``ahb_hwdata[8]`` (154 um against 150 um):

.. list-table::
   :header-rows: 1

   * - target
     - D1
   * - setup, hold, every corner and mode
     - +0.515 ns, +0.079 ns
   * - transition
     - 0.859 ns worst
   * - port paths
     - 1 of 267 over: ``ahb_hwdata[8]`` 154 um
   * - clock: spread, mean insertion, levels
     - 0.198 ns, 1.656 ns, 7 to 9
   * - hold cells
     - 253
   * - placed cells less transition-limit (799) and spare (2,107) classes
     - 36,755
   * - functional ties
     - 757
   * - power, workload
     - 25.27 mW
   * - static drop, VDD and VSS
     - 0.100% and 0.290%
   * - frame
     - 114,050 cycles
   * - scan shift, four-state, equivalence, pool report
     - pass (``make ref1k-own-checks``; sign-off's equiv)

The functional ties meet their target here, unlike revision A's 827: the derivative has two SRAMs fewer, and their
tied BIST pins went with them.

Comparison with revision A
--------------------------

R62 against D1, both from the flow's final extraction at the slow corner unless sign-off is named:

.. list-table::
   :header-rows: 1

   * - figure
     - R62 (revision A)
     - D1 (derivative)
   * - die
     - 2,122.56 x 1,636.74 um, 3,474,079 um2
     - 2,114.88 x 1,576.26 um, 3,333,601 um2
   * - core
     - 2,102.40 x 1,614.06 um, 3,393,400 um2
     - 2,094.72 x 1,553.58 um, 3,254,300 um2
   * - macros
     - 9, 1,149,694 um2
     - 7, 1,077,176 um2
   * - standard cell area
     - 707,794 um2
     - 676,644 um2
   * - synthesized cells
     - 33,125
     - 32,642
   * - placed cells
     - 40,830
     - 39,661
   * - registers
     - 5,476
     - 5,194
   * - clock tree, ``clk`` and ``hclk``
     - 994 and 68
     - 930 and 64
   * - hold repair
     - 484
     - 253
   * - functional ties, spare ties
     - 827, 585
     - 757, 535
   * - spare cells
     - 1,712
     - 1,572
   * - power, workload, typical (sign-off)
     - 24.897 mW
     - 25.27 mW
   * - power func typical, shift typical, func fast (flow)
     - 21.103, 23.058, 26.002 mW
     - 21.530, 20.754, 26.624 mW
   * - SRAMs' share in the same three
     - 3.891, 5.832, 5.019 mW
     - 4.884, 4.555, 6.321 mW
   * - signal wire
     - 2,771.7 mm
     - 2,521.0 mm
   * - worst setup, reference read class (SRAM read)
     - +1.974 ns
     - +1.122 ns
   * - SRAM input, port, wire classes
     - none within 5 ns, +1.679, +2.135 ns
     - +4.245, +1.526, +1.605 ns
   * - logic (map fitter multiply)
     - +0.158 ns (sign-off +0.641 ns)
     - +0.004 ns (sign-off +0.515 ns)
   * - SRAM clock lead, 512x64 and 256x32
     - 0.902 to 0.923 ns, 0.923 ns
     - 0.864 to 0.874 ns, 0.872 to 0.877 ns
   * - SRAM clock lead, 1024x64
     - none
     - 0.928 ns

The reference read class loses 0.85 ns, as the macros' read data predict (0.86 ns later), and is still no longer the
worst class. The two 1024x64 macros draw more power in the workload than four 512x64 ones (4.884 against 3.891 mW for
all SRAMs), since each access reads a larger array; scan shift draws less, with two macros fewer clocked by scan
flops. The setup paths by class come from ``make path-classes`` with a margin of 5 ns (``runs/d1/path_classes.txt``,
``runs/d1/path_classes_r62.txt``).

The port path miss
------------------

``ahb_hwdata[8]`` drives four write multiplexers of AHB registers (three configuration registers and the access
command). The registers stand in the AHB strip within 60 um of the west edge, but the multiplexers stood 20 to 45 um
further east (x 55 to 79 um), pulled by their selects from the address decode, and the route to the farthest took
154 um. Revision A has the same bus at up to 143 um (R62), so this is the same structure near its limit.

* D2: the gates that the AHB inputs drive were guided into the strip (a region within 66 um of the west edge, derivative
  settings only). The AHB bus came to 127 um at worst, but the region closed the strip to other cells, and the reset
  inputs' other loads moved out: ``rst_n`` 151 um, ``hresetn`` 104 um, and ``aln_data[63]`` 114 um by a detour.
* D3: the reset inputs' gates joined the region. ``rst_n`` stayed at 147 um (its AHB status gate 170 um above the pin),
  ``hresetn`` 110 um, ``aln_data[11]`` 103 um, and ``sig_ready`` took a second buffer.

The attempts' change is kept as ``runs/d1/west_gate_region.patch`` (D3; D2 without the reset inputs), with
``set west_gate_reach 66.0`` in the derivative's settings. Both attempts fixed the bus and broke others, so D1 stands and the miss is listed (``ref1k_port_paths`` in
``signoff/pending``). A third attempt, holding only the multiplexers next to their registers after placement, was not
made.

Revision C's held clock nets (C8)
---------------------------------

Revision C's scratch route held every unchanged net as special wiring, which in DEF carries no non-default rule. The
12 clock nets with a rule (``hclk``, ``clk_sram`` and their tree nets) so lost their wider spacing (0.37 to 0.56 um
against the LEF's 0.18 to 0.21 um), and the router's final check on C7 warned of metal inside it at 8 places (the
release 1.4 record counted six in an earlier round). A count of our own on C7's DEF found five net pairs, for example
``clknet_1_1_0_hclk`` beside ``net7599`` on Metal4 at 0.28 um.

Held nets with a rule now stay regular nets in the scratch session, with their wires, their rule and dont-touch, and
the splice fails if any of their wires moved. Blockages of the rule's width also gave 0 places, but the router then
counted 402 false violations between each clock wire and its own blockage, so they were dropped. The flow writes the
router's count to ``reports/revc_rule_spacing.txt`` and fails on any place, on a missing or cut log and on a reworded
warning (``make test-revc-rule-spacing``, which also fails on C7's log with 8 places)::

    revc rule spacing: 0 places where metal lies inside a held net's non-default spacing
    SIGNOFF PASS saltation_revc: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - C7
     - C8
   * - places inside a clock rule's spacing
     - 8
     - 0
   * - nets routed, rerouted, clock nets among them
     - 1,049, 1,036, none
     - 1,049, 1,036 (the same list), none
   * - routed wire of the changed nets
     - 125,342.0 um
     - 125,323.2 um
   * - sign-off setup, hold, power
     - +0.641 ns, +0.062 ns, 24.947 mW
     - +0.644 ns, +0.062 ns, 24.952 mW
   * - patch paths setup, hold (flow)
     - +0.994 ns, +0.221 ns
     - +1.085 ns, +0.220 ns
   * - frozen check, held nets, masks
     - 0 cells changed; pass; Metal1 to Metal5 and Via1 to Via4
     - the same

Sign-off's own routing check notes that nets with a rule were held to the LEF's spacing, so the flow's count is the
only check of it. ``--release`` also passed (31). C8 was built by ``make revc-layout`` from the files of commit
987bb5b.

Release check
-------------

Release 1.5 adds the derivative (D1) and rebuilds revision C as C8. Revisions A and B and the grade are release 1.4's
layouts, R62, E11 and G13, built from release 1.4's files and rebuilt byte for byte from this release's, since the
derivative's RTL stands behind its define. Revisions A, B and C and the grade keep release 1.2's outline and pins, and
the derivative has its own. drc ran the kit's main and extra rules on every level.

The clean-clone ``make signoff`` of 10e9870 took 99 minutes, with four sign-offs at a time (and, for its last
55 minutes, three ``--release`` runs of the working tree beside it). It rebuilt all five layouts byte for byte (the
same DEFs as R62, E11, C8, G13 and D1) and ended ``SIGNOFF PASS saltation: 29 passed``,
``SIGNOFF PASS saltation_revb: 30 passed``, ``SIGNOFF PASS saltation_revc: 30 passed``,
``SIGNOFF PASS saltation_150: 29 passed`` and ``SIGNOFF PASS saltation_ref1k: 29 passed`` (the lock comparison is not
applicable outside the working tree). Every own check passed but the four listed misses, the functional tie cells of
revisions A, B and C and the grade, and one port path each of the grade, revision C and the derivative.
``signoff run --release`` on those rebuilt layouts, from the working tree at the same commit, passed on revisions A, B
and C and the grade (30, 31, 31 and 30 passed), and on D1 (30) in the working build.

An earlier clean clone of 6003dbb ran the five sign-offs side by side and ran out of memory, which killed revision B's.
The other four passed, and all five layouts were the same. CI on a fresh clone of 6003dbb with an empty HOME passed
11 of 11 steps in 12.1 minutes, while that clean-clone run was going.

Checks seen to fail
-------------------

* ``make ref1k-pin-table`` failed on the committed table with one pin moved by one row (cmp: line 288 differs).
* ``make test-ref1k-pin-check``, ``make test-ref1k-layout-targets``, ``make test-ref1k-abstract-reference``,
  ``make test-ref1k-equivalence`` and ``make test-ref1k-mutants`` each pass only when their bad inputs fail.

Not run
-------

The flow's congestion map was not read for D1 beyond the global route's overflow (17 tracks, against 46 in R62), and
the map fitter's logic path was not worked on, since sign-off leaves it +0.515 ns.
