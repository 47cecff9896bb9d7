R17: power by class, the starting point of release 1.1
======================================================

Release 1.1 must lower total power and the cell count, so we need each class's share of R17's power before changing
anything. ``make power-classes`` runs the flow's own power analysis in the router's Tcl shell on R17's final database,
at the typical corner (cells and SRAMs at 1.20 V, 25 C), with the nominal extraction and the functional constraints
with propagated clocks. The activity is not simulated here. It is read as input from R17's sign-off run, whose workload
simulation of the final netlist writes one toggle rate and duty for every pin and port
(``activity/activity.tcl`` in the run's folder). The analysis itself is the flow's own.

The run::

    make power-classes POWER_LAYOUT=<R17 flow folder> POWER_ACTIVITY=<R17 sign-off run>/activity/activity.tcl

    annotated pins: 146570 of 146570 instance pins and 140 of 140 input ports, 100.00%
    activity entries: 146857 ..., 147 of them for output ports (not set, since their drivers give them),
        0 for names that the layout does not hold
    design power: 27.593 mW
    POWER CLASSES PASS

Classes follow the cell classes, so the counts agree with ``make cell-classes`` (1,455 cells on the ``clk`` tree,
1,011 hold buffers, 2,363 tie cells, 5,467 registers). The whole table, with each unit's registers, is in
``runs/r17/power_classes.txt``.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - registers, all units
     - 5,467
     - 8.704
     - 0.786
     - 9.495
     - 34.4%
   * - of which the eight correlator lanes
     - 1,680
     -
     -
     - 4.167
     - 15.1%
   * - ``clk`` tree buffers
     - 855
     - 4.272
     - 3.419
     - 7.692
     - 27.9%
   * - ``clk`` balance and padding cells
     - 579
     - 1.659
     - 0.578
     - 2.237
     - 8.1%
   * - SRAM clock tree and its delay cells
     - 21
     - 0.148
     - 0.147
     - 0.295
     - 1.1%
   * - ``hclk`` tree
     - 65
     - 0.097
     - 0.149
     - 0.246
     - 0.9%
   * - clock gates
     - 14
     - 0.033
     - 0.041
     - 0.075
     - 0.3%
   * - SRAMs (nine macros)
     - 9
     - 3.887
     - 0.006
     - 3.896
     - 14.1%
   * - hold repair buffers
     - 1,011
     - 0.028
     - 0.012
     - 0.039
     - 0.1%
   * - tie cells
     - 2,363
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - other logic
     - 31,214
     - 1.165
     - 2.450
     - 3.619
     - 13.1%
   * - total
     - 41,589 placed, 9 macros
     - 19.992
     - 7.589
     - 27.593
     -

Leakage is 0.012 mW in all. Fill, taps, decaps and antenna diodes (118,975 instances) draw nothing in this analysis.

What it tells release 1.1:

* The ``clk`` network (tree buffers, balance cells and the SRAM branch) takes 10.2 mW, more than every register
  together. The 579 balance and padding cells alone cost 2.24 mW to hold the 0.30 ns spread.
* The registers draw 8.70 mW of internal power against 0.79 mW of switching, and those behind a gate that is mostly
  closed draw almost nothing (``u_map_output``, 107 registers, 0.002 mW). Gating idle units will save more than
  trimming logic. The lanes are 44% of the registers' power.
* Tie cells and hold buffers are 3,374 cells but 0.04 mW. Removing them cuts cells and area, not power.
* The SRAM figure is the kit's typical Liberty model and counts as an estimate.

Against the sign-off figure
---------------------------

Sign-off gives 33.14 mW for R17 (``power_mw`` in ``runs/signoff.csv``, run ``workload``, typical corner), 5.55 mW
above the flow's 27.59 mW. Its per-instance table of the same run, read only to place the gap, shows:

.. list-table::
   :header-rows: 1

   * - cells
     - flow (mW)
     - sign-off (mW)
   * - scan flops (``sdfrbpq_1``, ``sdfrbpq_2``)
     - 9.495
     - 15.131
   * - every other instance, SRAMs included
     - 18.098
     - 18.011

Everything but the flops agrees within 0.5%. The flops differ by a near constant 2.5 uW each, whatever their data
rate, so the gap lies in the internal power of each clock edge. The kit's scan flop gives its output three internal
power tables related to ``CLK`` (one under ``SCE``, one under ``!SCE`` and one without a condition), and the two
analyses evidently weigh them differently. We did not pursue it further. Figures for release 1.1 are compared within
the flow's analysis, before and after, and sign-off's total is quoted beside them.

Not checked
-----------

* Only the typical corner and the one workload run were analysed. Shift mode was not.
* The activity belongs to R17's final netlist. A later layout needs the activity of its own sign-off run, because
  the script fails when under 95% of its pins and input ports find an entry.
