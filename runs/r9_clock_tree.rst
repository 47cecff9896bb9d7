R9 to R12: the clk tree designed for the floorplan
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
  overshoot the latest sibling. This is done on placement estimates at the tree, and again on the global routes.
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

R9 showed that placement estimates do not hold for the upper branches: the global router took them onto Metal2 and
Metal3, and branches that were balanced on the estimate came out up to 0.7 ns apart. A trial of R10's balance that
took the nearest delay cell even past the latest sibling diverged (1.589 ns of spread, not kept), since each
overshoot became the new latest sibling one level up.

Figures from R11 (``make clock-figures``)::

    mode   corner  clock     sinks  min    mean   max    spread  levels
    func   slow    clk       5224   2.097  2.235  2.385  0.288   10-14
    func   slow    clk SRAM  9      0.998  1.006  1.024          7-7
    func   fast    clk       5224   0.855  0.933  0.978  0.123   10-14

The spread is met at the price of insertion delay: the mean ``clk`` arrival at the slow corner rose from 1.842 to
2.235 ns, and the balance cells (dlygate and small buffers) add up to four stages on the early branches. Insertion
delay has no target of its own here. The port budgets count from the mean clock arrival, so they follow it.
