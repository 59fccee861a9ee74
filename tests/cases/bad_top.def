VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qsf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 419364 382050 ) ;
COMPONENTS 8 ;
    - u_slice0 qsf_slice + FIXED ( 0 197856 ) N ;
    - u_slice1 qsf_slice + FIXED ( 0 9984 ) N ;
    - u_slice2 qsf_slice + FIXED ( 239706 195840 ) N ;
    - u_slice3 qsf_slice + FIXED ( 239706 9984 ) FN ;
    - u_spine.ingress_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 200826 300240 ) N ;
    - u_spine.egress_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 60048 190080 ) N ;
    - u_spine.window_q_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 210816 150120 ) N ;
    - spare_00_g1 INVx2_ASAP7_75t_R + FIXED ( 195048 100170 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -32 ) ( 32 32 )
        + FIXED ( 209682 382018 ) N ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -60 ) ( 24 60 )
        + PLACED ( 195816 60 ) N ;
    - mem0_valid + NET mem0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -60 ) ( 24 60 )
        + PLACED ( 220848 60 ) N ;
    - mem1_valid + NET mem1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 230832 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -60 ) ( 24 60 )
        + PLACED ( 180816 381990 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
