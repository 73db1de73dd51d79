VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 13 ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - u_ao_0 AO21x1_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 14040 1080 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 16200 1080 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
    - u_ram fakeram_256x64 + PLACED ( 9720 1620 ) N ;
END COMPONENTS
END DESIGN
