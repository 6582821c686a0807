# expect: macros
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mauchline_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2400000 ) ;
ROW ROW_0 CoreSite 336960 340200 N DO 3600 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 336960 343980 FS DO 3600 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 336960 2056860 N DO 2766 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_core.u_replica_bank.gen_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 336960 340200 ) FS + HALO 20000 20000 20000 20000 ;
    - u_core.u_capture.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 600000 1000000 ) N ;
    - u_core.u_test_control.stagger\[0\] sg13g2_dfrbpq_1 + PLACED ( 1000000 1200000 ) N ;
    - u_core.u_raw_buffer.gen_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 400000 1200000 ) E + HALO 20000 20000 20000 20000 ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1200000 105000 ) N ;
    - smp_frame + NET smp_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1200000 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 1664960 1660640 ) ( 2064960 2060640 ) ;
    - LAYER Metal2 RECT ( 1664960 1660640 ) ( 2064960 2060640 ) ;
    - LAYER Metal3 RECT ( 1664960 1660640 ) ( 2064960 2060640 ) ;
    - LAYER Metal4 RECT ( 1664960 1660640 ) ( 2064960 2060640 ) ;
    - LAYER Metal5 RECT ( 1664960 1660640 ) ( 2064960 2060640 ) ;
    - PLACEMENT RECT ( 1664960 1660640 ) ( 2064960 2060640 ) ;
END BLOCKAGES
END DESIGN
