VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padding_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - u_pad_0 AOI21x1_ASAP7_75t_R + PLACED ( 1296 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 1998 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_pad_1 FAx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
END COMPONENTS
END DESIGN
