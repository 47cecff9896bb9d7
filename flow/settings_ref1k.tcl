# LIBRARIES
set macro_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# FLOORPLAN
# The north pins at release 1.2's x set the width: u_map0's halo must clear the last of them. The rows then keep the
# shape within 1.35:1, under the die area goal
set frozen_core_rows_sites {411 4364}   ;# 2094.72 x 1553.58 um

# MACROS
# The two 1024-word reference macros share the south row, pins up, facing the reference channel
set macro_orientation {u_work R0 u_map0 R0 u_map1 R0 u_raw0 MX u_raw1 MX u_ref01 MX u_ref23 MX}
set macro_rows {
    reference_low {u_ref01 west u_ref23 east}
    raw {u_raw0 west u_raw1 east}
    top {u_work west u_map0 east_second u_map1 east}
}

# PINS
set pin_table_file flow/pin_table_ref1k.txt   ;# release 1.2's pins, 16 rows lower

# GRID
# A narrower core would leave the last VSS stripe outside it at revision A's offset, so both nets keep 21 stripes
set topmetal1_offset 40.0
set strap_pairs 4                    ;# the chip's straps that cross the block, 1,230 um of its 1,576 um height
