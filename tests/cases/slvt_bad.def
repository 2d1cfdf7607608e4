# Three of five standard cells in SLVT, over the 25% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 270 ) FS ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - slow_1 NOR2x1_ASAP7_75t_L + PLACED ( 5400 810 ) FS ;
END COMPONENTS
END DESIGN
