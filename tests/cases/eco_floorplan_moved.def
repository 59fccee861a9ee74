VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40014 20250 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 700 BY 1 STEP 54 0 ;
TRACKS X 12 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 562 STEP 36 LAYER M2 ;
TRACKS X 12 DO 833 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 421 STEP 48 LAYER M4 ;
COMPONENTS 4 ;
    - u_directory/g_bank[0].g_macro[0].u_ram fakeram_256x128 + FIRM ( 2054 2016 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_window/_101_ NAND2x1_ASAP7_75t_R ;
    - u_window/_102_ INVx2_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 39998 1648 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + PLACED ( 39998 10000 ) N ;
    - win_grant + NET win_grant + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39998 12108 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1500 0 ) ( 1500 20250 )
      NEW M5 120 + SHAPE STRIPE ( 5820 0 ) ( 5820 18000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 40014 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 3660 0 ) ( 3660 20250 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 40014 0 ) ;
END SPECIALNETS
END DESIGN
