# One BUFx2 drives 24 flops along 100 um of clock wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - root BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 810 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 0 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 270 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 540 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 810 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 0 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 270 ) FS ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 540 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 810 ) FS ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 0 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 58320 270 ) FS ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 62640 540 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 66960 810 ) FS ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 71280 0 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 75600 270 ) FS ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 79920 540 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 84240 810 ) FS ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 88560 0 ) N ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 92880 270 ) FS ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 97200 540 ) N ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 101520 810 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 540 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( root A ) + USE SIGNAL ;
    - clk_leaf ( root Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
