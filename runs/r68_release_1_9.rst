R68, E13, C10, G18, D6, D7 and K11 to K18: release 1.9
=====================================================

Release 1.9 changes revision A's reset structure, which every level shares, and lays every level out again: revision
A, revisions B and C on it, the grade and the ref1k derivative as new runs, and the compact derivative as an ECO on
its release 1.8 layout. The outline, the pins and every limit are unchanged.

Reset edges
-----------

Three places in the RTL let a reset assertion change a signal at an arbitrary moment, while flops that do not share
that reset took it as data at their next edge:

* The core-in-reset flag (``u_core_flag``, ``rst_n`` into ``hclk``) was a reset synchronizer cleared at once. With
  ``rst_n`` falling just before an ``hclk`` edge while a STATUS or REF access waited, the access state's pending,
  request, done and error flops could each see the flag set or not: the bus hung in wait states, the access ended
  OKAY with old data, or it ended ERROR with its request left high and the command carried out after the release.
* The fabric-reset flag (``u_fabric_flag``, ``hresetn`` into ``clk``) had the same structure. During a configuration
  snapshot its pending and done flops could split and leave the sequencer in SNAPSHOT for good, and the snapshot
  gate's enable could split from its select.
* The access unit's request and snapshot-acknowledge synchronizers were cleared by the core reset, so ``execute``
  fell at the moment ``rst_n`` fell, and a REF write's bank enable could be taken while the port registers kept the
  previous access's address and data.

Sign-off's crossing entries accepted both flags under scheme ``reset``, and sign-off does not judge reset-domain
crossings. The entries now name the flags, and the access unit's reset copy, as synchronizers of the raw reset. On a
layout of the RTL before the change (revision A at 6a8d6ca, rebuilt) the crossing check fails with them::

    FAIL  crossings    7 of 10 items passed, 27 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_flag.second_stage (hclk).
        fail synchroniser/rst_n: u_core_flag.first_stage: matches no crossing that an earlier entry has not taken
        fail synchroniser/hresetn: hresetn, u_fabric_flag.first_stage: matches no crossing that an earlier entry has not taken

The mend (4c86d46, 590d708) makes both flags two-stage synchronizers that take the reset as data, takes the clear off
the access unit's two synchronizers, and lets ``execute`` wait for the unit's synchronous reset. The ``hclk`` side's
launch and snapshot load read copies of the request and the acknowledge without a clear, because ``hresetn`` clears
those flops at slightly different moments and could open either load while the core domain may still take the word.
On every level of this release the crossing check passes with 10 of 10 items.

No test of the project shows the three cases or the clear skew: a simulation cannot place a reset edge inside a
capture window. They rest on the crossing check and on reading the RTL.

The handshake bench
-------------------

The first version of the mend (4c86d46) left ``execute`` high while the access unit was held in reset, because its
request synchronizer then kept running: the response registers reloaded, and the ``hclk`` side could take them
through its late acknowledge, so an access that met an ``rst_n`` assertion ended OKAY with a wrong word. The locked
bench passed it. ``tb/handshake_tb.sv``, written for this release as an extra bench of every level, found it. Its runs
on the RTL of 4c86d46 and of 590d708::

    bug seed=1: BENCH FAIL handshake rule: response changed from 100000000 to 000000000 between the acknowledge and the fall of request_sync
    bug seed=2: BENCH FAIL handshake rule: response changed from 000000001 to 000000000 between the acknowledge and the fall of request_sync
    bug seed=3: BENCH FAIL handshake rule: response changed from 100000000 to 000000000 between the acknowledge and the fall of request_sync
    bug seed=4 +core_ns=24: BENCH PASS
    fixed, all four runs: BENCH PASS

On revision A's RTL the mutant check catches 28 of 30 and 18 of 20 in control logic. The draw moved with the changed
lines: the access unit's test-mode select is no longer drawn, mutant 10 (launch's acknowledge term stuck at 1) is
caught by the bench's run at ``clk`` = 24 ns, and mutant 102 (the snapshot load inverted) survives, since the core
still takes each register whole with its old or new value. The plan's section Verification gives the survivors.

Layouts
-------

Revision A (R68), the grade (G18) and the ref1k derivative were laid out again by release 1.7's scripts and settings,
and revisions B (E13) and C (C10) were made on R68 by their own stages. Release 1.9's flow adds one step: after
antenna repair, a clock leaf whose sinks read more than ``clock_sink_slew`` (0.20 ns at the slow corner) on the
extracted wires takes the next buffer size. The ref1k derivative's first layout (D6) failed sign-off's clock check by
0.3 ps, two sinks of a ``buf_2`` leaf reaching 310 um to seven registers at 150.31 ps against 150 ps at the typical
corner (0.248 ns at the slow corner here, where every other sink stays under 0.163 ns). The step resized that leaf to
``buf_4`` (D7). It resized nothing on the other levels, and the final DEFs of revision A, the grade and the compact
derivative's base are the same byte for byte with and without it.

The compact outline does not take the changed netlist. New runs put about 283 tracks over capacity in the 10 um
between ``u_map0`` and ``u_map1``, where K10 has 32:

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - measurement channel
     - overflow at global route
     - in the map-bank gap
   * - K10
     - release 1.8
     - 179.10 um
     - 131
     - 32
   * - K11
     - 4c86d46
     - 179.10 um
     - 1,056
     - 283
   * - K12
     - 4c86d46
     - 182.88 um
     - 957
     - 284
   * - K13
     - 4c86d46
     - 186.66 um
     - 1,700
     - 283
   * - K14
     - 4c86d46
     - 175.32 um
     - 1,732
     - 284
   * - K15
     - 4c86d46
     - 171.54 um
     - 866
     - 285
   * - K16
     - 590d708 (final)
     - 179.10 um
     - 697
     - 283

K16 passed the route gate of 700 by three tracks, but with the gap as crowded as in K11, so it was not routed. The
level is therefore K10, remade byte for byte from release 1.8's RTL (``eco/compact_base.patch``), with the change put
in by revision B's ECO stage. Its first ECO (K17) failed sign-off's electrical check: the patch joined each register
that lost its clear to an OR of the reset tree and its inverse, and with the tree's top net full the stage moved those
loads and the flags' D inputs onto the ``rst_n`` port net ahead of its buffer. The stage now gives a tied pin a tie,
frees every changed pin's old net first and never climbs above a full tree net (3d33a5c). K18 adds 423 gates and two
registers and removes 452 gates, with no router or antenna violation; revision B's patch is the same as with release
1.8's script.

Sign-off
--------

Every level was signed off with ``signoff run --record`` in ``make signoff`` on a clean clone (see Release check).
Revision C's snapshot crossing names the spare flop that its assignment gives ``snapshot_data[49]`` on R68,
``spare_flop_ahb_tied_1`` (R67 gave ``spare_flop_ahb_tied_0``); C10's first sign-off found the old entry matching
nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - R67
     - R68
     - E13
     - C10
     - G18
     - D7
     - K18
   * - setup slack, slow (ns)
     - +1.021
     - +0.691
     - +0.695
     - +0.672
     - +0.089
     - +0.497
     - +0.489
   * - hold slack, fast (ns)
     - +0.084
     - +0.053
     - +0.069
     - +0.053
     - +0.047
     - +0.057
     - +0.072
   * - worst transition (ns)
     - 0.886
     - 0.857
     - 0.895
     - 0.887
     - 0.906
     - 0.898
     - 0.918
   * - power, workload (mW)
     - 25.30
     - 25.09
     - 25.13
     - 25.14
     - 30.45
     - 25.58
     - 25.19
   * - hold repair cells
     - 675
     - 735
     - 736
     - 735
     - 224
     - 326
     - 474
   * - port paths over
     - 0
     - 1
     - 1
     - 3
     - 0
     - 2
     - 2

R68's worst path has 0.33 ns less slack than R67's and its hold repair 60 cells more; the slack meets its limit and
the hold cells stay listed. ``map_data[0]`` is led round its output register's other loads, 108 um of wire on
a 56 um distance, which B and C keep. C10's ``ahb_hwrite`` (291 um) and ``ahb_haddr[2]`` (173 um) now also reach the spare gates that revision C's CTRL write takes. D7's ``ahb_hresp`` and ``sig_ready`` carry a second buffer from setup and slew
repair; its ``ahb_hwdata[8]``, listed on D5, now passes. K18 keeps K10's ``map_data[1]`` (106 um), and
``ahb_hwdata[7]`` reaches 180 um to the command register's load gate that the ECO placed at the mean of its pins.

Release check
-------------

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of b160e55 made every level from its committed files
and gave SIGNOFF PASS on all six (A, the grade, the ref1k and the compact derivative 28 checks each, B and C 29, lock
not applicable outside the project's folder), with every level's own checks passing and the seven misses of
``signoff/pending`` listed, in 126 minutes. The final DEFs of R68, G18, D7, K18 and K18's base equal those
of an earlier clean clone byte for byte, and their sign-off figures are the same. ``runs/signoff.csv`` holds the
run's rows; because it recorded them, this run compared no record. CI on a fresh clone of b160e55 with an empty HOME
passed 12 of 12 steps in 825 s. ``runs/r68/`` keeps excerpts of the sign-off output and the own checks.

Not run or not shown
--------------------

* No test shows the reset cases or the clear skew; see Reset edges.
* K16 was not routed, so a new compact layout on release 1.9's netlist was not judged beyond global route.
* The flow-against-sign-off timing comparison was not run on the new layouts, and the block carries no metal fill.
