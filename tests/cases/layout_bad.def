# Two SRAMs that fill 66% of a small core, a cell, a wire and a fill shape in
# the keep-out, and in_valid on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 1031 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - ram_0 fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - ram_1 fakeram_256x64 + FIXED ( 19008 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 47520 ) N ;
    - core_inv INVx1_ASAP7_75t_R + PLACED ( 36018 47520 ) N ;
    - stray_inv INVx1_ASAP7_75t_R + PLACED ( 48006 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 5016 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 0 12 ) + PLACED ( 60000 46016 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 0 12 ) + PLACED ( 60000 45056 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( core_inv A ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( stray_inv A ) + USE SIGNAL
      + ROUTED M2 ( 40000 9990 ) ( 56000 * ) ;
    - out_valid ( PIN out_valid ) ( stray_inv Y ) + USE SIGNAL ;
END NETS
FILLS 1 ;
    - LAYER M3 RECT ( 40016 4032 ) ( 40952 4968 ) ;
END FILLS
END DESIGN
