set macro_orientation {u_work R0 u_map0 R0 u_map1 R0 u_raw0 R0 u_raw1 MX u_ref2 R0 u_ref3 R0 u_ref0 MX u_ref1 MX}
