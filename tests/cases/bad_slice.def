VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179658 176040 ) ;
COMPONENTS 20 ;
    - g_bank\[0\].g_macro\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 1998 90048 ) N ;
    - g_bank\[0\].g_macro\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 30726 90048 ) FN ;
    - g_bank\[0\].g_macro\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 59454 90048 ) FN ;
    - g_bank\[0\].g_macro\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 86022 90048 ) FN ;
    - g_bank\[1\].g_macro\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 1998 2016 ) FN ;
    - g_bank\[1\].g_macro\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 30726 2016 ) FN ;
    - g_bank\[1\].g_macro\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 59454 2016 ) FN ;
    - g_bank\[1\].g_macro\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 88182 2016 ) FN ;
    - u_payload.u_macro fakeregfile_64x64 + FIXED ( 143802 146016 ) FN ;
    - u_retry.u_macro fakeregfile_128x64 + FIXED ( 143802 2016 ) FN ;
    - u_capture_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 19170 40230 ) N ;
    - u_inverter_0 INVx1_ASAP7_75t_R + PLACED ( 120042 100170 ) N ;
    - u_inverter_1 INVx1_ASAP7_75t_R + PLACED ( 120042 100440 ) FS ;
    - u_inverter_2 INVx1_ASAP7_75t_R + PLACED ( 160812 60210 ) N ;
    - u_unplaced_0 INVx1_ASAP7_75t_R ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 110160 30240 ) N ;
    - spare_00_g1 INVx2_ASAP7_75t_R + PLACED ( 110322 30240 ) N ;
    - spare_00_g2 NAND2x1_ASAP7_75t_R + FIXED ( 110538 30240 ) N ;
    - spare_00_f1 DFFHQNx1_ASAP7_75t_R + FIXED ( 110862 30240 ) N ;
    - spare_extra INVx2_ASAP7_75t_R + FIXED ( 111942 30240 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 179623 88016 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 150012 ) N ;
    - req_hdr[0] + NET req_hdr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 179616 40020 ) N ;
    - mem_valid + NET mem_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -32 ) ( 32 32 )
        + PLACED ( 179626 60016 ) N ;
    - bisnp_valid + NET bisnp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 179623 110016 ) N ;
END PINS
NETS 1 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_g1 A ) ( spare_00_g2 A ) + USE SIGNAL ;
END NETS
END DESIGN
