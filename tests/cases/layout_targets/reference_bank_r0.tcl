set macro_orientation {u_work R0 u_map0 R0 u_map1 R0 u_raw0 MX u_raw1 MX u_ref01 MX u_ref23 R0}
