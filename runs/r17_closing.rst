R17: closing run of revision A, and E2, revision B's ECO on it
==============================================================

R17 is the layout of commit 8bac102. It is built from a clean checkout by ``make flow-signoff`` in about three
minutes on eight threads, and came out byte for byte the same in two build folders. The sign-off command passed it
(``SIGNOFF PASS saltation: 29 passed``, run with ``--record``, so ``runs/signoff.csv`` holds its figures), and the
project's own checks passed on it: four-state (0 unknown outputs), scan shift through all eight chains, layout
targets, hand-off views and their bad inputs, clock figures and cell classes. Excerpts are in ``runs/r17/``.

Reset distribution
------------------

At R5 the core reset's recovery path ran from ``u_core_reset/second_stage`` through its scan bypass mux and 19 repair
buffers, ``buf_1`` among them, to ``u_ingest/filling``. The clock tree stage now strips the buffers that placement
put on each net that reaches asynchronous reset pins (the core reset behind its mux, ``hresetn``, ``rst_n``) and on
``scan_en``, builds a tree of fanout 8 by recursive halving with a ``buf_16`` top buffer at the root's driver, and
holds the tree against later repair. Tie nets are not reset trees and are left to the tie handling below.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R13 (trees not held)
     - R17 (trees held)
   * - worst recovery slack, slow corner, func
     - +3.548 ns (arrival 6.408 ns)
     - +4.038 ns (arrival 6.307 ns)
     - +6.139 ns (arrival 4.204 ns)
   * - worst removal slack, fast corner, func
     - +0.303 ns
     - +0.507 ns
     - +0.448 ns
   * - stages on the worst recovery path after the mux
     - 19 repair buffers
     - 15 repair buffers and 3 tree buffers
     - top, branch and leaf of the tree
   * - cells on the reset trees / scan_en tree
     - 79 / 1,208
     - 84 / 1,108
     - 44 / 786

R13 built the trees but left them open, and slew repair strung its buffers between the mux and the tree again. The
figures are the flow's own (``final.resets.txt``, its extraction, with ``test_mode`` and ``scan_en`` held at 0); R5's
were read the same way from its final database. The R17 path::

    u_core_reset/second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   2.907
    _28756_/X (sg13g2_mux2_2)                                  3.159
    reset_tree_2_top/X (sg13g2_buf_16)                         3.322
    reset_tree_2_1_2/X (sg13g2_buf_16)                         3.725
    reset_tree_2_0_11/X (sg13g2_buf_4)                         4.204
                                                     6.139   slack (MET)

Implementation cells
--------------------

Counted by ``make cell-classes`` from the final databases:

.. list-table::
   :header-rows: 1

   * - class
     - R5
     - R17
     - cause of the change
   * - clock tree, ``clk``
     - 1,168
     - 1,455
     - 854 tree buffers, 579 balance and padding cells for the 0.30 ns spread, the SRAM tree
   * - clock tree, ``hclk``
     - 60
     - 65
     -
   * - clock gates
     - 14
     - 14
     -
   * - scan_en tree
     - 1,208
     - 786
     - held as built; repair had added 583 buffers to it
   * - reset trees
     - 79
     - 44
     - held as built
   * - hold repair
     - 2,509
     - 1,011
     - the tighter tree (0.09 ns of spread at the fast corner, against 0.41)
   * - slew and load repair
     - 963
     - 378
     - no leaf wires round the macros; held trees
   * - rebuffering and setup repair
     - 4,696
     - 3,262
     - not analysed by path; 508 registers and their wires are gone, and setup is met by 1.7 ns
   * - port buffers
     - 279
     - 276
     -
   * - tie cells
     - 1,158
     - 2,363
     - see below
   * - registers
     - 5,975
     - 5,467
     - the mask registers removed from the RTL
   * - logic from synthesis
     - 27,113
     - 26,468
     - the mask registers' logic; 156 of them resized
   * - placed cells
     - 45,222
     - 41,589
     -

Tie cells are the one class that grew. Every flop of the kit has a reset pin, so each of the 5,467 registers without
a reset holds a tie. Synthesis gives one tie net for all of them; left so (R12), placement rebuffers it and repair
later adds 1,157 ties, for 1,414 ties and about 1,000 more rebuffering cells. Split at placement into ties of eight
loads (R11) or four (R13, R17), repair still splits them again by wire length (``RSZ-9912``: 1,242 added at eight
loads, 1,064 at four). The split is kept because the total is lowest with it, but the tie count stays above what the
fanout limit needs (about 700), and we found no setting of the repair that holds it there. This is listed as open.

The placed count is 41,589 at the smallest legal lane count: 31,951 cells from synthesis and 9,638 from the flow.
Synthesis gives 34,311 cells (32,293 without buffers and ties).

IR drop fed where the chip feeds it
-----------------------------------

The supply pins are drawn only under the chip's TopMetal2 straps (84 shapes a net, see R5S and the integration
notes). On R17, sign-off reads ``drop/VDD: 0.086917 %, 1.04 mV at clk_tree_root`` and ``drop/VSS: 0.1025 %, 1.23 mV at
reset_tree_3_top``, against 3%. No stripe needed widening. The worst points are the large tree buffers beside the west
edge, on Metal1 rails.

Sign-off of R17
---------------

::

    setup/func/slow_1p08V_125C: 1.7228 ns, u_map_fitter/slope_sum[1] to u_map_fitter/slope_sum[23]
    hold/func/fast_1p32V_m40C: 0.04533 ns, sig_data[2] to u_ingest/beat_data[2]
    setup/shift/slow_1p08V_125C: 4.0253 ns
    slew/func/typ_1p20V_25C: 83.622 ps (at most 150), u_work/rdata[61]/CLK; 0 of 5467 pins over
    port_skew/func/slow_1p08V_125C/clk: 0.10664 ns (at most 0.5)
    total: 33.14 mW on the run test=workload, mode func, corner typ_1p20V_25C
    SIGNOFF PASS saltation: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The decks ran without the kit's extra rules, which the sign-off configuration turns off above 10,000 cells, and
density was not checked.

Revision B on R17: E2 and E3
----------------------------

``make revb-layout`` synthesizes the patched RTL, works out the netlist difference against R17's database, places
the new cells beside the raw read mux, joins the three new registers to free leaves of their clocks and to the nearest
scan chain, routes the changed nets incrementally, fills again and writes the GDS and views (``eco/README.rst``). It
takes about a minute and a half.

Three faults showed on the first attempts on R17, each fixed in the stage:

* The new registers' reset and scan enable pins must join leaves of the trees that R17 holds. The stage now lifts the
  hold for that one connection, and a full leaf passes the load to the nearest sibling with room.
* The repair after the patch used the flow's hold margin and buffered 1,575 of revision A's paths that hold less than
  that margin. It now repairs real misses only (42 hold buffers).
* E2's netlist failed the gate-level bench (``aln_data of edges_revb beat 3 is e72b0029162c152d, expected
  e72b0029132c152d``) and the equivalence check ended undecided, pointing at the raw read mux. The patch had reused
  nets that one set of random values took as equal; ``tap_samples[60]`` and ``[62]`` came out wrong on 2 or 3 of
  16,384 values. A net is now taken as equal only if three fresh sets agree as well, and each cover is checked on
  three more (E3).

E3 adds 340 cells (272 patch gates, 3 registers, and the fanout and hold buffers of the repair after the patch),
removes 4, moves 1 (``_50511_``, one site, legalized beside a new cell) and resizes none; macros, pins, the clock tree
and the grid shapes are unchanged. The ``clk`` register joins a leaf beside the mux and chain 5 (747 registers), the
two ``hclk`` registers join leaves at the register file and chain 7 (245).

Release check
-------------

Release 1.0 pairs R17 (commit 8bac102) with E3 (commit e437a16). The clean-clone ``make signoff`` of 4dcf7b4 took
26 minutes and ended ``SIGNOFF PASS saltation: 30 passed`` and ``SIGNOFF PASS saltation_revb: 31 passed``, with every
own check passing. An earlier clean clone of d43438c, whose files differ only in README.md, took 30 minutes, rebuilt
R17 and E3 byte for byte and gave 29 and 30 passed. Release 1.1 changes the layout, so release 1.0 is rebuilt only
from its own commit.
