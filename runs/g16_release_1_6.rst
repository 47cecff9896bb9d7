G14 to G16, D4 and the sign-off Liberty: release 1.6
=====================================================

Release 1.6 changes no layout of revisions A, B and C. The grade gets a new layout (G16) that closes its port path
miss, the derivative keeps D1 after a third attempt at its own (D4), and every level is signed off again on the kit's
standard-cell Liberty, which the comparison of the flow's timing with sign-off's (T1) showed sign-off had not been
reading.

The grade's ``aln_ready``
-------------------------

In G13 the port path of ``aln_ready`` was 109 um against 100 um. The port's delay cell stands under its pin in the
north buffer rows, and the two stall gates that it drives (``_54377_`` nand4, ``_52746_`` nand2b) were put by
timing-driven global placement below the north link registers, 67 um under the pin, and the nand2b 40 um aside, next
to the four gates that it feeds. The path has 2.85 ns of slack at 6.667 ns, so the gates can move.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``aln_ready``
     - ports over
     - clock
     - sign-off
   * - G13
     - release 1.4
     - 109 um
     - 1 of 267
     - 12 to 13 levels, spread 0.183 ns
     - PASS, +0.312 / +0.118 ns (platform Liberty)
   * - G14
     - the port's gates pulled within 75 um of the pin before legalization
     - 79 um
     - 0 of 267
     - 59 registers at 14 levels, spread 0.171 ns
     - PASS, +0.183 / +0.104 ns (platform Liberty)
   * - G15
     - G14, and no new balance cell above a register at the level limit
     - 79 um
     - 0 of 267
     - 12 to 13 levels, 3 cells left out, spread 0.222 ns
     - not run
   * - G16
     - G15, and extraction with the technology's via resistances
     - 78 um
     - 0 of 267
     - 12 to 13 levels, 3 cells left out, spread 0.178 ns
     - PASS, +0.118 / +0.090 ns (kit Liberty)

G14 moved one gate (the nand2b, toward the nand4 under the pin), and its legalized distance from the pin fell from
104 to 74 um. The move is the placement step ``port_gate_reach`` in ``flow/detailed_placement.tcl``: a level names
input ports and a reach, and any gate that the port buffer drives beyond the reach is moved toward the pin, along the
pin's edge first. Levels that don't name it are unchanged, and revision A rebuilt with the new script is byte for byte
R62.

G14 lost the grade's 13-level target: the trim on the extracted wires added ``clk_balance_358586`` above 59 registers
(spare flops among them) that were already at 13 levels. Nothing in the balance knew the target. The balance now
adds a cell only where every register below keeps within ``clock_levels_max``, and resizes an existing cell
otherwise (``flow/trees.tcl``). In G15 the trim left three cells out and the levels are 12 to 13. Revision A rebuilt
with the rule is byte for byte R62, since no cell of R62 had met the limit.

G16 adds the extraction fix that T1 found. ``read_extracted_parasitics`` extracted on the placement estimate's via
resistances (2 ohm a cut), and sign-off on the technology's (20 ohm). The grade now names the technology's values in
``extraction_cut_resistance``, and the flow sees its wire-heavy paths as sign-off does. The final flow figures are
+0.039 ns setup and +0.021 ns hold (the hold on the flow's own ``scan_out[0]`` budget, which sign-off replaces with the
scan port budgets of its configuration). The other levels keep the estimate's values, so that their layouts stay as
released.

G16 own checks (``make grade-own-checks`` with ``GRADE_FLOW=build/g16``): four-state and scan shift through all
chains pass, layout targets pass, the clock figures pass (spread 0.178 ns, SRAM clock pins 1.339 to 1.370 ns ahead
of the register mean 2.322 ns, 12 to 13 levels), port paths 0 of 267 over, abstract equal to release 1.2's, cell
classes 41,485 placed, less 820 transition-limit and 2,297 spare cells, 38,368 (the grade has no cap), 235 hold
cells and 827 functional ties (the listed miss).

The derivative's ``ahb_hwdata[8]``
----------------------------------

D1 has the bit at 154 um against 150 um. Its four first gates are the write multiplexers (``a22oi``) of four AHB
registers, at x = 53 to 79 um and up to 50 um below the pin, and the router chains them, so the path to the farthest
is near the whole net's wire (155 um). D2 and D3 fenced the AHB and reset inputs' gates into the strip (release 1.5).
D4 is the third attempt: the grade's step with a reach of 90 um on ``ahb_hwdata*``, along the pin's edge first, so
that the multiplexers close up on their pin's height outside the register strip. At detailed placement it moved 33
gates and took the bus's farthest gate from 115 to 103 um (``ahb_hwdata[8]`` 108 to 96 um). A reach of 70 um had
pushed the gates into the strip, and legalization put them farther out (121 um), so it was not routed.

Routed, D4 has the AHB bus at 125 um at most (``ahb_hwdata[11]``), but 32 of 267 ports over: 30 ``sig_data`` inputs
and ``sig_last`` got a hold cell behind their delay cell, and ``ahb_hresp`` a setup buffer. The clock tree at the tree
stage was the same as D1's, but the sizing on the global routes came out otherwise from its first height (siblings 0.051
against 0.052 ns apart), and the routed registers came out later (mean 1.718 against 1.655 ns, latest 1.816 against
1.728 ns, spread 0.292 ns). Hold repair after routing then found 39 endpoints against D1's 22, and the north link
inputs, whose delay cell is the longest there is, could only take a second cell. D4 loses the port paths of 32 ports
for one, so D1 stands and the miss stays listed with the three attempts. ``runs/d4/`` keeps D4's settings patch, its
port paths and its clock figures.

The sign-off Liberty
--------------------

T1 found that sign-off had read the flow platform's copy of the standard-cell Liberty (revision 0.1.3), about 5%
faster per stage than the kit's revision 0.1.4 that synthesis, the flow and the hand-off models use. Every level's
sign-off now names the kit's files for its three corners (``signoff/kit_liberty.toml``). The layouts are the same; the
figures move:

.. list-table::
   :header-rows: 1

   * - level
     - setup, ns (release 1.5 / 1.6)
     - hold, ns
     - power, mW
     - worst slew, ns
     - IR drop, %
   * - revision A, R62
     - +0.641 / +0.234
     - +0.062 / +0.036
     - 24.897 / 25.222
     - 0.871 / 0.875
     - 0.301 / 0.303
   * - revision B, E11
     - +0.640 / +0.233
     - +0.067 / +0.041
     - 24.938 / 25.263
     - 0.894 / 0.898
     - 0.242 / 0.243
   * - revision C, C8
     - +0.644 / +0.237
     - +0.062 / +0.036
     - 24.952 / 25.277
     - 0.963 / 0.966
     - 0.301 / 0.303
   * - derivative, D1
     - +0.515 / +0.128
     - +0.079 / +0.046
     - 25.27 / 25.595
     - 0.859 / 0.861
     - 0.290 / 0.292
   * - grade, G13 / G16
     - +0.312 / +0.118
     - +0.118 / +0.090
     - 30.287 / 30.659
     - 0.878 / 0.905
     - 0.394 / 0.390

Every level passes with the kit's files. Hold is now the thinnest margin on the 115 MHz levels (+0.036 ns at
``u_ref2/u_macro/A_DIN[61]`` on R62, at the fast corner). G16's worst setup path is ``map_ready`` into the map output
link's register (+0.118 ns), and its worst hold a scan input (+0.090 ns).

What was not run
----------------

G15 was not signed off, since G16 followed it within the hour. D4 was not signed off.

Release check
-------------

Release 1.6 pairs R62, E11 and C8 (unchanged) with G16 and D1, all signed off on the kit's Liberty. The records
(``--record``) gave SIGNOFF PASS with 29 (R62), 30 (E11), 30 (C8), 29 (D1) and 29 (G16) passed, and ``--release`` 30,
31, 31, 30 and 30 passed.

The clean-clone ``make signoff`` of 9f509da took 83 minutes, with four sign-offs at a time, rebuilt all five layouts
byte for byte (the final DEFs of R62, E11, C8, G16 and D1) and ended ``SIGNOFF PASS`` on every level: saltation 29,
saltation_revb 30, saltation_revc 30, saltation_150 29 and saltation_ref1k 29 passed (the lock check does not apply
outside the working tree). The project's own checks passed on every level, with the three listed misses.

An earlier clean clone of 7124d3b also rebuilt the five layouts byte for byte and gave SIGNOFF PASS on revision A and
the grade, but its derivative sign-off failed its record check alone: that commit's ``runs/signoff.csv`` still held
D1's figures on the platform's Liberty. It was stopped, and the release was checked on the later commit.

CI on a fresh clone of 9f509da with an empty HOME passed 11 of 11 steps in 9.1 minutes, while the clean-clone run
was going.
