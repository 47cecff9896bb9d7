VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saltation ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2039520 1576260 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4207 BY 1 STEP 480 0 ;
ROW ROW_410 CoreSite 10080 1561140 FS DO 4207 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_raw0\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 979020 ) FS ;
END COMPONENTS
PINS 2 ;
    - sig_data[0] + NET sig_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -380 -100 ) ( 380 100 )
        + PLACED ( 380 1200000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -380 -100 ) ( 380 100 )
        + PLACED ( 380 700000 ) N ;
END PINS
NETS 2 ;
    - sig_data[0] ( PIN sig_data[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
