R17: repair buffers by cause
============================

R17 places 41,589 cells, and release 1.1 must bring revision A to 39,000 or fewer. The flow adds 3,771 buffers and
inverters outside the clock, reset and scan_en trees: 3,117 ``rebuffer`` cells from timing-driven placement and setup
repair, 361 ``fanout`` and 17 ``load_slew`` cells from slew and load repair, and 276 port buffers. The 1,011 hold
cells and the 145 gates that setup repair remapped are counted apart. We counted these buffers by the cause that needs
them, to find what can go.

The figures come from ``make buffer-causes`` on R17's final database and its slow extraction, in ``func`` mode with
propagated clocks and the 5% OCV of the constraints. The script ran in about a second.

Result
------

::

    cause                   trees  buffers  inverters   share
    port                      268      276          0    7.3%
    fanout                    686     1271       1237   66.5%
    long wire, corridor        57       66         34    2.7%
    long wire, elsewhere        0        0          0    0.0%
    setup                       0        0          0    0.0%
    surplus                   809      774        113   23.5%
    all                      1820     2387       1384  100.0%

    slew limits at global route: cells 1.755 ns, SRAM inputs 0.417 ns (30% kept back)
    one buf_8 reaches 1978 um into cell inputs and 934 um into SRAM inputs
    corridor from x 794.6 to 1269.2 um
    worst setup slack through a repair cell outside the port buffers 1.296 ns
    fanout trees over their allowance 26, with 47 buffers beyond it
    surplus buffers listed 774, surplus inverters not listed 113

The surplus list holds 694 ``rebuffer``, 66 ``fanout`` and 14 ``load_slew`` buffers, three of them in the raw read
mux.

How each cause is decided
-------------------------

A tree is found from each repair buffer by walking up through repair buffers and hold cells to the original driver,
and then down from that driver through the same cells to the original sinks. Hold cells are passed through but not
counted. The tree then takes the first cause that applies:

- **port**: the port buffers themselves. A tree that holds other buffers besides is counted once, under the cause of
  those.
- **fanout**: the original net has more sinks than the Liberty's fanout limit of 8. With ``n = ceil((sinks - 8) / 7)``
  leaf buffers, the allowance is ``n + ceil(n / 8)``, one level of buffers above the leaves. Two inverters count as one
  buffer. Buffers beyond the allowance are taken in order of fewest loads and go to the next cause that the tree meets,
  else to surplus.
- **long wire**: the largest Manhattan distance from driver to sink is longer than one ``buf_8`` drives within the
  slew limit. The limit is the Liberty's ``max_transition`` (2.5074 ns for cell inputs, 0.5952 ns for SRAM inputs)
  less the 30% that the flow keeps back at global route. The reach uses the slow table of ``buf_8``, the platform's
  signal wire RC with the slow corner's capacitance factor of 1.12, and the Elmore slew of the wire added in
  quadrature. A tree is in the corridor when its pins lie above and below a macro row or on both sides of the
  corridor.
- **setup**: the worst setup slack through a buffer of the tree is under 0.5 ns.
- **surplus**: none of these.

Reading the result
------------------

- Fanout needs two thirds of the repair cells. The broadcast and pipeline registers of the correlator drive the
  largest trees (``u_correlator/last_pipe[6]``, 728 sinks, 112 buffers and 26 inverters in 11 levels). Nearly every
  fanout tree keeps within its allowance. Half of the cells in fanout trees are inverters (1,237 of 2,508), so each
  stage there costs two cells where a buffer would cost one. With single buffers in place of the pairs, these trees
  would hold about 600 cells fewer.
- No tree is held by setup, because the worst slack through any repair buffer on R17 is 1.296 ns. These buffers were
  added at placement and by repair at earlier stages, and we did not trace which stage added each.
- Most surplus trees are short. 362 of them are one buffer before three sinks, 344 of those behind a register's
  ``Q``. 359 surplus trees span under 250 um, 247 span 250 to 750 um, and 203 span 750 to 1,978 um.
- Removing all 887 surplus cells would leave 40,702 placed cells, still 1,702 over the release target.

The surplus list is written only when it holds names. ``remove_buffers`` with no list removes every buffer, the clock
tree too, so the flow must skip it when the file is missing.

What was not checked
--------------------

- The reach is that of a ``buf_8``. Most original drivers are weaker flops and gates, so the 203 surplus trees of more
  than 750 um may miss the slew limit without their buffers. The list is an upper bound, and slew repair must run after
  a removal.
- Setup slack was read with the buffers in place and at the slow corner in ``func`` mode only. The shift mode and the
  fast corner were not read.
- Corridor crossing is judged from the bounding box of the pins, not from the routes.
- The 113 surplus inverters are not listed, because ``remove_buffers`` removes buffers only.
- No removal was run, so the cells saved and the timing after it are not measured.
- ``make test-buffer-causes`` fails a missing extraction, a buffer under a name that no step gives, and a repair
  buffer cut off from its driver, as it must.
