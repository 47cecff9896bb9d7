SALTATION-FRA integration notes
===============================

SALTATION-FRA is handed to chip integration as a flat hard block with nine SRAMs inside. These notes give what the
top-level owner needs beyond the *SALTATION-FRA interface*: the views, the pins and channels, the supplies, the clocks
and resets, and the rules that the chip must keep. Figures name the run that they come from. Release 1.9 is made of
R68, revision A with the reset flags and handshake loads of release 1.9 laid out again by release 1.7's flow, E13,
revision B's placement ECO on it, C10, revision C, the same function as a metal-only change of R68, G18, the 150 MHz
speed grade, D7, the derivative with two 1024-word reference macros, and K18, the compact derivative, its release 1.8
layout K10 with the reset change as an ECO (see their sections). The ports, pins, abstracts and port budgets are those
of release 1.8. Release 1.7 was made of R67, E12, C9, G17 and D5. R62, E11
and C8 (releases 1.4 to 1.6), C7 (release 1.4's revision C) and R58, E8 and G11 (release 1.3), R43 and E5 (release
1.2), R34 and R17 (releases 1.1 and 1.0) appear as named
comparisons. R5 and R5S are earlier layouts of revision A, kept here only where they show why
the supply pins are drawn as described below (R5S is R5 with its supply pins redrawn).

Views
-----

``make views`` writes the hand-off views of revisions A and B, ``make views-c`` those of revision C in
``build/revc/views/``, and ``make grade-views-a`` those of the speed grade in ``build/grade/views/``. Each revision's views stand in the ``views/`` folder
beside the ``final/`` folder of its layout: ``build/flow/views/`` for revision A, and ``$(REVB_FLOW)/views/`` for
revision B, whose layout folder the ECO stage gives in the make variable ``REVB_FLOW`` (``build/eco`` by default).
``make views-a`` and ``make views-b`` build one revision each.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``saltation.gds``
     - layout, standard cells and SRAMs merged by KLayout
   * - ``saltation.lef``
     - abstract: signal pins on their layers, Metal1 to Metal5 and TopMetal1 obstructed over the whole block, supply
       pins on TopMetal1 where the chip's straps cross
   * - ``saltation_slow.lib``, ``saltation_typical.lib``, ``saltation_fast.lib``
     - timing model of one corner each (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C with the SRAMs' -55 C view),
       functional mode
   * - ``saltation.v``, ``saltation_powered.v``
     - final netlist with scan, without and with supply pins
   * - ``saltation_slow.spef``, ``saltation_typical.spef``, ``saltation_fast.spef``
     - extracted parasitics of each corner
   * - ``saltation_func.sdc``, ``saltation_shift.sdc``
     - the block's constraints of each mode as the layout was timed, with the port budgets resolved against its own
       clock arrival

Each timing model is written in a session that has only its own corner loaded, so that no model takes another
corner's delays. The models are written from the functional constraints without their ``set_driving_cell`` lines, since
a driving cell would be counted into every arc from a port, and the chip's own slew indexes the tables. The writer
leaves out the clock-crossing exceptions that have ``-to``, which only makes the model tighter. The parasitics are one
nominal extraction with its capacitance scaled by 1.12 at the slow corner, 1.00 at the typical one and 0.88 at the fast
one.

The models are characterized on the kit's standard-cell Liberty (revision 0.1.4 in ``$PDK_ROOT``), and since release
1.6 sign-off times every level on the same files. The flow platform carries an older copy (revision 0.1.3) that is
about 5% faster per stage, and a chip timed on it would read the block about 0.4 ns better than we sign it off. The
chip should time the block's views and its own cells on the kit's files.

The kit ships each SRAM with slow, typical and fast views, so no figure here rests on a typical-only model.

Revision C's views differ from revision A's in the netlists, the SPEF and the timing models (its patch paths and the
rerouted nets), and its GDS only on Metal1 to Metal5 and Via1 to Via4; its LEF abstract is revision A's. Revision B's
views differ in all of these and in its base layers. Revisions A, B and C and the grade share one footprint; the derivative has its own (see its section). Their abstracts equal release 1.2's in outline, pins (name, layer, shape and
position) and supply pins, which ``make abstract-check`` holds against the committed reference, so a chip planned
against release 1.2 takes any of them. What differs between the 115 MHz revisions and the 150 MHz grade is their
timing and their contents: the Liberty models (the grade's clock latency is about 0.4 ns longer, since its SRAM clock
runs 1.2 ns ahead of its registers), the SPEF, the netlists, the GDS and the constraints, whose ``clk`` period and
bounds into the ``clk`` domain follow the grade's 6.667 ns. The obstructions of the abstracts came out equal too.

``scripts/check_views.py`` reads each revision's views after they are written, and ``make views`` fails if it finds a
fault. It checks:

* that the LEF macro has the die's size, a pin for every netlist port with the netlist's direction, each signal pin
  on the north pin layer at the north edge or on the west pin layer at the west edge, and a full-block obstruction on
  each of Metal1 to Metal5;
* that ``VDD`` and ``VSS`` have pins on TopMetal1 only, each exactly one stripe wide and one strap tall, under every
  strap of the pattern below, and that no shape lies on TopVia2 or TopMetal2;
* that OpenSTA reads each Liberty file, whose library is named after its corner, whose pins and directions are the
  netlist's ports, and in which ``clk`` and ``hclk`` are register clocks;
* that the three models have the same numbers of setup, hold and clock-to-output arcs, and that every output's clock-to-output
  delay falls from the slow to the typical to the fast model;
* the capacitance scale of each SPEF, and the clocks, the case analysis and the port budgets of each mode's SDC.

``make test-check-views`` shows the check failing on three bad copies of revision A's views: supply pins along the
whole stripes, a fast model written from the slow one, and an abstract without its Metal5 obstruction.

On R58's views the check found 287 signal pins (175 north shapes on Metal4, 112 west on Metal3), 84 pins of each
supply under four strap pairs, and 137 setup, 133 hold and 294 clock-to-output arcs at each corner. The slowest mean
clock-to-output delay of R58's models is 4.680, 2.839 and 1.804 ns at the slow, typical and fast corners, counted from
the ``clk`` pin, so it includes the block's clock latency (R43: 4.280, 2.621 and 1.692 ns). E8's and G11's views give
the same pin and arc counts; G11's models read 4.605, 2.801 and 1.811 ns. The output registers now stand at their pins, so the models are faster than release 1.1's (R34:
4.638, 2.823 and 1.801 ns) and release 1.0's (R17: 5.533, 3.328 and 2.118 ns). Release 1.7's R67 gives the same pin and arc counts, with a slowest mean clock-to-output of 5.479, 3.412 and 2.219 ns against R62's 5.456, 3.362 and 2.165 ns (D5: 4.918, 3.045 and 1.974 ns, D1 4.773, 2.932 and 1.890 ns). Release 1.9's views give the same pin and arc counts, with a slowest mean clock-to-output of 4.730, 2.886 and 1.859 ns on R68, 4.736, 2.890 and 1.861 ns on E13, 4.921, 3.052 and 2.009 ns on G18, 3.843, 2.399 and 1.579 ns on D7 and 4.538, 2.800 and 1.819 ns on K18.

Release 1.4's views (R62, E11, C7 and G13) pass the same check with the same pin counts; their netlists carry the
spare cells, whose outputs are open, so a chip's own checks of unloaded outputs should expect the ``spare_`` cells.

We placed R5S's abstract in a test top with TopMetal2 straps at the pattern below, and the grid generator dropped a
TopVia2 stack on all 84 pins of each supply. With the straps 50 um off the pattern it found nothing to connect. R43 and
E5 draw their supply pins in the same way, and the view check finds the same 84 pins a net under the same four strap
pairs. The test top was not repeated with their abstracts.

Pins and channels
-----------------

The three streams sit on the north edge on Metal4, in the order of the neighbors' pin lists, which the flow reads from
``flow/north_pins.txt`` and places from the pin table of release 1.2 (``flow/pin_table.txt``): ``sig_`` first from west to east, then ``aln_``, then ``map_``. Since release 1.2 the 175
north pins stand over the top row's corridor at a pitch of 2.40 um, from x = 823.20 to 1,240.80 um. Releases
1.0 and 1.1 spread them over the whole edge at 11.52 um (x = 59.04 to 2,063.52 um), so every north pin has moved, in
the same order, and the chip's link wiring must be planned against release 1.2's abstract. The AHB-Lite slave,
clocks, resets, scan and ``test_mode`` sit on the west edge on Metal3, at a pitch of 4.20 um on the stretch beside the
center band (112 pins), where they stood in releases 1.0 and 1.1. Both pitches are whole multiples of the layer's
track pitch.

The macros stand in two columns, flush with the west and east core edges, in four rows. Each pair of rows turns its
pins towards one shared channel, so the 64-bit read and write buses stay inside their channel and only samples,
addresses and handshakes use the vertical corridor between the columns. The corridor is narrowest between
``u_work`` and ``u_map0``, at 474.64 um, or 454.64 um between their halos, with the macros where they stood in R17,
and the north pins stand over that stretch.
The SRAMs block Metal1 to Metal4, so no vertical wire can cross a macro row, and the corridor is the only vertical path
between the bands.

The channel heights were set from the global-route congestion map. The first routes overflowed at the mouth of the
corridor in the measurement channel, which carries the raw, working and map banks' buses and the raw read mux, so that
channel was raised from 120 to 160 um (160.20 um). The reference channel stays at 118.62 um. In R43, global route
ended with 28 tracks of overflow on 23 edges, all within the reserve that the layer adjustments keep, so every edge
still had free tracks. Of these, 7 lie at the corridor's mouth in the reference channel, 7 where the corridor meets
the center band above ``u_ref2``, 5 at the mouths of the measurement channel above ``u_raw0`` and ``u_raw1``, and 4
where the corridor meets the measurement channel below ``u_work`` (R34 ended with 18 tracks, R17 with 27). Metal1 to Metal4 are also blocked in the 10 um strips between the macro columns
and the die edge, where global route had pushed buses.

Metal5 crosses the macros and carries the block's own signals and supply stripes, and TopMetal1 carries the block's
supply stripes. The abstract therefore obstructs Metal1 to Metal5 and TopMetal1 over the whole block, and the chip must
route nothing across it below TopMetal2.

Each stream port is registered in the rows below its pin, and each AHB register that the bus reaches, the AHB
output registers and the reset synchronizers stand within 60 um of the west edge beside their pins. A port reaches
its first register, or the first gate where the slave decodes ahead of its registers, through at most one port buffer
(a delay cell on the outputs) within 100 um of wire. ``make port-paths`` measures this on the final database of each
revision. The chip therefore sees the port budgets with no wire of the block's own beyond that.

Metal fill
----------

The block is handed without metal fill. The kit's density rules are judged over windows that cross the block's
edge, and the chip's own straps and wiring change the density of those windows, so only the chip's fill can meet them;
fill drawn in the block could not be moved for them. The chip's fill over the block must keep the kit's fill spacing
to the block's wires and pins on Metal1 to Metal5 and TopMetal1, must not be drawn inside the SRAM macros, and must
stay floating. Its coupling capacitance is not in the block's extraction, so the chip's timing of the block should be
made with its own extraction after fill. The block's drc with the kit's main and extra rules passes without fill, and
density is not checked there.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, with the SRAMs' ``VDD!`` and ``VDDARRAY!`` on
``VDD``. Inside the block, Metal1 rails, Metal5 stripes and 5 um TopMetal1 stripes at a 100 um pitch per net form the
grid. TopMetal2 belongs to the chip, which feeds the block from horizontal TopMetal2 straps where they cross the
TopMetal1 stripes. The block's supply pins are exactly those crossings, so that the drop analysis of the block feeds
its grid only there.

The chip must run straps of each net at these heights, counted from the block's lower edge:

.. list-table::
   :header-rows: 1

   * - net
     - strap (um)
     - width
     - pins
   * - ``VDD``
     - 203 to 213, 603 to 613, 1,003 to 1,013, 1,403 to 1,413
     - at least 10 um, covering the pin
     - 21 a strap, 84 in all
   * - ``VSS``
     - 223 to 233, 623 to 633, 1,023 to 1,033, 1,423 to 1,433
     - at least 10 um, covering the pin
     - 21 a strap, 84 in all

The straps form a pattern of 400 um pitch and 10 um width a net, centered on the die. The chip may run more TopMetal2
over the block, but only these straps connect to it.

The static drop limit of 3% per rail (36 mV at 1.2 V) covers the path from the chip's supply to the block's cells,
so the levels share it:

* The block's own grid, fed at its pins, is given 0.5% (6 mV). Sign-off read 0.212% (2.54 mV) in R58 at 24.0 mW,
  0.212% in E8 at 24.1 mW, and 0.356% (4.27 mV) in the grade G11 at 29.1 mW, all within that share. It dropped 1.95 mV on ``VDD`` and 2.34 mV on
  ``VSS`` (0.20%) in run R43, at 24.0 mW on the workload run at 115 MHz, and 1.95 and 2.35 mV in E5 at 24.0 mW
  (R34: 1.78 and 3.21 mV at 23.8 mW). The worst points are the balance cells ahead of the ``clk`` top buffers beside
  the west edge, 601 to 605 um from the lower edge, on the Metal1 rails, so the drop rests on the lower grid and not
  on TopMetal1. At the power of functional mode at the fast corner (the flow's own analysis, 25.2 mW by its class
  tables) the flow's grid analysis read 0.175% and 0.206%, and in scan shift at 25 MHz 0.037% and 0.046%. R17 dropped 1.04 and 1.23 mV
  at 33.1 mW with its worst point at the same spot, so the worst drop follows the cells gathered beside the clock and
  reset ports rather than the block's total power. The spot was not analyzed further.
* With the stripes fed along their length (R5) the grid dropped 0.814 and 1.08 mV, and with the pins of R5S 0.875
  and 1.09 mV at 34.5 mW, so feeding the grid only at the pins costs little.
* The straps across the block are given at most 1% (12 mV).
* The chip keeps the rest, 1.5% (18 mV), for its drop up to the ends of the straps at the block's edges.

Sign-off judges the block's drop against the whole 3%, because a locked limit cannot be tightened in the sign-off
configuration. The block's 0.5% share is therefore read from the sign-off figure of each run, not enforced by it.

The strap pitch and width follow from the block's current and the TopMetal2 sheet resistance of 0.0145 ohm a square.
In R43 the block draws I = 24.0 mW / 1.2 V = 20.0 mA over a die of W x H = 2,122.56 x 1,636.74 um, so a strap of
pitch P carries the current of its band, I P / H = 4.89 mA at P = 400 um. We take the case where a strap is fed from
one edge of the block only. The current then leaves the strap evenly along its length, and the far end drops
I P / H x 0.0145 x W / (2 w), where w is the strap width. For 12 mV this gives P / w at most 64. The pattern has
P = 400 um (four stripe pitches) and w = 10 um, which drop 7.5 mV (0.63%) fed from one edge and 1.9 mV (0.16%) fed
from both. A strap then carries 0.49 mA per um of width against the layer's limit of 16 mA per um, and a pin takes
about 0.24 mA. Between two straps, a TopMetal1 stripe segment carries about 0.24 mA and drops under 0.1 mV, which
matches the small change from R5 to R5S. The pattern was set in release 1.0 and stays unchanged. At R17's 33.1 mW
it allowed P / w up to 46, and the straps dropped 10.4 mV from one edge.

Clocks, resets and test
-----------------------

* ``clk`` (115 MHz, 8.695 ns; 150 MHz, 6.667 ns in the grade) and ``hclk`` (50 MHz, 20 ns) are asynchronous. The block synchronizes every crossing
  itself, so the chip needs no timing relation between them.
* The block was signed off with every input driven by an ``sg13g2_buf_4`` and every output loading 10 fF. The timing
  models take the chip's own slew and load instead.
* The block's clock latency is in its timing models. Sign-off reads a mean ``clk`` latency of 1.772 ns in R58,
  1.776 ns in E8 and 2.166 ns in G11 at the slow corner. In R43, ``clk`` reached the block's registers 1.745 ns after
  the port on average at the slow corner (0.740 ns at the fast corner), spread over 0.196 ns, and ``hclk`` reached
  them 0.397 to 0.468 ns after its port. The SRAM clock pins are clocked 0.844 to 0.866 ns ahead of the register mean
  inside the block at the slow corner (0.353 to 0.361 ns at the fast corner), and the models include that offset.
  E5's final reports give figures within 1 ps of these.
* ``rst_n`` is asserted asynchronously and released through a synchronizer inside the block. It must be held low for
  at least 200 ns.
* ``hresetn`` must be held low for at least 160 ns and released in step with ``hclk``, as AHB-Lite requires. Its
  release must reach the pin within the same 9 ns as the AHB inputs.
* Both clocks must run at their rated periods while ``rst_n`` is held for its minimum length, and ``clk`` while
  ``hresetn`` is, because the minimum lengths count their cycles.
* ``rst_n`` must also reset both strain-side receivers of ``aln_`` and ``map_``, so that they drop any partial stream.
  After ``rst_n`` the block starts each output stream at beat 0.
* Scan has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: seven on ``clk`` and one on ``hclk``. In shift
  mode ``test_mode`` and ``scan_en`` are high and both clocks run at 25 MHz. In functional mode both are held low.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, not from the clock port, so the chip must
balance its side of each link against the clock latency in the timing model. The minimum input and output delays are
zero, so the chip must hold each input until after the clock edge at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - the chip may use
     - the block keeps
   * - ``sig_`` inputs, ``aln_ready``, ``map_ready``
     - ``clk``
     - 3.5 ns before the pin
     - 8.695 - 3.5 - 0.30 = 4.895 ns
   * - ``aln_`` and ``map_`` outputs, ``sig_ready``
     - ``clk``
     - 4.0 ns after the pin
     - 8.695 - 4.0 - 0.30 = 4.395 ns
   * - ``ahb_`` inputs
     - ``hclk``
     - 9 ns before the pin
     - 20 - 9 - 0.60 = 10.4 ns
   * - ``ahb_`` outputs
     - ``hclk``
     - 9 ns after the pin
     - 20 - 9 - 0.60 = 10.4 ns
   * - ``scan_in``, ``scan_out``, shift mode
     - ``clk`` or ``hclk`` at 25 MHz
     - 10 ns at each end
     - 40 - 10 - 0.30 = 29.7 ns (29.4 ns on ``hclk``)

In the 150 MHz grade the chip may use the same external delays, and the block keeps 6.667 - 3.5 - 0.30 = 2.867 ns
on the link inputs and 6.667 - 4.0 - 0.30 = 2.367 ns on the link outputs. The AHB budgets do not change.

Spare cells and metal-only changes
----------------------------------

From release 1.4 revision A's base layers (and the grade's) carry a pool of spare cells, so that a functional change
after the base masks are made needs only new metal and via masks. ``build/flow/reports/spare_pool.tsv`` lists every
spare cell and spare tie of a layout with its master, place and group, and ``make spare-pool`` reports the pool of a
final layout against it.

.. list-table::
   :header-rows: 1

   * - group
     - where
     - content
   * - ``g0`` to ``g77``
     - a 220 um grid over each standard-cell region, clear of the north port rows and the west AHB strip
     - one each of ``inv_1``, ``inv_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``a21o_1``, ``or2_1``,
       ``mux2_1``, ``xor2_1``, ``buf_2``, ``buf_8``, ``dlygate4sd3_1`` and ``sdfrbp_1`` on ``clk``, with four tie-low and
       one tie-high
   * - ``m0`` to ``m19``
     - among the resampler's tap registers in the measurement channel
     - 548 gates of ten masters (the plan's table) with their ties
   * - ``m20``
     - beside the AHB register file, east of the AHB strip
     - 60 gates with their ties
   * - ``m21`` (from release 1.7)
     - inside the AHB strip, 66 um from ``ahb_hwdata[1]``'s pin along its row
     - six ``nand2_1``, an ``or2_1``, an ``a21o_1`` and an ``inv_1`` for the ``CTRL.EDGE_CLAMP`` write and its read,
       with three tie-lows; other nets keep 1 um clear of them on Metal1 and Metal2
   * - ``flop_channel``, ``flop_core``, ``flop_ahb``
     - measurement channel (``clk``), core access unit (``clk``), AHB register file (``hclk``)
     - four ``sdfrbp_1`` each, two on the domain's reset net and two with the reset tied inactive

Spare names begin with ``spare_``. Every spare input is on a spare tie (``spare_tie_*``) with at most seven loads, and
every spare output is open. The spare flops are sinks of ungated leaves of their clock and links of their clock's scan
chain, with the data input tied low, so a change that uses one changes neither the clock tree nor a chain. The
spare flops' reset trees keep a free slot on each buffer.

A metal-only change is made in the way of revision C, which ``make revc-layout`` builds from revision A's final
database: the change is synthesized and compared with the layout's netlist, the new gates are mapped onto the spare
masters by synthesis with every other cell barred, each is assigned to a free spare within 150 um of its best place by
the wire that it adds (200 um on release 1.7's base, with a spare buffer on every patch net over 300 um), and pins are
reconnected. Only the changed nets are routed, with every other net held as
special wiring in a scratch session and the routed nets spliced back, so that no cell, fill cell or clock wire
changes. ``make revc-held-nets`` shows that no other net moved, and ``make revc-mask-diff`` compares the two GDS files
layer by layer.

Derivative with 1024-word reference macros
------------------------------------------

From release 1.5 the block also comes as a derivative, ``saltation_ref1k``, for a chip whose memory list holds the
kit's 1024-word macro. It keeps revision A's function, ports, pin order, clocks, modes and port budgets, and holds the
references in two RM_IHPSG13_1P_1024x64_c2_bm_bist macros, so it has seven SRAMs. Revision A stays the block of the
requirements, and revisions B and C are changes of revision A only. ``make ref1k-layout`` builds the derivative's
layout and views in ``build/ref1k``, and ``make ref1k-signoff`` signs it off. The figures come from D7 (release 1.9).

.. list-table::
   :header-rows: 1

   * - item
     - revision A (R68)
     - derivative (D7)
   * - die
     - 2,122.56 x 1,636.74 um
     - 2,114.88 x 1,576.26 um
   * - north pins
     - release 1.2's order, pitch and x, on the north edge
     - the same x, order and pitch, on the lower north edge
   * - west pins
     - release 1.2's order at a 4.20 um pitch, 524.16 to 990.36 um
     - the same order and pitch, 60.48 um lower (463.68 to 929.88 um)
   * - supply pins
     - 84 on each net, TopMetal1 stripes from 50 um inside the core edge, four strap pairs from y = 203 um (VDD)
     - 84 on each net, stripes from 40 um inside the core edge, four strap pairs from y = 173 um (VDD)
   * - SRAMs
     - 9: seven 512x64, two 256x32
     - 7: two 1024x64, three 512x64, two 256x32
   * - timing models
     - ``saltation_*.lib`` of R68
     - ``build/ref1k/views/saltation_*.lib``; the same arcs, slowest mean clock to output 3.843 ns at the slow corner
   * - power, workload, typical
     - 25.09 mW
     - 25.58 mW
   * - static drop from the strap crossings
     - 0.33%
     - 0.13%

The derivative's abstract is its own (``flow/reference/saltation_ref1k.lef``). A chip planned against release 1.2's
footprint takes it only where the lower north edge and the lower west pins are allowed for: the north pins keep their
x, and every pin is 60.48 um lower than in revision A, since the die is 16 rows shorter. ``make ref1k-pin-check``
holds the north pins to release 1.2's order, pitch and x and the west pins to its order. The chip's straps must cross
the block at the same 400 um pitch, centered on its height, which gives four pairs; the narrower core moves the first
TopMetal1 stripe so that both nets keep 21 stripes.

The AHB view of the reference store is unchanged (core c, word w in macro c/2 at 512 (c mod 2) + w, written and
read only while the sequencer is idle). The reference read from the 1024x64 arrives about 0.86 ns later than from
the 512x64, which the block absorbs inside its read cycle; no port timing changes because of it. The port budgets are
revision A's; one AHB data bit, ``ahb_hwdata[8]``, has 154 um of wire to its first gates against the project's 150 um
(see Open items). The hand-off views are the same set as revision A's, in ``build/ref1k/views/``, and the spare pool
follows revision A's rules (68 grid clusters, the same allotments and site flops).

Derivative in a compact outline
-------------------------------

From release 1.8 the block also comes as a second derivative, ``saltation_compact``: revision A's netlist, ports,
clocks, modes and port budgets in 10% less die area, for a chip floorplan that gives the aligner less room. Its
abstract is its own (``flow/reference/saltation_compact.lef``). ``make compact-layout`` builds its layout in
``build/compact``, ``make views-compact`` writes the hand-off views in ``build/compact/views/``, and ``make
compact-signoff`` signs it off. The layout is K10 of release 1.8 with release 1.9's reset change put in by an ECO
(K18), so its pins, macros and channels are K10's. The figures come from K18.

.. list-table::
   :header-rows: 1

   * - item
     - revision A (R68)
     - compact derivative (K18)
   * - die
     - 2,122.56 x 1,636.74 um
     - 2,011.20 x 1,553.58 um (3,124,560 um2)
   * - north pins, Metal4
     - 2.40 um pitch, x = 823.20 to 1,240.80 um
     - 1.92 um pitch, x = 809.28 to 1,143.36 um
   * - west pins, Metal3
     - 4.20 um pitch, 524.16 to 990.36 um
     - 3.36 um pitch, 511.98 to 884.94 um (``ahb_hsel`` at the top)
   * - supply pins
     - 84 on each net, TopMetal1 stripes from 50 um inside the core edge, four strap pairs from y = 203 um (VDD)
     - 80 on each net, stripes from 20 um inside the core edge, four strap pairs from y = 162 um (VDD)

Pin positions are centers. Both edges keep revision A's pin order, groups, layers and shapes, and ``make
compact-pin-check`` holds the abstract to the pitches, the first north x and both orders. The north pins stand over the
top row's corridor, 343.28 um wide inside the macros' halos. The chip's straps must cross the block at the 400 um
pitch, centered on its height, and each net keeps 20 TopMetal1 stripes on the narrower core.

The macro rows and channels are revision A's, except that the reference channel is four rows shorter (103.50 um) and the
measurement channel five rows taller (179.10 um). With revision A's heights global route overflowed by 718 tracks, and
K10 by 131. The link registers take twelve rows under the 1.92 um north pitch. The port budgets in ns are revision
A's, and two ports have more wire inside the block than the project's limits (``map_data[1]`` 106 um against 100 um,
``ahb_hwdata[7]`` 180 um against 150 um, the latter to a gate of the ECO), which the chip does not see at the
boundary.

Open items
----------

* Some port paths miss the project's own limits inside the block: ``map_data[0]`` of revisions A, B and C has 108 um
  of wire against 100 um, revision C's ``ahb_hwrite`` and ``ahb_haddr[2]`` reach its spare gates (291 and 173 um), the ref1k derivative's ``ahb_hresp`` and ``sig_ready`` carry a second buffer, and the
  compact derivative's ``map_data[1]`` and ``ahb_hwdata[7]`` are over (see its section). Every port's delay budget
  holds (sign-off's port timing passes), so the chip sees no change.
* None else for the chip. drc runs the kit's main and extra rules on every level; density is not run, since the block is
  handed without fill (see Metal fill).
