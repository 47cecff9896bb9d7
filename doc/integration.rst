SALTATION-FRA integration notes
===============================

SALTATION-FRA is handed to chip integration as a flat hard block with nine SRAMs inside. These notes give what the
top-level owner needs beyond the *SALTATION-FRA interface*: the views, the pins and channels, the supplies, the clocks
and resets, and the rules that the chip must keep.

Views
-----

``make views`` writes the hand-off views of a revision into ``build/flow/views/``, and ``make gds`` the layout into
``build/flow/final/``:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``final/saltation.gds``
     - layout, standard cells and SRAMs merged by KLayout
   * - ``views/saltation.lef``
     - abstract with pins and obstructions
   * - ``views/saltation_slow.lib``, ``views/saltation_fast.lib``
     - timing model of one corner each, written in a session with only that corner loaded and without the driving
       cell on the clock ports
   * - ``views/saltation.v``, ``views/saltation_powered.v``
     - final netlist with scan, without and with supply pins
   * - ``views/saltation_slow.spef``, ``views/saltation_fast.spef``
     - extracted parasitics of each corner
   * - ``views/saltation.sdc``
     - the block's functional constraints as the layout was timed

No typical-corner timing model is written yet.

Figures taken from an SRAM's Liberty are as good as the kit's views. The kit ships each SRAM with slow, typical and
fast views, so no figure here rests on a typical-only model.

Pins and channels
-----------------

All pins are on Metal2 to Metal5. The three streams sit on the north edge in the order of the neighbors' pin lists,
which the flow reads from ``flow/north_pins.txt``: ``sig_`` first from west to east, then ``aln_``, then ``map_``. The
AHB-Lite slave, clocks, resets, scan and ``test_mode`` sit on the west edge, on the stretch beside the center band.

The SRAMs block Metal1 to Metal4, and only Metal5 runs over them. We placed the macros in four rows flush with the
west and east core edges, with pins facing a shared channel in each pair of rows, so the 64-bit read and write buses
stay inside their channel and only samples, addresses and handshakes use the vertical corridor between the columns.
The chip must route nothing across the block. Metal5 over the macros carries the block's own signals and supply
stripes, and TopMetal1 carries the block's supply stripes.

Pin access along the packed north edge and at the SRAM pins uses the lower layers heavily. Each link port is
registered next to its pin, so a north pin drives or loads one flop (through a buffer where the port check needs one)
and the chip sees only the port budgets.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, with the SRAMs' ``VDD!`` and ``VDDARRAY!`` on
``VDD``. The supply pins are the TopMetal1 stripes. The chip feeds them from TopMetal2 straps at their crossings with
the stripes. The block's static drop limit of 3% per rail is counted from those feed points, and the chip's own drop
to them must be budgeted at chip level, since the two add. TopMetal2 belongs to the chip and the block draws nothing
on it.

The strap pitch is not fixed yet. Until it is, the block's drop (0.09% in run R5, 34.5 mW at 115 MHz) is measured with
every stripe fed along its length, which reads lower than the real feed points will.

Clocks, resets and test
-----------------------

* ``clk`` (115 MHz) and ``hclk`` (50 MHz) are asynchronous. The block synchronizes every crossing itself, so the chip
  needs no timing relation between them.
* Both clock ports are driven like a ``sg13g2_buf_4`` and both must arrive with the slew the timing model assumes.
  The SRAM clock pins are clocked ahead of the register leaves inside the block, so the block's timing model already
  includes that offset.
* ``rst_n`` must be held low for at least 200 ns and ``hresetn`` for at least 160 ns. ``hresetn`` must be released in
  step with ``hclk``, as AHB-Lite requires.
* ``rst_n`` must also reset both strain-side receivers of ``aln_`` and ``map_``, so that they drop any partial stream.
* Scan has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: seven on ``clk`` and one on ``hclk``. In shift
  mode ``test_mode`` and ``scan_en`` are high and both clocks run at 25 MHz.
