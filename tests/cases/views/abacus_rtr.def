VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abacus_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 4000 ) ( 4000 4000 ) ( 4000 2000 ) ( 8000 2000 ) ( 8000 0 ) ;
COMPONENTS 2 ;
    - out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 540 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -200 ) ( 9 200 )
        + FIXED ( 1009 3800 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -200 ) ( 9 200 )
        + FIXED ( 2009 3800 ) N ;
    - flit_in[0] + NET flit_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -200 ) ( 9 200 )
        + FIXED ( 2009 200 ) N ;
    - flit_in[1] + NET flit_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -200 ) ( 9 200 )
        + FIXED ( 6009 200 ) N ;
    - flit_out + NET flit_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -9 ) ( 200 9 )
        + FIXED ( 200 1009 ) N ;
    - noc_ready + NET noc_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -9 ) ( 200 9 )
        + FIXED ( 3800 3009 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -9 ) ( 200 9 )
        + FIXED ( 200 3009 ) N ;
END PINS
END DESIGN
