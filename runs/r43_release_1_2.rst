R43 and E5: release 1.2
=======================

R43 is the layout of commit eb48213, built by ``make flow-signoff`` on eight threads for the routing stages. E5 is
revision B's ECO on R43's routed database, built by ``make revb-layout`` from the same commit. Both were judged by
the sign-off command with the kit's extra rules in drc, and by the project's own checks. Excerpts are in
``runs/r43/`` and ``runs/e5/``. The side runs that led to R43 (R35 to R42 and x24) were made in working folders from
uncommitted states of the same files and are described below.

What changed against R34
------------------------

* Pins: the 175 north pins moved from the whole edge (x = 59.04 to 2,063.52 um at 11.52 um) to the top row's corridor
  (x = 823.20 to 1,240.80 um at 2.40 um), in the same order. The west pins did not move.
* Port registers: every link register fixed below its pin, under three rows kept for the port buffers; the 137 AHB
  registers that the bus reaches and the AHB output registers fixed within 60 um of a 5.76 um buffer strip at the west
  edge; the reset synchronizers beside their pins, on the reset tree's top buffer. The outputs and the link inputs
  have a delay cell as their port buffer.
* Clock: the port rooms of ``clk`` and ``hclk`` are blocked for global placement, and a balance cell may go ahead of
  the register tree's top buffers where the SRAM tree cannot be far enough ahead (one ``sg13g2_buf_8`` in R43).
* Surplus stage: after global route, the repair buffers and inverters that no cause needs are removed (479 in R43).
* drc runs the kit's main and extra rules.

Port paths
----------

From ``make port-paths`` on each final database: the routed wire from each pin through at most one port buffer to the
pins of its first stage, the longest such path per port, mean and longest per bus (um). The limit is 100 um, 150 um
for the AHB ports.

.. list-table::
   :header-rows: 1

   * - bus
     - R34 mean / longest
     - R43 mean / longest
   * - ``sig_data`` (64)
     - 1,150 / 2,040
     - 42 / 59
   * - ``aln_data`` (64)
     - 400 / 779
     - 66 / 98
   * - ``map_data`` (32)
     - 169 / 332
     - 65 / 84
   * - ``sig_``, ``aln_``, ``map_`` control (13 ports)
     - 18 to 1,012
     - 38 to 88
   * - ``ahb_hwdata`` (32)
     - 770 / 996
     - 98 / 143
   * - ``ahb_hrdata`` (32)
     - 630 / 771
     - 47 / 64
   * - ``ahb_haddr`` (16)
     - 605 / 770
     - 55 / 96
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hresp``
     - 758, 791, 391
     - 93, 116, 70
   * - ``rst_n``, ``hresetn`` (to the synchronizer)
     - 508, none within one buffer
     - 89, 66
   * - ports over their limit or one buffer
     - 242 of 267
     - 0 of 267

The R34 figures come from the same check on R34's database, in which the path runs on through the hold cells that had
become the port's buffers. E5 gives the same table as R43 (``make revb-port-paths``).

Detours
-------

Signal nets routed over twice their half-perimeter (taken as at least 20 um), by cause, from ``make port-paths``:

.. list-table::
   :header-rows: 1

   * - cause
     - R34 nets / mm beyond
     - R43 nets / mm beyond
   * - pin above a macro row
     - 52 / 53.8
     - 0 / 0
   * - corridor crossing
     - 132 / 99.9
     - 151 / 137.3
   * - congestion
     - 4 / 1.0
     - 10 / 1.7
   * - all (of 2,739 and 2,721 mm of signal wire)
     - 188 / 154.7
     - 161 / 139.0

The detours that the pin plan caused are gone. The corridor crossings are the macro plan's: a net between the center
band and a channel must go through the corridor, and a net whose pins lie on the west side of both runs east to the
corridor and back. The longest in R43 (``net8321``, 2,575 um for 467) carries AHB write data from the access unit's
registers at the west pins to the write multiplexers of ``u_ref0`` and ``u_ref2`` at the west end of the reference
channel. In R34 the same data ran as ``ahb_hwdata`` from the pins to registers in the middle of the center band. The
worst signal slew at the slow corner is 2.413 ns (limit 2.507 ns) at ``remap8109/B1``, on net ``_02454_`` driven by
``_29362_`` (``sg13g2_nand3_1``), 1,281 um of wire for a half-perimeter of 276 um between the center band and the
measurement channel beside ``u_raw1``: a corridor crossing. R34's worst was 2.274 ns at ``_27862_/A``, also a corridor
crossing.

Cells
-----

From ``make cell-classes`` and ``make buffer-causes``:

.. list-table::
   :header-rows: 1

   * - class
     - R34
     - R43
   * - placed cells (at most 38,000)
     - 38,160
     - 37,911
   * - hold repair (at most 600)
     - 844
     - 577
   * - tie cells (at most 800)
     - 827
     - 827
   * - ``clk`` balance and padding (at most 150)
     - 52
     - 65
   * - repair buffers and inverters without a cause
     - 544 and 71
     - 189 and 0
   * - repair buffers and inverters kept by the surplus stage, by its cause
     - none
     - 373 (SRAM input hold 212, slew 72, capacitance 33, polarity 27, fanout 25, port 2, hold 2)

The surplus stage removed 479 cells on the global routes and its repair at the limits put 200 back; detailed routing's
repair added more. The 189 surplus buffers left at R43 were all added after the stage judged the layout, on nets that
a removal had left at seven or eight loads over about 100 um, which the router buffers although no limit asks for it.
They are listed by ``make buffer-causes`` and not removed. Hold cells fell to 577 because the SRAM clock stands further
ahead at the fast corner (0.352 to 0.360 ns against 0.32 to 0.33 ns), so fewer bank data inputs need a delay cell.

Deck, power and drop
--------------------

drc ran the kit's main and extra rules (862 KLayout rules) on R43's GDS: no marker, in 1,730 s of the sign-off run
(R34, main rules only: 474 s; the extra rules on R34's GDS alone: 1,556 s, also without a marker). Density was not
checked, because the block is handed without fill (see the integration notes, Metal fill). lvs passed.


From ``make power-modes`` (the flow's own analysis of the final database, with sign-off's workload activity and the
activity of the scan shift simulation, clock gates open and random chain data, at 25 MHz); the full tables by class are
in ``runs/r43/power_modes.txt``:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - R34 (mW)
     - R43 (mW)
   * - func, typical (sign-off's corner)
     - 20.225
     - 20.403
   * - shift, typical
     - 22.680
     - 22.621
   * - func, fast
     - 24.949
     - 25.168
   * - static drop at the larger (func, fast), VDD / VSS
     - 0.158% / 0.287%
     - 0.175% / 0.206%

In shift the registers draw 8.9 mW and the SRAMs 5.8 mW: the banks' enables come straight from scan flops that take
random data, so the banks read and write about every other shift cycle. No design change was made for it. The drop
analysis runs in OpenROAD on the DEF, fed at the block's 84 supply pins of each net, and computes its own power from
the same activity (30.0 mW at the fast corner), about twice the class tables' internal power in each scan flop; the
figures above are therefore taken at a higher power than the tables show. The worst points are the balance cells ahead
of the ``clk`` top buffers beside the west edge, at 601 to 605 um.

Sign-off and revision B
-----------------------

R43: ``SIGNOFF PASS saltation: 29 passed``, setup slack +1.694 ns at the slow corner (R34: +1.719), hold +0.107 ns at
the fast corner, power 23.990 mW on the workload (R34: 23.805), worst clock slew at the register pins 113 ps at the
typical corner (R34: 86), static drop 0.195% on ``VSS`` and 0.163% on ``VDD``. The worst capacitance is 292.5 fF of
300 on ``u_ahb_access/command_wdata[26]``, one of the corridor crossings above. ``make clock-figures``: ``clk`` spread
0.196 ns, mean insertion 1.745 ns (at most 1.8), 8 to 10 levels, SRAM clock pins 0.844 to 0.866 ns ahead at the slow
corner and 0.353 to 0.361 ns at the fast one. The final layout is equivalent to the RTL, all eight chains shift, and
the four-state run leaves no control output unknown.

E5, the ECO on R43: 288 cells added, 4 removed, none moved or resized; macros, pins, the clock tree and the grid
unchanged (sign-off's frozen check). The three new registers joined a free ``hclk`` leaf slot each and a ``clk`` leaf
that had kept seven loads, which now has eight, the Liberty limit; R43's final report had flagged that leaf as over
the six loads that revision B's leaves keep. ``SIGNOFF PASS saltation_revb: 30 passed``, setup +0.604 ns (E4: +1.197)
on a path in the resampler's tap registers, hold +0.107 ns, power 24.029 mW. The patched RTL and the final layout are
equivalent, the chains with the new registers (5 and 7) shift, and all 267 ports pass the port-path check.

Side runs
---------

* R35: north pins over the corridor, registers fixed at the pins. The tree stopped with the SRAM clock 0.475 ns ahead:
  the AHB logic had taken the room at the ``clk`` pin, which put the top buffers and the SRAM root 40 um away (clock
  port net 0.09 pF against 0.04) and slowed the SRAM tree by 0.1 ns. The room is now blocked for global placement.
* R36: with the room blocked, a fault in the row search put all north registers in the top row, so ``aln_data`` ran
  up to 1,072 um. Global route: setup +1.767 ns, 26 tracks over.
* R37: registers in rows. The register tree came 0.12 ns faster than in R34 and the SRAM clock only 0.489 ns ahead at
  the tree. A tree of our own for the SRAMs (a branch buffer a macro column and a trunk) left the east column 0.27 ns
  behind the west one and was dropped; a balance cell ahead of the register tree's top buffers took its place.
* R38: with the surplus stage, fill stopped on three link registers that repair had sized up in place into their fixed
  neighbours. Each fixed register now keeps a spare of 0.96 um.
* R39: final setup +0.675 ns, 37,891 cells, 156 ports failing: hold cells behind the port buffers, and the port buffers
  pushed below the register block. The buffer rows were then blocked and the port buffers made delay cells.
* R40: delay cells on the scan ports too broke the chains' order at the tree. Scan ports keep plain buffers.
* R41: final setup +1.516 ns, 37,722 cells, 72 ports failing: ``sg13g2_dlygate4sd2_1`` was too short for the link
  inputs, and the AHB port buffers stood beyond the register strip.
* R42: ``sg13g2_dlygate4sd3_1`` on the link inputs and the west buffer strip: setup +1.266 ns, 37,982 cells, all ports
  within one buffer but an inverter that the surplus stage had left without loads (no parasitics, so the port check
  could not run). The stage now removes it. Its rerun gave R43's figures.
* R44 (after R43, not the release): the surplus stage repaired the limits only where sizing had left a driver over
  one, and detailed routing only where a slew or load limit was broken, so that neither buffered again the nets that
  the removal had left at seven or eight loads. From R43's global routes: no cell added by either repair, 0 slew and
  load violations, placed cells 37,699, hold cells 566, setup +1.106 ns and hold +0.101 ns (flow), and 3 surplus
  buffers left (added by setup and hold repair) against 189. But detailed routing took the five-pin net of
  ``aln_last``'s output register to its port buffer the long way round the skid gates, 106 um against the plan's
  100 um (62 um in R43), so the port-path check failed. E6, its ECO, reached setup +0.191 ns in the flow. Neither was
  signed off, and the change was taken back (commit dc039fe), since there was no time left for a fix of that route and
  a new release check.
* x24: an SRAM clock tolerance of 0.15 ns at the tree let it stop 0.557 ns ahead. The fast-corner offset fell to
  0.31 ns, hold repair took 808 cells and the layout 38,153. The tolerance went back to 0.10 ns.

Release check
-------------

Release 1.2 moves the north pins, so a chip that planned against release 1.1's abstract must take release 1.2's LEF
and timing models. The west pins did not move. Release 1.1 is rebuilt only from its own commit.

R43 and E5 were built in the working build folder from the files of commit eb48213, which later commits of the release
leave unchanged for the layout (records, README, integration notes, and the surplus stage change of R44, taken back in
dc039fe). ``signoff run --release`` passed on both levels in the working build (``SIGNOFF PASS saltation: 30 passed``,
``SIGNOFF PASS saltation_revb: 31 passed``).

The clean-clone ``make signoff`` of dc039fe took 65 minutes, since drc with the extra rules takes about half an hour a
level. It rebuilt both layouts with the same figures (setup +1.694 / +0.604 ns, hold +0.107 ns, power 23.990 /
24.029 mW, synthesized 33,094 / 33,212 cells) and ended ``SIGNOFF PASS saltation: 29 passed`` and
``SIGNOFF PASS saltation_revb: 30 passed`` (the lock comparison is not applicable outside the working tree). Every
own check passed:

* both final layouts equivalent to their RTL
* all eight chains shifted, and no unknown control output
* all 267 ports within their limits on both revisions
* the tests of the power modes, buffer causes and surplus stage as they must

CI on a fresh clone with an empty HOME passed 7 of 7 steps in 3.5 minutes.

What was not run or failed
--------------------------

* The 189 surplus buffers of R43 are not removed (see Cells). R44 shows the cause and a fix that removes all but 3,
  but that fix left one port path over its limit and was not released.
* Tie cells stay at 827 against 800, for the reason given in R34's record.
* One of the 77 ``clk`` leaves kept for revision B (``clk_tree_1_879_net``) has seven loads in R43 instead of six, so
  it kept one free slot, not two. E5 put its new ``clk`` register there, which takes the leaf to the Liberty limit of
  eight. Why the leaf has a seventh load was not traced.
* Power in shift mode and at the fast corner comes from the flow's own analysis, which reads about 4 mW less than
  sign-off's for the same activity, and the drop from OpenROAD, since the router's own grid analysis read nine times
  too high (``tools/README.rst``).
