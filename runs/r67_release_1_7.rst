R63 to R69, E12, C9, G17 and D5: release 1.7
============================================

Release 1.7 lays revision A's base layers out again (R67) and makes revisions B and C, the grade and the derivative
again on them (E12, C9, G17, D5). The RTL, the outline, the pins and every limit are unchanged. Every new step of the
flow stands behind one make variable, ``RESPIN``, which makes every level read ``flow/settings_respin.tcl``; the plan
(section Base-layer respin) gives the settings and their reasons.

Extraction and clock insertion
------------------------------

R62's mean ``clk`` insertion reads 1.780 ns on the flow's extraction and 1.813 ns on sign-off's, over the 1.8 ns
target. The clock figures check now judges the mean on both extractions (``make clock-figures-signoff`` reads
sign-off's copy of the layout with its parasitics), and R62's figure was listed as ``clock_insertion`` until this
release. R63 to R66 were made from R62's global routes with the detailed route and everything after it redone, so that
they differ from R62 only in the step that each adds:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - register mean (flow)
     - SRAM lead
     - spread
     - hold cells
   * - R62
     - release 1.4
     - 1.780 ns
     - 0.903 to 0.924 ns
     - 0.159 ns
     - 484
   * - R63
     - technology via resistances in the extraction
     - 1.824 ns
     - 0.882 to 0.913 ns
     - 0.153 ns
     - 546
   * - R64
     - R63, the register tree's offset cell (``buf_16``, 0.123 ns) taken out
     - 1.721 ns
     - 0.786 to 0.816 ns
     - 0.153 ns
     - 694
   * - R65
     - R63, top delay cells one size faster on the latest branch first, to 1.77 ns
     - 1.776 ns
     - 0.833 to 0.864 ns
     - 0.219 ns
     - 642
   * - R66
     - R65, and a delay cell ahead of the 32 clock leaves of the reference banks' write data registers
     - 1.774 ns
     - 0.832 to 0.863 ns
     - 0.265 ns
     - 572

Sign-off's extraction read R66 at 1.767 ns, 0.264 ns of spread and 0.830 ns of least lead, 7 ps under the flow, so the
flow's limit was set at 1.79 ns. Insertion and lead move together, because the SRAM tree's insertion is fixed by its
own buffers, and every 0.01 ns of lead at the SRAM data inputs costs hold cells: 546 at 0.898 ns, 694 at 0.80 ns.
Speeding up single top branches costs fewer than moving the whole tree. Sizing the SRAM tree's buffers up, or letting
its builder skew the banks by 0.5 ns, left its insertion within 0.03 ns of R62's, and taking out its buffers with one
load left long unbuffered nets that made the map banks slower (both at the tree only, not routed).

R67 is revision A from scratch with every respin setting, the CTRL allotment included. On its own placement the write
register skew of R66 cost more hold cells on the scan inputs of the delayed registers than it saved (646 with it, 612
without, at the same insertion, trials on an earlier R67 placement), and it was taken out again. The register hold
margin of 0.04 ns against 0.05 ns saved about 50 more on the same trials, and an SRAM hold margin of 0.010 against
0.015 ns about 60. R67 keeps 0.015 ns.

Hold at the SRAM inputs
-----------------------

``make timing-compare`` now splits hold at ``u_ref2/u_macro/A_DIN[61]`` and the ten worst SRAM data inputs like the
setup classes. On R62 the flow read them 28 to 40 ps better than sign-off. The via resistances took 24 to 38 ps of
that, through the capture clock at the SRAM, which sign-off read 60 to 66 ps later (the SRAM tree's long nets: 37 to
56 ps into ``clkbuf_1_1_0_clk_sram``), and the launch clock at the write data registers, 27 to 34 ps later. The timer,
the Liberty and the mode setup moved nothing. Left over: 2 to 4 ps at the ten, 7.9 ps worst of all 874 SRAM hold ends,
1.5 ps at the median. The flow's SRAM hold margin is therefore 0.015 ns, that remainder and the same again as reserve.

On the new layouts the comparison (``runs/r67/timing_compare_*.txt``) reads hold at the eleven SRAM inputs within 0.6
to 7 ps of sign-off on R67 (``A_DIN[61]`` +0.184 ns in the flow, +0.179 ns at sign-off) and within 4 ps on D5, with
no step over 20 ps. Setup steps over 20 ps: the extraction on the worst logic path, where the flow reads 0.082 ns (R67)
and 0.091 ns (D5) worse than sign-off, since its extraction gives short nets more capacitance, the same on D5's worst
wire path (0.074 ns), and on R67's worst port path the timer (+0.151 ns) and the mode setup (-0.105 ns), which nearly
cancel. Timer, Liberty and mode setup agree within 1 ps elsewhere.

CTRL write spares
-----------------

C8's write of ``CTRL.EDGE_CLAMP`` is three ``nand2`` gates, the first reading ``ahb_hwdata[1]``'s port buffer output,
into ``spare_flop_ahb_reset_0``; on the new base the bit's read into ``HRDATA[1]`` also joins the strip's decode in a
``nand2`` and an ``or2``. Revision A now holds group ``m21`` (six ``nand2``, an ``or2``, an ``a21o``, an inverter and
three tie-lows) 66 um from the pin along its row, at x 60 to 71 um, y 877 to 892 um. Legalization moved 242 cells by
706 um in all, at most 14.3 um, and no AHB or reset first stage by more than 1 um. The register stays on the AHB site
flop, since a flop added at detailed placement is on no scan chain and the layout targets fail on that.

The keep-out closes Metal1 and Metal2 to other nets 1 um round every spare in a port zone, with 0.5 um windows round
each signal pin, from the global route until the routed database is written (93 obstructions on R67). On a trial base
without it, 13 other nets lay over the group, one of them ``ahb_hwdata[2]``'s port net; with it, 5, none a port net.

Revision C on the new base took three changes to its own stage, all behind the switch: the assignment reach is
200 um (one ``nand2`` of the ``cfg_edge_clamp`` cone found its nearest free spare at just over 150 um; C8 took one at
149.4 um), and its route takes the held nets within 3 um of a violation against a cell's own shapes into the next
round (C9a and C9b left Metal1 spacing violations at the SCD pins of ``u_resampler/tap_first[7]`` and
``window_words[197]``, which name no held net). Long patch nets then broke the antenna ratio on Metal3, on a new net
each time (``revc_net_385`` into ``spare_flop_core_tied_1/D`` at 229 against 200 with the 500 um buffer length,
``spare_flop_ahb_tied_0_scan`` into ``spare_g36_mux2_1/A0`` at 400 um), and revision C may add no diode.

Tie cells
---------

The cell classes check computes the floor of functional ties from each layout's own tie pins, ceil(high/8) +
ceil(low/8), and fails over the floor plus 1%. Every release 1.6 layout and every new one sits exactly at its floor:
R62 and R67 827 for 5,463 high and 1,148 low pins (limit 836), E11 828, the derivative 757 (limit 765). A layout with
one tie a load (6,611 ties) fails, and so do one with no tie and a cut database. The ``tie_cells`` pending row is
closed.

The derivative's port paths
---------------------------

D5's first layout (R69) had 39 ports over their wire limit, 37 of them ``aln_`` outputs: the last hold repair, in which
the port nets are free, padded 58 ends that met hold narrowly and put a ``dlygate4sd1`` ahead of each output's port
buffer. That padding is left out when the repair's margin is just under zero, and with -0.001 ns D5 has only
``ahb_hwdata[8]`` over (154 um), as D1; the row ``ref1k_port_paths`` keeps its three attempts.

Against release 1.6
-------------------

Sign-off's figures unless marked; the clock figures on sign-off's extraction (``make clock-figures-signoff``).

.. list-table:: Revision A and B
   :header-rows: 1

   * - target
     - R62
     - R67
     - E11
     - E12
   * - setup / hold (ns)
     - +0.234 / +0.036
     - +1.021 / +0.084
     - +0.233 / +0.041
     - +1.021 / +0.084
   * - worst transition (ns)
     - 0.875
     - 0.886
     - 0.898
     - 0.883
   * - power, workload (mW)
     - 25.222
     - 25.302
     - 25.263
     - 25.346
   * - static IR drop
     - 0.303%
     - 0.302%
     - 0.243%
     - 0.256%
   * - ``clk`` mean insertion, spread (ns)
     - 1.813, 0.185
     - 1.764, 0.246
     - 1.814, 0.191
     - 1.767, 0.245
   * - SRAM lead (ns), levels
     - 0.876 to 0.907, 8 to 10
     - 0.812 to 0.845, 8 to 10
     - not run
     - 0.816 to 0.849, 8 to 10
   * - ports over their wire limit
     - 0 of 267
     - 0 of 267
     - 0 of 267
     - 0 of 267
   * - hold cells (budget 600)
     - 484
     - 675
     - 485
     - 677
   * - placed cells less the classes (cap 38,000)
     - 37,692
     - 37,874
     - not counted
     - not counted
   * - change against revision A
     -
     -
     - 297 added, 7 removed, 1 moved
     - 302 added, 6 removed, 0 moved

Revision C, C9 against C8: SIGNOFF PASS 30 (record) and SIGNOFF PASS 31 (``--release``), setup +1.018 ns (C8 +0.237), hold
+0.085 ns (+0.036), worst transition 0.945 ns (0.966), 25.351 mW (25.277), IR drop 0.302% (0.303%), frozen check 0
cells added, removed, moved or resized and 1,055 nets rerouted (C8 1,036), 402 spares used (393), 0 of 267 ports
over (1, ``ahb_hwdata[1]`` 178 um, now 77 um), 1,077 nets routed with no loop (C8 had one on ``_21530_``), 0 places
inside a held clock net's rule spacing. Its own checks pass: clock figures on sign-off's extraction (mean 1.767 ns, spread 0.246 ns, lead 0.817 to 0.850 ns, 8 to 10 levels), patch paths (86 ends, setup +2.105 ns, hold +0.198 ns in the flow), held nets and masks, equivalence with revision B's RTL, scan shift, four-state, the pool with its used spares, port paths and the abstract.

.. list-table:: Grade and derivative
   :header-rows: 1

   * - target
     - G16
     - G17
     - D1
     - D5
   * - setup / hold (ns)
     - +0.118 / +0.090
     - +0.163 / +0.086
     - +0.128 / +0.046
     - +0.404 / +0.009
   * - worst transition (ns)
     - 0.905
     - 0.870
     - 0.861
     - 0.844
   * - power, workload (mW)
     - 30.659
     - 30.54
     - 25.595
     - 25.57
   * - static IR drop
     - 0.390%
     - 0.396%
     - 0.292%
     - 0.294%
   * - ``clk`` mean insertion, spread (ns)
     - 2.307, 0.182 (sign-off's report)
     - 2.167, 0.168
     - 1.691, 0.231 (sign-off's report)
     - 1.714, 0.256
   * - SRAM lead (ns), levels
     - 1.339 to 1.370 (flow), 12 to 13
     - 1.164 to 1.203, 12 to 13
     - 0.864 to 0.928 (flow), 7 to 9
     - 0.872 to 0.938, 7 to 9
   * - ports over their wire limit
     - 0 of 267 (``aln_ready`` 78 um)
     - 0 of 267 (``aln_ready`` 76 um)
     - 1 (``ahb_hwdata[8]`` 154 um)
     - 1 (``ahb_hwdata[8]`` 154 um)
   * - hold cells
     - 235
     - 276
     - 253
     - 321

The grade's lead came out at 1.16 to 1.20 ns against G16's 1.34 to 1.37 ns, within its 1.15 ns floor; the cause was
not traced. D5's hold of +0.009 ns at sign-off is the thinnest of the release. In the flow its worst end is the scan
input of ``u_ingest/beat_data[59]``, from the aligned output's register, where the first hold repair holds the port
registers' nets and the last one, with a margin just under zero, leaves an end that meets hold narrowly as it is.
Sign-off's own worst end was not read.

Release check
-------------

The clean-clone ``make signoff`` of eab4882 took 73 minutes with four sign-offs at a time and rebuilt all five
layouts byte for byte (the DEFs of R67, E12, C9, G17 and D5 against the working folders). It gave SIGNOFF PASS on
``saltation`` 29, ``saltation_revb`` 30, ``saltation_150`` 29 and ``saltation_ref1k`` 29 (lock not applicable outside
the working tree) with those levels' own checks passing, and ``saltation_revc`` failed only its record check, since
that commit's ``runs/signoff.csv`` still held C8's figures (setup 1.0176 against 0.23697). C9's record was then
committed (a2f24bc, which changes ``runs/signoff.csv`` alone), the clone was moved to it, and ``make revc-signoff``
ran again there: SIGNOFF PASS ``saltation_revc`` 30 with its own checks passing, in 31 minutes. CI on a fresh clone of eab4882 with an empty HOME passed 11 of 11 steps in 9.7 minutes.
