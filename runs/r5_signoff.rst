R5 and R6: the routed layout of revision A at sign-off
======================================================

R5 is the layout of commit 36e1135, built by ``make flow-signoff`` with eight threads. The sign-off command ran whole
on it (``signoff run signoff/saltation.toml --record``). It passed 28 checks and failed one, ``clocks``. The summary of
the report is in ``r5/signoff_summary.txt``, the first paths of the setup and hold reports beside it, and the clock
arrivals and the congestion map of the flow in the same folder.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
   * - setup slack, func, slow corner
     - +0.403 ns
   * - setup slack, shift, slow corner
     - +2.801 ns
   * - hold slack, func and shift, fast corner
     - +0.053 ns
   * - router and deck violations
     - 0 and 0 (the kit's extra rules not run)
   * - LVS
     - pass, SRAMs as black boxes
   * - power at 115 MHz on the workload run
     - 34.5 mW
   * - static IR drop, worst rail
     - 0.09% (1.08 mV), stripes fed along their length
   * - clock skew and latency of clk, slow corner
     - 1.020 ns and 1.903 ns
   * - port register skew
     - 0.165 ns
   * - clock slew at register pins, typical corner
     - 644 ps against 150 ps, 14 pins over

The 14 pins are clock pins of SRAM mask and port registers. Their data pins face the bank's pins, but placement left
some of them on the far side of the bank (a mask register has a constant input, so nothing pulls it towards its pin),
while the clock tree built their leaf on the near side. The leaf wire then runs round the macro. The clock skew of
1.02 ns has the same cause: these sinks see the late, slow edge. Setup and hold still pass everywhere, because the
affected registers hold constants or feed the SRAMs, whose clock is early anyway.

R6 tried narrower leaf clusters (60 um, under the smallest macro's height), so that no leaf could serve both sides of a
bank. Global route overflowed by 617 tracks against a gate of 600, and with the gate raised to 700 the routed layout
read 674 ps at 37 pins, five SRAM input pins over their slew limit (0.898 ns at ``u_map1/u_macro/A_BM[31]``) and
``hresetn`` without a port buffer. We returned to R5.

R7 moved each register whose clock pin read over 0.20 ns at the slow corner beside its leaf driver on the routed
database and routed its nets again. The flow found 37 such registers and rerouted 155 nets. Setup then failed by
1.487 ns at the slow corner, because the moved read and port registers left their SRAM pins, so R7 was dropped without
a sign-off run.

The next attempt should place the SRAM port registers of each
bank on its pin side before global placement without fixing them, and give the tree a leaf per bank side.
