# Start of the XOR check's bad case: two routed nets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xor_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
NETS 2 ;
    - patched_net + USE SIGNAL
      + ROUTED M2 ( 10000 9990 ) ( 20000 * ) ;
    - other_net + USE SIGNAL
      + ROUTED M3 ( 40032 10000 ) ( * 30000 ) ;
END NETS
END DESIGN
