# FLOORPLAN
# Revision A's netlist in 10% less die area. The core keeps revision A's margins and an aspect of 1.3:1, which puts
# the cells and macros of revision A's placement at 59.7% of it
set frozen_core_rows_sites {405 4148}   ;# 1991.04 x 1530.90 um, die 2011.20 x 1553.58 um
set level_utilization_target 0.60    ;# placed cells and macros over the core, judged by the layout targets
# The top row's corridor is 343.28 um inside the halos, since u_map0 and u_map1 with the halo between them take
# 843.28 um. It carries the 175 north pins at 1.92 um and their registers. The lower corridors are 402.08 um
set min_corridor 340.0
# With revision A's channels the map fitter left the shorter center band for the measurement channel, the map banks'
# write registers went above the banks, and global route overflowed by 718 tracks, most of them in the 10 um between
# u_map0 and u_map1 (K1). The reference channel, which holds only its banks' port registers, gives 17 um to the
# measurement channel, and the center band keeps its height. Both are whole rows: 103.50 and 179.10 um
set measurement_channel 177.0
set reference_channel 103.5

# PINS
# North pins at four Metal4 tracks, centered on the top row's corridor; west pins at eight Metal3 tracks, centered on
# the center band's stretch of the west edge. Both keep revision A's order
set pin_table_file flow/pin_table_compact.txt
set north_pin_pitch 1.92
set north_pin_first_x 809.28         ;# um, center of sig_data[0]
set west_pin_pitch 3.36
set west_pin_first_y 884.94          ;# um, center of ahb_hsel
# At 1.92 um the link registers need about 9.3 rows of the span, so they get twelve rows under the port buffers
set north_register_rows 12

# GRID
# Revision A's offset would leave 20 VDD and 19 VSS stripes on the narrower core, so the pattern moves west to keep
# 20 of each. Four of the chip's strap pairs cross the 1,553.58 um die, as on the ref1k derivative
set topmetal1_offset 20.0
set strap_pairs 4

# PLACEMENT
# On the shorter AHB strip the write multiplexers that each ahb_hwdata bit feeds stood up to 93 um from the edge and
# the router chained them, 158 um for ahb_hwdata[10] (K2). They are pulled within 90 um of their pin, as the ref1k
# derivative's D4 did
set port_gate_reach {ahb_hwdata* 90.0}
