R18 to R33: ties, clk tree, hold and scan order for release 1.1
===============================================================

These runs took R17's flow to the closing run R34 (:doc:`r34_release_1_1`). R18 to R24 use the RTL of release 1.0,
R25 on the gated RTL. Each run is the whole flow from synthesis, deterministic at eight threads, judged on its final
reports and ``make clock-figures``; R29 to R31 repeat only the routing stages of R28. None of them was signed off,
and their folders were not kept. Figures are the flow's, at the slow corner for setup and the clock, the fast for hold.

Ties
----

R17's 2,363 ties served 6,602 constant pins. The placement stage split the two tie nets into groups of four, and
repair then merged neighbours (333 cells) and split them again by wire (1,064 added), leaving 1,414 ties with a
single load. At R18 the ties are grouped by eight, by the place of each pin (an SRAM pin by its own place, not the
macro's), and each tie is held with its net: 826 ties, which repair leaves as they are. Tying the SRAM BIST address,
data and mask pins to the functional nets instead would have removed 847 constant pins, but a side run of R25 showed
them as unconstrained endpoints in the flow's check, and it was dropped.

clk tree
--------

R17's tree reached 2.35 ns through 12 to 15 levels. Its paths showed where the time went: each clock gate drove a
wire to its domain's top buffer (0.30 to 0.44 ns for an ``slgcp_1``), a single root and a single level above the
domains added two stages, and 579 delay cells padded the early branches up to the latest.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mean / spread (ns)
     - levels
     - balance cells
     - hold cells
     - placed cells
   * - R18
     - ties by eight, held
     - not measured
     - not measured
     - 579
     - not counted
     - 40,355
   * - R19
     - gates beside their domains' tops, top buffer at the port, gate copies, sizing before delay cells, no padding
     - 1.726 / 0.333
     - 6 to 9
     - 39
     - 872
     - 39,335
   * - R20
     - padding down to the leaves, tolerance 0.10 ns
     - 1.801 / 0.207
     - 7 to 10
     - 620
     - 1,076
     - 40,118
   * - R21
     - delay cells of the tree stage removed at global route, balanced there alone, padding above the leaves' parents
     - 1.737 / 0.295
     - 7 to 9
     - 44
     - 1,151
     - 39,980
   * - R22
     - SRAM tree of the flow's own, three levels, aim 0.90 ns
     - not measured
     - not measured
     - not counted
     - 1,777
     - 40,282
   * - R23
     - scan chains ordered by clock leaf, builder's SRAM tree again
     - 1.738 / 0.210
     - 7 to 9
     - 41
     - 807
     - 39,608
   * - R24
     - bank hold margin 0.05 ns, as for registers
     - 1.733 / 0.248
     - 7 to 9
     - 44
     - 645
     - 39,210
   * - R25
     - gated RTL (41 gates), one top buffer
     - 1.901 / 0.217
     - 6 to 11
     - 34
     - 974
     - 38,914
   * - R26
     - two top buffers at the port
     - 1.885 / 0.399
     - 6 to 10
     - 41
     - 670
     - 38,609
   * - R27
     - upper buffers kept at buf_8 or buf_16 in sizing
     - 1.646 / 0.325
     - 6 to 10
     - 40
     - 1,329
     - 38,921
   * - R32
     - trim on the extracted wires, hold repaired once after it with delay cells
     - 1.753 / 0.138
     - 8 to 11
     - 62
     - 793
     - 38,407
   * - R33
     - at most one delay cell ahead of a child
     - 1.807 / 0.174
     - 8 to 9
     - 53
     - 724
     - 38,328
   * - R34
     - a top buffer for each upper branch
     - 1.659 / 0.200
     - 7 to 8
     - 52
     - 844
     - 38,160

What the runs showed:

* R19: a gate placed at its domain's top buffer takes 0.2 ns, like the buffer that stands in its place on the free
  branches. A gate whose domain needs four levels (resampler 813 registers, map fitter 578) is copied, on the same
  clock, enable and test enable, so every domain fits three, and the tree is six levels deep before balancing.
* R20: padding every branch up to the latest register took hundreds of cells at the leaves, and the mean with it.
  Padding now stops above the leaves' parents.
* R21 and R28: balance on one estimate does not hold on the next. The global route moved branches by up to 0.1 ns
  against the placement estimate, and the extraction moved a third of the domains by 0.11 to 0.16 ns against the
  global route (one long upper net, 0.652 ns on the estimate and 0.519 ns extracted). The tree is therefore balanced
  again on the global routes, its earlier delay cells removed first, and trimmed once more on the extracted wires.
* R25 to R27: with 45 domain roots one top buffer at the port drove 0.59 pF, and sizing stepped an early top down to
  buf_4 (0.45 ns, then 0.75 ns for the buffer below it). The buffers above the leaves' parents now keep to buf_8 and
  buf_16, and each upper branch has a top buffer of its own at the port (R34). Two tops a branch pair (a side run of
  R33) gave a mean of 1.589 ns but left the SRAM pins only 0.628 ns ahead: the SRAM tree's arrival bounds how fast the
  register tree may be.
* R32: stacked delay cells from several balancing rounds took a branch to 11 levels. A child now has one delay cell
  at most, which takes a larger cell when it must delay more.

Hold
----

Hold cells went to four places at R17: scan inputs (528), SRAM data inputs (279), SRAM address inputs (54) and
output ports.

* Scan inputs: with the chains ordered by clock leaf (R23), the shift paths between leaves fell from 3,194 to 943, and
  the scan input hold cells from about 450 to about 100.
* SRAM data inputs: the bank's data hold time is 0.36 to 0.41 ns at the fast corner for a sharp edge, and the tree
  of R34 keeps the SRAM clock 0.32 to 0.33 ns ahead there. The lower insertion delay that release 1.1 asks for takes
  fast-corner offset away, so every data input of a written bank needs a cell. A wider margin for the bank inputs
  (0.10 ns, R23) took 583 cells, 0.05 ns (R24) 328 on the old RTL. A three-level SRAM tree of the flow's own (R22)
  gave more offset at the slow corner but less at the fast one, since its longer wires scale less than cells.
* Repair buffers against delay cells: with small buffers allowed, the repair after the trim added 1,122 cells (R30);
  with delay cells alone 619 (R31). A bank's data hold time rises as the edge into it gets sharper, so a small
  buffer could undo part of its own delay.
* Hold repaired after each tree change: at R29 the trim after a hold repair left 383 more cells to add; hold is
  repaired once, after the trim, since R30.

The target of 600 hold cells is not met (844 at R34, 577 of them on SRAM data inputs).
