P1 and P2: bank read registers at the macro pins
================================================

The first placement of the real RTL missed the core clock by 0.39 to 0.50 ns. The failing paths all ran from
``A_DOUT`` of a raw or working bank to its read register. The placer had pulled those registers towards their loads on
the far side of the bank, so the read data crossed the macro row after the 6.4 to 6.7 ns access time, and the plan
leaves only about 1.3 ns for that wire.

We placed every ``rdata`` register of the nine wrappers at the x of its ``A_DOUT`` pin, just outside the halo, and
fixed it there (``flow/bank_side.tcl``) before global placement. The next run (P2) met the core clock with the
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - clk WNS (ns)
     - hclk WNS (ns)
     - worst clk path
   * - P1
     - -0.39 to -0.50
     - not kept
     - bank ``A_DOUT`` to read register
   * - P2
     - +0.63
     - +6.55
     - ``u_map_fitter/intercept_sum[1]`` to ``intercept_sum[23]``

Hold was -0.66 ns at the SRAM inputs with ideal clocks. That is expected before the clock tree gives the SRAM clock pins
their planned offset, and was not judged here. The P1 log was not kept, so its TNS is not known.
