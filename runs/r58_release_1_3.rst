R58, E8 and G11: release 1.3
============================

Release 1.3 adds the 150 MHz speed grade ``saltation_150`` and a 1.0 ns transition limit on every level. R58 is
revision A at 115 MHz, E8 revision B's ECO on R58's routed database, and G11 the grade, all built by the flow scripts
of this release (``make flow-signoff``, ``make revb-layout``, ``make grade-layout``) in the working build folder,
eight threads for the routing stages. Each was judged by the sign-off command with the kit's main and extra rules in
drc and by the project's own checks. Excerpts are in ``runs/r58/``, ``runs/e8/`` and ``runs/g11/``. R45 to R57 and G1
to G10 are runs of uncommitted or intermediate states that decided the changes below; E7 was the ECO on R51.

What changed against release 1.2
--------------------------------

* Constraints: ``set_max_transition 1.0`` in every mode of every level; the bounds into the ``clk`` domain are the
  level's ``clk`` period less 0.70 ns (7.995 ns at 115 MHz, 5.967 ns at 150 MHz); the grade's mode files set the
  period to 6.667 ns. In the flow only, no setup path starts at ``scan_en`` or ``test_mode``, which sign-off holds by
  case analysis in every mode.
* The repairs aim at 0.90 ns of transition (R45: sign-off read three nets at up to 1.082 ns that the flow had under
  1.0 ns). The buffer rules of the surplus stage and of ``make buffer-causes`` judge slew against that aim.
* Pins are placed from a committed table of release 1.2's positions; each level's abstract is compared with release
  1.2's (``make abstract-check``).
* Port registers: ``ref_wdata`` stands in the corridor at the mean x of its banks' write pins; the AHB port buffers are
  fixed once legalized.
* Clock: the register tree's delay cells are named ``clk_offset_N``, so the global route stage's rebalancing keeps
  them; after the trim on the extracted wires a delay cell is resized or added to bring the SRAM offset to 0.85 ns
  within a register mean of 1.79 ns. Revision B's leaves are chosen by their buffers as well as by their registers.
* Hold repair: the port paths are held while the rest is repaired with the flow's margin, then repaired to zero; the
  SRAM inputs take 0.01 ns of margin (0.05 before).
* Surplus stage: repair after the removal only on the nets over a limit, the rest held.

The grade's path classes
------------------------

``make path-classes`` sorts the failing setup endpoints into classes, the first that fits: SRAM read, SRAM input,
port, crossing between clocks, wire (net delay at least 40% of the path, or a hop of 400 um), and logic by unit.
Release 1.2's revision A at 6.667 ns (``runs/grade/path_classes_r43.txt``) against the grade G11
(``runs/grade/path_classes_g11.txt``), both with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - class
     - R43 at 6.667 ns: failing, worst
     - G11: failing, worst
     - fixed by
   * - SRAM read
     - 439, -0.080 ns
     - 0
     - SRAM clock offset 1.211 ns routed (R43: 0.844 ns), aimed at 1.25 ns at the tree
   * - SRAM input
     - 0
     - 0
     - the inputs keep about 4 ns
   * - port
     - 7, -0.139 ns (``map_ready`` into the skid registers)
     - 0
     - synthesis and repair at the grade's period
   * - crossing
     - 0
     - 0
     - bounds at 5.967 ns
   * - wire
     - 15, -0.428 ns (``u_core_access`` response, 717 um)
     - 0
     - synthesis and repair at the grade's period
   * - logic, ``u_map_fitter``
     - 17, -0.755 ns (38 levels, ``slope_sum``)
     - 0, worst +0.055 ns (27 levels)
     - synthesis against 6.667 ns
   * - logic, ``u_resampler``
     - 25, -0.597 ns
     - 0, worst +0.072 ns
     - synthesis against 6.667 ns
   * - logic, ``u_correlator``
     - 74, -0.491 ns
     - 0, over +0.10 ns
     - synthesis against 6.667 ns
   * - all
     - 577, -0.755 ns, TNS -37.691 ns
     - 0, +0.055 ns
     -

No path needed retiming, so the RTL is unchanged and revision B's patch and change count stand as they were built.
The attempts on the way:

* G1: the grade's own synthesis and the 1.25 ns offset: setup +0.011 ns in the flow, but the routed offset was
  1.03 ns. G2 aimed at 1.40 ns and ended at 0.88 ns with setup -0.065 ns: the global route stage had taken out the
  register tree's six delay cells with the balance cells of the same name. They were renamed.
* G3 and G5 stopped in the surplus stage and at global route on paths that exist only in the flow, ``test_mode``
  recovery through the reset bypass and ``scan_en`` into ``hclk`` registers under the 5.967 ns bound (-0.582 ns). No
  setup path starts at them in the flow now.
* G6 to G8 stopped in the surplus stage: setup fell from +0.28 to -0.11 ns and two slews were added, after a repair
  that rebuffered hundreds of nets. The targeted repair and the slew rules at the 0.90 ns aim cured both.
* G9: the first complete grade: setup +0.055 ns (flow), +0.240 ns at sign-off, hold +0.109 ns. G10 and G11 are the
  same layout after the later hold and offset changes, and a rebuild from the release's files gave the same DEF.

Transition and capacitance
--------------------------

Sign-off's worst pins at the slow corner:

.. list-table::
   :header-rows: 1

   * - level
     - worst slew
     - worst capacitance (by slack)
   * - release 1.2, R43
     - 2.379 ns of 2.507 at ``remap8109/B1``, net ``_02454_``, a corridor crossing
     - ``u_ahb_access/command_wdata[26]`` 292.5 of 300 fF
   * - revision A, R58
     - 0.899 ns of 1.0 at ``_27986_/B1``, net ``net1825`` from ``u_raw1/rdata[28]``, no detour
     - ``u_ref1/u_macro/A_DOUT[59]`` 8.6 of 64 fF; every cell output has over 55 fF left
   * - revision B, E8
     - 0.899 ns at the same pin
     - the same
   * - grade, G11
     - 0.869 ns of 1.0 at ``_52441_/B1``, net ``net2311`` from ``u_ref3/rdata[1]``
     - ``u_ref0/u_macro/A_DOUT[41]`` 8.5 of 64 fF

The AHB write-data chain (``command_wdata`` at the west pins, ``ref_wdata``, the banks' write registers), whose nets
crossed the corridor and back, is now split where the registers stand: first stage 1,861 / 2,664 um mean / longest
before, 1,453 / 1,597 um after; its worst load 359 fF before (flow), 257 fF after. Detours beyond twice the
half-perimeter fell from 161 nets and 139.0 mm (R43) to 74 nets and 53.0 mm (R58).

Cells
-----

From ``make cell-classes`` and ``make buffer-causes``:

.. list-table::
   :header-rows: 1

   * - figure
     - R43
     - R58
   * - placed cells
     - 37,911
     - 38,589
   * - transition-limit class (needed at the 0.90 ns aim, surplus at the Liberty's limit alone)
     - 0
     - 850 (412 buffers, 438 inverters)
   * - placed less that class, against 38,000
     - 37,911
     - 37,739
   * - retiming class
     - 0
     - 0
   * - surplus repair buffers (no cause)
     - 189
     - 6
   * - hold cells (target 600)
     - 577
     - 572
   * - tie cells (target 800)
     - 827
     - 827
   * - ``clk`` balance and padding
     - 65
     - 50

The 6 surplus buffers left in R58 were added by repairs after the surplus stage. The transition class counts the
cells whose trees the buffer rules find needed at 0.90 ns but surplus at 1.755 ns; 698 of them are groups that the
surplus stage kept for slew, whose judgement is recomputed from their own figures, so the class is an upper estimate.

Revision B's leaf
-----------------

The kept leaf that had seven loads in R43 (``clk_tree_1_879_net``) had them from the clock tree stage on: its seven
registers stand 400 to 600 um either side of the raw read mux, the buffer at their center beside the mux, and the
split chose leaves by their registers' distance only, while the ECO chooses by the buffer's. Leaves are now chosen by
either, and the final reports fail on a kept leaf over six loads (``make test-leaf-slots`` shows it). R58 has 74 kept
leaves, none over six; E8's new ``clk`` register joined a leaf that then had seven.

Power and drop
--------------

From ``make power-modes`` (the flow's own analysis by class; the drop in OpenROAD, fed at the supply pins) and
sign-off's typical figure:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off, func typical
     - func typical (flow)
     - shift 25 MHz typical (flow)
     - func fast (flow)
     - drop at the larger, VDD / VSS
   * - revision A, R58
     - 24.035 mW
     - 20.452 mW
     - 22.886 mW
     - 25.221 mW
     - 0.129% / 0.224%
   * - revision B, E8
     - 24.073 mW
     - 20.485 mW
     - 22.983 mW
     - 25.258 mW
     - 0.129% / 0.225%
   * - grade, G11
     - 29.052 mW
     - 24.665 mW
     - 22.639 mW
     - 30.437 mW
     - 0.189% / 0.378%

Revisions A and B keep release 1.1's goal of 29.5 mW. The grade's power has no goal. Sign-off's static drop is
0.2115% (2.54 mV) on R58, 0.212% on E8 and 0.356% on G11, within the block's 0.5% share in the integration
notes.

Sign-off
--------

* R58: SIGNOFF PASS saltation, 29 passed, setup +0.897 ns, hold +0.063 ns (fast, at a bank's data input).
* E8: SIGNOFF PASS saltation_revb, 30 passed, setup +0.244 ns, hold +0.069 ns; 311 cells added, 6 removed, none
  moved or resized.
* G11: SIGNOFF PASS saltation_150, 29 passed, setup +0.246 ns, hold +0.109 ns.

``signoff run --release`` passed on all three in the working build (30, 31 and 30 passed). The clean-clone check of the
release is below.

Release check
-------------

Release 1.3 keeps release 1.2's outline, pins and supply pins on all three levels, so a chip planned against release
1.2 takes either grade. Only the timing models, parasitics, netlists, GDS and constraints differ. R58, E8 and G11 were
built from the files of commit 8fdf7ca, which later commits of the release leave unchanged for the layout (checks,
records, README, integration notes).

The clean-clone ``make signoff`` of 5f176dc took 47 minutes, with the three sign-offs side by side. It rebuilt all
three final DEFs byte for byte, with the setup, hold and power given above, and ended
``SIGNOFF PASS saltation: 29 passed``, ``SIGNOFF PASS saltation_revb: 30 passed`` and
``SIGNOFF PASS saltation_150: 29 passed`` (the lock comparison is not applicable outside the working tree). Every own
check passed but the two listed misses, tie cells and the grade's three port paths:

* the final layouts equivalent to their RTL
* all eight chains shifted on each level, and no unknown control output
* the abstracts equal to release 1.2's
* port paths 0 over on revisions A and B

CI on a fresh clone with an empty HOME passed 8 of 8 steps in 4.2 minutes, the grade's synthesis through placement and
its early check included.

What was not run or failed
--------------------------

* The grade's port paths: 3 of 267 ports over the 100 um limit (``rst_n`` 104 um, ``aln_ready`` 102 um,
  ``aln_data[63]`` just over), listed in ``signoff/pending``. Revisions A and B have none over.
* The grade's clock has 12 to 13 levels from the port (five delay cells ahead of the register tree for the 1.2 ns
  SRAM offset), against the 10 levels set for the 115 MHz revisions; its spread is 0.194 ns and its mean insertion
  2.131 ns.

* Tie cells stay at 827 against 800, for the cause in R34's record.
* The flow's hold on R58 is +0.066 ns and sign-off's +0.063 ns, at a bank's data input: the SRAM inputs' hold margin
  went from 0.05 to 0.01 ns to keep hold cells under 600 (0.03 and 0.02 ns gave 624 and 603 in R56 and R57), and
  the routed offset is the other lever, which the 1.8 ns insertion target bounds.
* R45 to R57 and G1 to G10 were not signed off; their figures are the flow's.
* The AHB response path (``response_rdata[25]``, 1,842 um for a 363 um half-perimeter) has the same shape as the
  write-data chain and was not replanned.
