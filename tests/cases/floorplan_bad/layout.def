# ============================================================================
# layout.def : placed layout that breaks the floorplan targets
# ============================================================================
# The die is square, way 1 word 1 faces away from its channel, the keep-outs
# of way 3 are missing, key_data[0] sits on the east edge, a supply strap runs
# on Metal4, one flop has no scan twin, and no chain reaches its scan output.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipsg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;

ROW ROW_0 CoreSite 10080 11340 FS DO 4125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1970640 FS DO 4125 BY 1 STEP 480 0 ;

TRACKS X 480 DO 4166 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 4761 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 4166 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 4761 STEP 420 LAYER Metal2 ;

COMPONENTS 11 ;
    - g_way\[0\].u_way.u_word0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 1855640 ) N ;
    - g_way\[0\].u_way.u_word1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 1606860 ) FS ;
    - g_way\[1\].u_way.u_word0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 1480520 ) N ;
    - g_way\[1\].u_way.u_word1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 1231740 ) N ;
    - g_way\[2\].u_way.u_word0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1205600 1855640 ) N ;
    - g_way\[2\].u_way.u_word1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1205600 1606860 ) FS ;
    - g_way\[3\].u_way.u_word0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1205600 1480520 ) N ;
    - g_way\[3\].u_way.u_word1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1205600 1231740 ) FS ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 900000 11340 ) FS ;
    - scan_flop sg13g2_sdfrbpq_1 + PLACED ( 950000 11340 ) FS ;
    - clock_buffer sg13g2_buf_8 + PLACED ( 100000 11340 ) FS ;
END COMPONENTS

PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20160 360 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1999640 500220 ) N ;
    - verdict_valid + NET verdict_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1100160 360 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1999640 600180 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 400260 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 420420 ) N ;
END PINS

BLOCKAGES 6 ;
    - PLACEMENT RECT ( 10080 1848080 ) ( 794560 1855640 ) ;
    - PLACEMENT RECT ( 10080 1725640 ) ( 794560 1733200 ) ;
    - PLACEMENT RECT ( 10080 1472960 ) ( 794560 1480520 ) ;
    - PLACEMENT RECT ( 10080 1350520 ) ( 794560 1358080 ) ;
    - PLACEMENT RECT ( 1205600 1848080 ) ( 1990080 1855640 ) ;
    - PLACEMENT RECT ( 1205600 1725640 ) ( 1990080 1733200 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 1990080 15120 )
      NEW Metal4 2200 + SHAPE STRIPE ( 500000 11340 ) ( 500000 1974420 ) ;
END SPECIALNETS

NETS 4 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_net ( clock_buffer X ) ( plain_flop CLK ) ( scan_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
