# One complete spare group at the east end of a 100 um core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - clk_buf BUFx2_ASAP7_75t_L + PLACED ( 70200 540 ) N ;
    - pclk_buf BUFx2_ASAP7_75t_L + PLACED ( 70200 810 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 70200 0 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 70578 0 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 71064 0 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + PLACED ( 71550 0 ) N ;
    - spare_0_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 71874 0 ) N ;
    - spare_0_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 72630 0 ) N ;
    - spare_0_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 73386 0 ) N ;
    - spare_0_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 74034 0 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 70578 270 ) FS ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 72090 270 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 70200 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 70632 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 71064 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 71496 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 71928 0 ) N ;
    - scan_chain + NET scan_chain + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 72360 0 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clk_buf A ) + USE SIGNAL ;
    - clk_leaf ( clk_buf Y ) ( spare_0_flop CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( pclk_buf A ) + USE SIGNAL ;
    - pclk_leaf ( pclk_buf Y ) ( spare_1_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_flop SE ) ( spare_1_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_chain ( PIN scan_chain ) ( spare_0_flop QN ) ( spare_1_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_1_flop QN ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B )
      ( spare_0_inv_0 A ) ( spare_0_xor2_0 A ) ( spare_0_xor2_0 B ) ( spare_0_xnor2_0 A ) ( spare_0_xnor2_0 B )
      ( spare_0_ao22_0 A1 ) ( spare_0_ao22_0 A2 ) ( spare_0_ao22_0 B1 ) ( spare_0_ao22_0 B2 )
      ( spare_0_aoi22_0 A1 ) ( spare_0_aoi22_0 A2 ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 )
      ( spare_0_flop D ) ( spare_1_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
