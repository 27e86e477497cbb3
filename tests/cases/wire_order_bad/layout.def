# ============================================================================
# layout.def : routed net with an open between its paths
# ============================================================================
# The net's two branches end 960 nm apart on Metal2 and share no via, so
# no order of its paths joins them.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipsg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

NETS 1 ;
    - split ( flop0 Q ) ( gate0 A ) ( gate1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 150240 129220 ) ( * 131320 )
      NEW Metal2 ( 151200 129220 ) ( 153120 * )
      NEW Metal1 ( 150240 131320 ) Via1_XY
      NEW Metal1 ( 150240 129220 ) Via1_YY
      NEW Metal1 ( 153120 129220 ) Via1_XY ;
END NETS

END DESIGN
