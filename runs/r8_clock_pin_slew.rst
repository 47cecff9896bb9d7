R8 to R11: clock-pin slew at the SRAM wrappers
==============================================

R5 failed the sign-off clock check on 14 of 5,975 register clock pins, worst 644 ps at the typical corner against
150 ps, at ``u_map1/mask_q[29]``. Every pin over the limit was a port or mask register of a bank wrapper that stood on
the far side of its bank from the leaf buffer that clocked it, so the leaf wire ran round the macro.

Two causes were found and fixed:

* The mask registers served no function (see the plan, section Changes after freeze). They are gone: 508 registers
  and about 1,100 synthesized cells fewer.
* The raw read mux was fenced into the measurement channel by a region across the whole core width. A region fences
  every other cell out, so the channel held only the mux and the fixed read registers. The banks' port registers and
  any clock buffer that belonged there were pushed to the far side of ``u_raw0``, ``u_raw1``, ``u_work`` and the map
  banks. R10 still showed it after the mask change: the leaf of ``u_raw0/rdata[21..28]`` stood at y = 986.58 um,
  below ``u_raw0``, while its eight registers sat at y = 1,205.82 to 1,209.60 um above it (197 ps). The fence now keeps
  to the corridor's width, and the clock leaves keep to one band between macro rows (R9 on).

Before the fence was understood we guided the port registers into bands on their pin side with placement regions
(R8). Each band sat inside the fenced channel, beside the read registers, and each attempt failed:

.. list-table::
   :header-rows: 1

   * - R8 variant
     - rows guided beside each bank
     - result
   * - a (mask registers still in)
     - 6
     - 10,408 tracks of global-route overflow at the corridor mouths of the measurement channel, setup -1.912 ns
   * - b
     - 4
     - 2,113 tracks of overflow; the ``u_raw0`` port-register leaves detoured, hold -0.334 ns at the fast corner
   * - c
     - 2
     - detailed placement 9,451 sites short

Without the guide and with the fence at the corridor's width (R11), the registers are placed where their data come
from and their clocks follow them, so the guide was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R10
     - R11
   * - register clock pins over 150 ps (typical)
     - 14 of 5,975
     - 8 of 5,467
     - 0 of 5,467
   * - worst clock-pin slew, typical
     - 644 ps
     - 197 ps
     - under 150 ps
   * - global-route overflow (tracks)
     - 414
     - 608
     - 17
   * - setup, slow corner (sign-off)
     - +0.403 ns
     - +0.932 ns
     - +1.673 ns
   * - hold, fast corner (sign-off)
     - +0.053 ns
     - +0.135 ns
     - +0.085 ns

R10's figures come from ``--only clocks,electrical,slack``; R5's and R11's from whole sign-off runs. The R11 sign-off
clock check::

    FAIL  clocks       16 of 18 items passed, 210 s
            fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ...: remove the row

Its two failures are the pending rows of the mended item, which were then removed.
