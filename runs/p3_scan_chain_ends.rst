P3: scan chains ending on registers without reset
=================================================

The four-state check of the placed, stitched netlist failed. ``scan_out[6:0]`` stayed unknown in all 4,113 clk cycles
after both resets, while ``scan_out[7]`` was known. In functional mode a scan output follows the last register of its
chain, and chains 0 to 6 ended on data registers without reset (for example ``u_ref2/mask_q[45]``).

The stitch step now ends each chain on the reset register of the same clock nearest to the chain's end, still never on a
synchronizer's first stage. The chains then ended on reset registers such as ``u_core_reset/second_stage`` and
``u_aligned_output/u_stream/out_valid``, with lengths of 818 to 820 registers on clk and 243 on hclk. The four-state
check of the next placed netlist is recorded with the clock-tree run.
