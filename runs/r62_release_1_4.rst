R62, E11, C7 and G13: release 1.4
=================================

Release 1.4 puts a pool of spare cells into the base layers of revision A and of the 150 MHz grade, and adds revision
C, revision B's edge clamp made as a metal-only change of revision A's routed database. R62 is revision A, E11
revision B's placement ECO on R62, C7 revision C on R62, and G13 the grade. Each layout was built by the flow scripts
of this release in the working build folder (``make flow-signoff``, ``make revb-layout``, ``make revc-layout``,
``make grade-layout``), and copied to a frozen folder of its own (``build/r62_flow``, ``build/e11_eco``,
``build/c7_revc``, ``build/g13_flow``) before it was signed off, so that later runs could not touch it. Excerpts are
in ``runs/r62/``, ``runs/e11/``, ``runs/c7/`` and ``runs/g13/``.

What changed against release 1.3
--------------------------------

* The pool stage (``flow/spare_pool.tcl``) places the grid clusters and the site flops after the first global
  placement, before the scan stitch, so the flops are links of the chains and sinks of the clock tree. The allotments
  are placed in the detailed placement stage among the tap registers and beside the AHB register file. Every spare is
  fixed on a free site at once and held; the spare flops are left open to the stitch and the tree, and their larger
  size is barred from repair.
* Spares keep clear of the port registers' rows and the AHB strip, and of the room on the right of each fixed register
  that repair sizes it into. R60 had four clusters among the north port registers and the AHB allotment in the west
  strip: 71 of 267 ports were over their limits. G12 had an AHB port buffer in a register's room, which a resize at
  6.667 ns took over (overlap at fill).
* A reset tree that reaches spare flops keeps a free slot on every buffer (fanout seven). A clock gate's copy, and a
  new register of revision B, take the nearest ``scan_en`` net with room, since the spare flops fill the leaves (R61:
  two leaves at 9 and 10 loads).
* The repairs hold the paths into the tap registers to the clock period less 3.05 ns (a maximum delay set by the flow
  alone while it repairs); the final reports record the margin.
* The surplus stage mends with setup repair a path that its removal took under the global route's margin (G12: the
  map fitter adder from +0.321 to +0.038 ns), and never removes or sizes a spare. Revision B's ECO takes no spare tie
  and no spare as a chain neighbour (E10 tied ``cfg_edge_clamp``'s reset to a spare tie, which the pool report failed).
* The clock figures hold each level to a level count: 10 at 115 MHz, 13 for the grade.

The pool
--------

``make spare-pool`` on R62 (``runs/r62/spare_pool.txt``):

.. list-table::
   :header-rows: 1

   * - part
     - groups
     - gates
     - flops
     - ties
   * - grid clusters
     - 78
     - 1,014
     - 78
     - 390
   * - allotments
     - 21
     - 608
     - 0
     - 189
   * - flop sites
     - 3
     - 0
     - 12
     - 6
   * - all
     - 102
     - 1,622
     - 90
     - 585

The pool holds 2,297 cells, 5.6% of the 40,830 placed; the grid alone is 1,482 cells (3.6%). The farthest standard
cell from its nearest cluster is ``input6733``, 133.7 um from ``g26``. Of the 548 spares of the tap allotment, 394
stand within 20 um of a tap register and all within 65 um: the allotment groups are placed at the centroid of four tap
registers, before legalization moves those registers. Every spare tie has a free slot, and the spare flops' reset
leaves have one or two. Placed cells less the transition-limit class (841) and the spare classes: 37,692, within the
cap of 38,000. Functional ties stay at 827.

Tap margin
----------

Revision B's change cost the paths into the tap registers 2.78 ns in release 1.3 (+3.03 ns in R58, +0.24 ns in E8),
not the 0.65 ns by which its worst path overall moved. The repairs of R62 held those paths to 8.695 - 3.05 ns; the
final reports read +4.275 ns on them (flow's extraction), and +0.979 ns in E11 and +0.994 ns in C7. The worst path of
all three revisions is the map fitter's slope product (flow +0.158 ns, sign-off +0.641 ns at R62).

Revision C
----------

The patch is revision B's (``build/eco/patch.tcl``): 268 new gates, 3 new registers, 82 pins moved, 7 gates that the
placement ECO sweeps. Mapped onto the pool's masters with every other cell barred, and buffered above four loads, it
becomes 365 cells (``runs/c7/mapping.txt``): 68 ``inv_1``, 67 ``a21o_1``, 57 ``o21ai_1``, 55 ``nand2_1``,
52 ``a21oi_1``, 36 ``buf_2``, 19 ``or2_1``, 10 ``nor2_1``, 1 ``mux2_1``. The assignment took 393 spares: 339 of the
allotments, 51 of grid clusters, and three flops, ``spare_flop_ahb_reset_0`` for ``ctrl_edge_clamp`` (reset on
``hresetn``), ``spare_flop_ahb_tied_0`` for ``snapshot_data[49]`` and ``spare_flop_core_tied_1`` for
``cfg_edge_clamp``. Revision A nets that the patch took over eight loads moved loads behind spare buffers. 1,324 pins
were reconnected; 825 nets have other pins.

The route took seven runs to close:

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - violations left
     - change for the next
   * - C1
     - 849
     - 31 (16 shorts with held nets)
     - global route sets no track aside for wires to come
   * - C2
     - 849
     - 27
     - held nets that a violation names are taken into the next round
   * - C3 to C5
     - 964 to 1,044
     - 2, then 1 (Metal1 spacing between two used spares' pins), 1 antenna
     - held signal nets over the used spares taken first (the base route left the spares' open outputs no way in);
       other seeds and off-track wires changed nothing
   * - C6
     - 1,045
     - 1 spacing, 2 antenna
     - the spare whose A1 pin abuts a used ``buf_8``'s output kept out of the pool (``flow/revc_avoid.txt``)
   * - C7
     - 1,049 in two rounds
     - 0 router, 0 antenna, 1 loop
     - loops counted apart from opens

C7 reroutes 1,049 nets: the 825 with other pins, 223 held signal nets over the used spares and one that a violation
named; no clock net. ``make revc-held-nets`` compares the other 38,811 nets, every cell and fill cell, the pins and the
grid with R62 and finds them equal (1,036 of the 1,049 nets have other wires). The one loop is on ``_21530_``, a
rerouted neighbour: redundant metal of one net. The masks that change, from ``make revc-mask-diff``: Metal1 to
Metal5 and Via1 to Via4; every base layer and TopMetal1 are equal.

The patch paths on C7's extraction (``make revc-patch-paths``): 86 ends, setup +0.994 ns at the slow corner, hold
+0.221 ns at the fast one, no hold fix needed. Spares left after revision C, by master and site, are in
``runs/c7/spare_pool.txt``: 87 flops (2 at the AHB site, 3 at the core site, 4 in the channel, 78 in clusters) and
1,233 gates.

The grade
---------

G13 carries the same pool. Its port paths: 1 of 267 over, ``aln_ready`` at 109 um (first gates 105 um from the pin),
listed in ``signoff/pending``; ``rst_n`` (92 um) and ``aln_data[63]`` (73 um), over in G11, pass. Its clock has 12 to
13 levels against the grade's own target of 13, which the plan derives from the five delay cells of the 1.2 ns SRAM
offset ahead of the register tree; spread 0.183 ns, mean insertion 2.277 ns. Placed cells less the transition-limit
(814) and spare classes: 37,951. The tap margin is not applied to the grade, since revision C is made on revision A
at 115 MHz only.

AHB response path
-----------------

``make response-path`` on R62 (``runs/r62/response_rdata.txt``): the 32 ``response_rdata`` registers' output nets
carry at most 0.591 ns of transition at the slow corner, and their worst setup slack is +6.397 ns against the 7.995 ns
bound of the crossing. Three nets detour (1,203 to 1,273 um for a 594 to 597 um half-perimeter). Unlike the write-data
chain of release 1.3, which was at 292.5 of 300 fF and over the transition limit, the path has margin on every limit,
so it was left as it is.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - with ``--record``
     - with ``--release``
     - setup, hold (ns)
     - power (mW)
   * - ``saltation``
     - R62
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +0.641, +0.062
     - 24.897
   * - ``saltation_revb``
     - E11
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +0.640, +0.067
     - 24.938
   * - ``saltation_revc``
     - C7
     - SIGNOFF PASS, 30 passed; cells added, removed, moved and resized 0, 1,036 nets rerouted
     - SIGNOFF PASS, 31 passed
     - +0.641, +0.062
     - 24.947
   * - ``saltation_150``
     - G13
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +0.312 at 6.667 ns, +0.118
     - 30.287 (no goal)

Revision B's leaves
-------------------

Every ``clk`` leaf of revision A where revision B may add a register keeps at most six loads, and the final reports
fail on one over. R62 has 76 such leaves, none over six. E11's new registers take those slots, and its final reports
count 112 such leaves, none over the Liberty's eight (``runs/r62/final_summary.txt``, ``runs/e11/final_summary.txt``).

Release check
-------------

Release 1.4 keeps release 1.2's outline, pins and supply pins on all four levels. Revision A's base layers change,
since they now carry the spare pool, so a chip takes release 1.4's GDS, timing models and netlists of each level.

The clean-clone ``make signoff`` of f699e20 took 52 minutes, with the four sign-offs side by side. It rebuilt all four
layouts byte for byte (the same DEFs as R62, E11, C7 and G13) and ended ``SIGNOFF PASS saltation: 29 passed``,
``SIGNOFF PASS saltation_revb: 30 passed``, ``SIGNOFF PASS saltation_revc: 30 passed`` (frozen check: 0 cells added,
removed, moved or resized) and ``SIGNOFF PASS saltation_150: 29 passed`` (the lock comparison is not applicable
outside the working tree). Every own check passed but the three listed misses (functional tie cells, and one port path
each of the grade and revision C):

* the final layouts equivalent to their RTL, revision C's to revision B's
* all eight chains shifted on each level, and no unknown control output
* the abstracts equal to release 1.2's
* the pool report passing on every level, with revision B's spares untouched
* revision C's held nets and masks

CI on a fresh clone of 637ea20 with an empty HOME passed 9 of 9 steps in 7.7 minutes, the pool report at placement and
revision C's stop on a pool without its tap allotment included.

What failed or was not run
--------------------------

* Revision C's port path ``ahb_hwdata[1]``: 178 um against the AHB limit of 150 um, since the patch's gate that now
  reads the bit stands on the nearest free spare, in the AHB allotment, which keeps 40 um clear of the AHB strip. No
  spare was planned within the strip's reach. Listed in ``signoff/pending``.
* The grade's ``aln_ready`` port path (109 um), listed.
* Functional tie cells stay at 827 against 800, for the cause in R34's record.
* The tap allotment's join spares stand up to 65 um from the tap registers, not within about 20 um (394 of 548 are).
* The spare flops are not held by dont-touch, since the stitch and the tree connect them; repair is kept off them by
  barring their larger size, and the pool report fails on any change.
* Held clock nets lose their wider spacing rule in the scratch route; the router warns of new wires inside that
  spacing at six places of C7. The technology rules and sign-off's routing check hold.
* E9 (the ECO on R60) stopped on a full ``scan_en`` leaf; E10 tied a reset to a spare tie and was replaced by E11.
* Cells by class were not taken from C7's folder: its cells are R62's (sign-off's frozen check: none added, removed,
  moved or resized), but its folder lacks the surplus stage's verdicts, so the buffer causes there would count the
  transition-limit class at 154 cells instead of R62's 841. ``make buffer-causes`` still runs on revision B without
  the patch's cells in its families, as in release 1.3 (51 of them unclassified), so E11's cells are given in total.
* The clean-clone ``make signoff`` was restarted twice after faults that it would have met in revision C's own
  checks (the parasitic check on unloaded outputs, the chain list). A clone of 00811e0 then rebuilt the same layouts
  and passed revisions A and B and the grade, but failed revision C's record comparison, since its row of
  ``runs/signoff.csv`` was committed after that commit. The release check above is the clone of f699e20.
