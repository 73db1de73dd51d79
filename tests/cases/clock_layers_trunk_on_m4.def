VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 2052 5130 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - clkbuf_2 BUFx4_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 15012 540 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 5022 540 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 17010 540 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 17010 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 1008 9964 ) S ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED M5 ( 1008 9964 ) VIA56
      NEW M6 ( 1008 9964 ) VIA67
      NEW M7 ( 1008 9964 ) ( * 5264 ) VIA67
      NEW M6 ( 1008 5264 ) ( 2160 * ) VIA56
      NEW M5 ( 2160 5264 ) VIA45
      NEW M4 ( 2160 5264 ) VIA34
      NEW M3 ( 2160 5264 ) VIA23
      NEW M2 ( 2160 5264 ) ( 2214 * ) VIA12
      NEW M1 ( 2214 5264 ) ( * 5310 ) ;
    - clk_trunk ( clkbuf_0 Y ) ( clkbuf_1 A ) ( clkbuf_2 A ) + USE CLOCK
      + ROUTED M1 ( 2376 5200 ) ( * 5300 ) VIA12
      NEW M2 ( 2376 5300 ) VIA23
      NEW M3 ( 2376 5300 ) VIA34
      NEW M4 ( 2376 5300 ) VIA45
      NEW M5 ( 2376 5300 ) VIA56
      NEW M6 ( 2376 5300 ) ( 9008 * ) VIA67
      NEW M7 ( 9008 5300 ) ( * 3000 ) VIA67
      NEW M6 ( 9008 3000 ) VIA56
      NEW M5 ( 9008 3000 ) VIA45
      NEW M4 ( 9008 3000 ) ( * 1200 ) VIA45
      NEW M5 ( 9008 1200 ) VIA56
      NEW M6 ( 4158 1200 ) ( 14148 * )
      NEW M6 ( 4158 1200 ) VIA56
      NEW M5 ( 4158 1200 ) VIA45
      NEW M4 ( 4158 1200 ) VIA34
      NEW M3 ( 4158 1200 ) VIA23
      NEW M2 ( 4158 1200 ) ( 4104 * ) VIA12
      NEW M1 ( 4104 1200 ) RECT ( -9 -20 9 20 )
      NEW M6 ( 14148 1200 ) VIA56
      NEW M5 ( 14148 1200 ) VIA45
      NEW M4 ( 14148 1200 ) VIA34
      NEW M3 ( 14148 1200 ) VIA23
      NEW M2 ( 14148 1200 ) ( 14094 * ) VIA12 ;
    - clk_leaf_1 ( clkbuf_1 Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 4374 1200 ) ( 3100 * ) VIA23
      NEW M3 ( 3100 1200 ) ( * 600 ) VIA23
      NEW M2 ( 4374 1200 ) ( 5100 * ) VIA23
      NEW M3 ( 5100 1200 ) ( * 600 ) ;
    - clk_leaf_2 ( clkbuf_2 Y ) ( u_flop_2 CLK ) ( u_gate CLK ) + USE CLOCK
      + ROUTED M2 ( 14364 1200 ) ( 13040 * ) VIA23
      NEW M3 ( 13040 1200 ) ( * 600 )
      NEW M2 ( 14364 1200 ) ( 15100 * ) VIA23
      NEW M3 ( 15100 1200 ) ( * 600 ) ;
    - clk_gated ( u_gate GCLK ) ( u_flop_3 CLK ) ( u_flop_4 CLK ) + USE CLOCK
      + ROUTED M2 ( 15900 600 ) ( 17100 * ) VIA23
      NEW M3 ( 17100 600 ) ( * 1150 ) ;
END NETS
END DESIGN
