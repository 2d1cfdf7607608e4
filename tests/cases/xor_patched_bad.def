# Patched layout of the XOR check's bad case: the patched net takes another
# track inside the patched area, and a net outside it moves by one track
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xor_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
NETS 2 ;
    - patched_net + USE SIGNAL
      + ROUTED M2 ( 10000 10134 ) ( 20000 * ) ;
    - other_net + USE SIGNAL
      + ROUTED M3 ( 40176 10000 ) ( * 30000 ) ;
END NETS
END DESIGN
