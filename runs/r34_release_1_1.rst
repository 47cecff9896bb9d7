R34: closing run of revision A for release 1.1
==============================================

R34 is the layout of commit a92b3aa, built from the gated RTL by ``make flow-signoff`` on eight threads. The sign-off
command passed it (``SIGNOFF PASS saltation: 29 passed``, run with ``--record``), with the new power goal met. The
project's own checks passed on it: four-state, scan shift through all eight chains, layout targets, hand-off views and
their bad inputs, clock figures and cell classes. Excerpts are in ``runs/r34/``, and the runs that led to it are in
:doc:`r18_r33_tree_and_repairs`.

What changed against R17
------------------------

* RTL: register clock gating in the SRAM wrappers and the access unit (41 gates against 14, 5,005 registers behind
  gates against 3,772). The reason and the enables are in the plan, section Changes after freeze.
* Ties: one tie cell for each eight loads, grouped by pin place and held with its net, so that repair neither merges
  nor splits them again.
* ``clk`` tree: each clock gate beside its domain's top buffer, one top buffer at the port for each upper branch,
  gates copied where a domain needs more than three levels, siblings sized before any delay cell, at most one delay
  cell ahead of a child, balanced again on the global routes and trimmed once more on the extracted wires.
* Scan: within each chain, the registers of one clock leaf follow each other (3,694 leaf changes along the chains
  down to 973).
* Hold: repaired once, after the trim, on extracted wires, with delay cells only.

Targets against results
-----------------------

Sign-off figures are from ``build/signoff/r34/report.json``; clock figures from ``make clock-figures``; cell counts
from ``make cell-classes``.

.. list-table::
   :header-rows: 1

   * - target of release 1.1
     - R17
     - R34
     - result
   * - total power on the workload, at most 29.5 mW (sign-off)
     - 33.141
     - 23.805
     - met
   * - placed cells, at most 39,000
     - 41,589
     - 38,160
     - met
   * - tie cells, at most 800
     - 2,363
     - 827
     - missed (see below)
   * - ``clk`` balance and padding cells, at most 150
     - 579
     - 52
     - met
   * - hold repair cells, at most 600
     - 1,011
     - 844
     - missed (see below)
   * - ``clk`` spread at the slow corner, at most 0.30 ns
     - 0.223
     - 0.200
     - met
   * - ``clk`` mean insertion at the slow corner, at most 1.8 ns
     - 2.350
     - 1.659
     - met
   * - levels from the clock port to a register, at most 10
     - 12 to 15
     - 7 to 8
     - met
   * - SRAM clock pins ahead of the register mean, at least 0.63 ns
     - 1.029 to 1.051
     - 0.749 to 0.767
     - met
   * - worst setup / hold slack (sign-off)
     - +1.723 / +0.045 ns
     - +1.719 / +0.107 ns
     - positive in every mode and corner

The SRAM offset is what the SRAM tree gives: its root stands at the port, so the banks are clocked as early as the
die allows, and no delay cell is added ahead of it at R34. It covers the read path into the read registers, which
needs 0.63 ns. At the fast corner the same tree keeps only 0.32 to 0.33 ns ahead, which is under the banks' data
hold time (0.36 to 0.41 ns for a sharp edge), and that is where most hold cells go.

Power
-----

Sign-off's per-instance power, grouped by class (mW, typical corner, workload activity):

.. list-table::
   :header-rows: 1

   * - class
     - R17
     - R34
   * - registers
     - 15.13 (5,467)
     - 10.34 (5,476)
   * - clock tree buffers, ``clk`` and ``hclk``
     - 8.14 (941)
     - 5.66 (1,006)
   * - ``clk`` balance and padding cells
     - 2.23 (579)
     - 0.18 (52)
   * - clock gates
     - 0.07 (14)
     - 0.12 (44)
   * - SRAMs
     - 3.90
     - 3.89
   * - other logic, ties and hold cells
     - 3.67
     - 3.62
   * - total
     - 33.14
     - 23.80

The flow's own analysis (``make power-classes``, OpenROAD's power with the activity of the sign-off run's workload
simulation) gives 27.59 mW for R17 and 20.23 mW for R34; its table by unit is ``runs/r34/power_classes.txt``. The two
analyses agree on everything but the scan flops' internal power, which sign-off counts about 0.7 to 1 uW higher a flop,
as :doc:`r17_power` describes. The bank port registers fell from 0.37 mW a bank to 0.05 to 0.15 mW, and the access
unit's from 0.39 to 0.08 mW.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - R17
     - R34
   * - ``clk`` tree (buffers, balance cells, SRAM tree)
     - 1,455
     - 992
   * - clock gates
     - 14
     - 44 (3 of them copies)
   * - scan_en tree / reset trees
     - 785 / 44
     - 791 / 44
   * - hold repair
     - 1,011
     - 844
   * - slew and load repair
     - 378
     - 434
   * - rebuffering and setup repair
     - 3,262
     - 2,899
   * - tie cells
     - 2,363
     - 827
   * - placed cells
     - 41,589
     - 38,160

The repair buffers and inverters by cause (``make buffer-causes``, :doc:`r17_buffers` for the rules) are at R34:
ports 278, fanout 2,371 (1,196 buffers and 1,175 inverters), long wires in the corridor 124, long wires elsewhere 9,
setup 0, and 615 that no cause needs (544 buffers, 71 inverters), against 887 at R17. Those 615 were not removed:
their list rests on an upper bound of the slew reach, and a removal round on the routed database was not run.

Release check
-------------

Release 1.1 pairs R34 with E4, revision B's ECO on R34. Both were built in a working build folder from the files of
commits a92b3aa and 73e5ff5, which later commits of the release leave unchanged for the layout. The clean-clone
``make signoff`` of 7fb2ae7 took 24 minutes and rebuilt both layouts with the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - R34
     - E4
   * - power on the workload (sign-off)
     - 23.805 mW
     - 23.845 mW
   * - setup slack
     - +1.719 ns
     - +1.197 ns
   * - placed cells
     - 38,160
     - 38,449
   * - synthesized cells
     - 33,094
     - 33,212

Hold was +0.107 ns and the static drop 0.268%. The run ended ``SIGNOFF PASS saltation: 30 passed`` and
``SIGNOFF PASS saltation_revb: 31 passed``, each with its record comparison. It found both layouts equivalent to their
RTL, shifted all eight chains and found no unknown control output in the four-state run. Every own check passed, and
the tie and hold cell targets stay missed (see Misses and their causes).

Misses and their causes
-----------------------

* Tie cells, 827 against 800. At most eight loads a tie by the Liberty fanout limit, 6,602 constant pins need 826
  (5,186 reset pins of registers without reset, 1,148 SRAM BIST pins, the rest SRAM mask and delay pins). Tying the
  BIST address, data and mask pins to the functional nets instead (R25 side run) left them as unconstrained endpoints,
  which the flow's check rejects. Every tie serves eight loads or fewer and no repair splits them again.
* Hold cells, 844 against 600: 577 on SRAM data inputs, 44 on SRAM address inputs, 118 on register data inputs and
  85 on scan inputs. The bank data hold needs a fast-corner clock offset that the low-insertion tree does not give
  (above). Tried: a margin of its own for the bank inputs (R23, R24), a three-level SRAM tree of the flow's own (R22,
  no larger fast-corner offset, its wires scale less than cells), delay cells only (R31, 1,122 cells down to 619 in
  that round), hold repaired once after the trim (R30). Kept in signoff/pending as the project's own row.

Not checked: power in shift mode, and at corners other than the typical one.
