R5S: supply pins under the chip's straps
========================================

R5 had its supply pins along the whole length of every TopMetal1 stripe. The drop analysis of sign-off feeds a net at
its block pins, so it fed each stripe everywhere and read 0.09%, which the chip would never give. The block's pins are
now drawn only where the chip's TopMetal2 straps cross the stripes: four strap pairs at a 400 um pitch, 10 um wide,
derived in the integration notes (section Supplies). The grid script draws them after the grid generator, and the
floorplan of the R5 netlist gives 84 pins a net.

R5S is R5's final database with its pins redrawn by the same script, written as DEF and merged to GDS again. Its
placement, wires and timing are R5's. We ran the sign-off checks that read the pins (``--only ir,power``, ``grid``,
``routing,lvs`` and ``drc``, four jobs each):

::

    PASS  ir           2 of 2 items passed, 203 s
            note: static, with ideal supplies: VDD over its 84 pin shapes on TopMetal1; VSS over its 84 pin shapes on TopMetal1
    drop/VDD: 0.072917 % (at most 3), 0.875 mV at clkbuf_6_5_0_clk (810.96, 1504.95)
    drop/VSS: 0.090833 % (at most 3), 1.09 mV at sram_clock_root (23.76, 608.19)
    PASS  grid         7 of 7 items passed, 39 s
    PASS  routing      6 of 6 items passed, 198 s
    PASS  lvs          11 of 11 items passed, 392 s
    PASS  drc          3 of 3 items passed, 380 s

.. list-table::
   :header-rows: 1

   * - figure
     - R5, pins along the stripes
     - R5S, pins under the straps
   * - supply pin shapes a net
     - 21
     - 84
   * - worst drop, ``VDD``
     - 0.814 mV (0.068%)
     - 0.875 mV (0.073%)
   * - worst drop, ``VSS``
     - 1.083 mV (0.090%)
     - 1.09 mV (0.091%)
   * - average drop, ``VDD``
     - 0.095 mV
     - 0.156 mV
   * - power on the workload run
     - 34.5 mW
     - 34.5 mW

The worst points did not move. They sit on Metal1 rails under a clock buffer and the SRAM clock root, so the drop comes
from the rails and their via stacks, and a TopMetal1 segment between two straps adds under 0.1 mV. No stripe had to be
widened or added. The straps' own drop across the block (at most 10.8 mV) belongs to the chip's share and is not in
these figures, since the analysis holds the pins at the ideal supply.

Not run on R5S: the timing, electrical, function and equivalence checks, which do not read the supply pins. The first
layout built with the changed grid script is the next full run.
