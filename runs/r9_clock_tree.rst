R9 to R17: the clk tree designed for the floorplan
==================================================

At R5 the tree builder gave the ``clk`` registers arrivals from 1.750 to 2.562 ns at the slow corner (0.813 ns of
spread) through ten or eleven levels. It clustered leaves by distance alone, so a leaf could serve registers on both
sides of a macro, and it added single-load ``buf_1`` and ``buf_2`` stages where it balanced long branches.

The tree is now built by the flow's own script (``flow/clock_tree.tcl`` with ``flow/trees.tcl``):

* Sinks are found by query: the registers on ``clk`` and behind each of its 14 clock gates. The SRAM clock pins get a
  tree of their own from a root beside the clock port, with delay cells to put them ahead of the registers.
* Leaves hold up to eight registers (six within reach of the raw read mux, leaving revision B its free slots) and are
  grouped by recursive halving along the wider side, into nearly equal groups.
* Leaves and the level above them keep to one band between macro rows, so no leaf serves both sides of a macro.
* Every gated domain is built to the depth of the largest (the resampler's, four levels), and the clock gate stands
  where a buffer stands for the free registers, so every register sees the same number of stages.
* Siblings are balanced height by height from the leaves up: an early child gets the largest delay cell that does not
  overshoot the latest sibling. Then, from the top down, every branch whose latest register is still more than
  0.03 ns early against the latest register of all is padded with the largest delay cell that keeps it no later.
  Both are done on placement estimates at the tree, and again on the global routes.
* The tree is routed on Metal4 and Metal5 only (0.6 ohm/um, against 2.5 on Metal2 and 8.5 on Metal1), so that its
  wire delays follow its lengths.

``hclk`` keeps the tree builder's tree. The project's clock script (``make clock-figures``) reports spread, insertion
delay and levels per clock, mode and corner from the final layout and fails over the targets.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` spread, slow (ns)
     - SRAM pins ahead (ns)
     - setup / hold (ns)
   * - R5
     - tree builder
     - 0.813
     - 0.666 to 0.726
     - +0.403 / +0.053 (sign-off)
   * - R9
     - designed tree, balanced on placement estimates
     - 0.718
     - 0.600 to 0.687
     - +0.042 / +0.101 (flow)
   * - R10
     - routed on Metal4 and Metal5, balanced again on the global routes
     - 0.348
     - 0.863 to 0.938
     - +0.932 / +0.135 (sign-off)
   * - R11
     - raw read mux fence at the corridor's width
     - 0.288
     - 0.998 to 1.024
     - +1.673 / +0.085 (sign-off)
   * - R12
     - tie nets left to repair, SRAM aim 0.75 ns
     - 0.316
     - 1.008 to 1.025
     - +0.862 / +0.015 (flow)
   * - R13
     - top-down padding on estimates and routes
     - 0.197
     - 1.027 to 1.046
     - +1.687 / +0.045 (flow)
   * - R15
     - padding only for branches 0.06 ns early
     - 0.269
     - 0.878 to 0.901
     - +0.944 / +0.016 (flow)
   * - R17
     - R13 with held scan_en and reset trees (closing run)
     - 0.223
     - 1.029 to 1.051
     - see the closing record

R9 showed that placement estimates do not hold for the upper branches: the global router took them onto Metal2 and
Metal3, and branches that were balanced on the estimate came out up to 0.7 ns apart. A trial of R10's balance that
took the nearest delay cell even past the latest sibling diverged (1.589 ns of spread, not kept), since each
overshoot became the new latest sibling one level up.

Figures from R17 (``make clock-figures``)::

    mode   corner  clock     sinks  min    mean   max    spread  levels
    func   slow    clk       5224   2.235  2.350  2.458  0.223   12-15
    func   slow    hclk      243    0.441  0.487  0.523  0.081   3-3
    func   slow    clk SRAM  9      1.029  1.042  1.051          7-7
    func   typ     clk       5224   1.408  1.477  1.531  0.123   12-15

The spread is met at the price of insertion delay and cells. The mean ``clk`` arrival at the slow corner rose from
1.842 ns (R5) to 2.350 ns, the levels from 10 to 11 to 12 to 15, and the tree holds 854 buffers and 579 balance and
padding cells (179 at the tree, 400 on the routes), 1,455 cells with the SRAM tree against the tree builder's 1,168.
Insertion delay and levels have no target of their own here; the port budgets count from the mean clock arrival, so
they follow it. Each run is deterministic: R13's settings gave the same layout twice, and R17 came out byte for byte
the same in two build folders. The spread still moves by up to 0.07 ns between placements that differ only slightly
(R13, R15, R17), so the margin to 0.30 ns is about that.
