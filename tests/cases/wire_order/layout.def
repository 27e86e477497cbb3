# ============================================================================
# layout.def : routed net written by layer, out of joined order
# ============================================================================
# The net's dogleg to the driver is written before the corner that joins it
# to the rest, as the router wrote spare_cluster56_low1 of the tall
# derivative. The second net is already in a joined order.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipsg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

NETS 2 ;
    - tie_low ( tie0 L_LO ) ( gate0 A ) ( gate1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 150240 129220 ) ( * 131320 )
      NEW Metal2 ( 149760 131320 ) ( * 131530 )
      NEW Metal2 ( 149760 131320 ) ( 150240 * )
      NEW Metal2 ( 151200 129220 ) ( 151680 * )
      NEW Metal2 ( 150240 129220 ) ( 151200 * )
      NEW Metal1 ( 149760 131530 ) Via1_XY
      NEW Metal1 ( 151680 129220 ) Via1_XY
      NEW Metal1 ( 150240 129220 ) Via1_YY ;
    - joined ( flop0 Q ) ( gate2 A ) + USE SIGNAL
      + ROUTED Metal3 ( 120000 100800 ) ( 125760 * )
      NEW Metal2 ( 120000 100800 ) Via2_YX
      NEW Metal2 ( 125760 100800 ) Via2_YX
      NEW Metal2 ( 120000 100800 ) ( * 102900 )
      NEW Metal2 ( 125760 100800 ) ( * 98700 )
      NEW Metal1 ( 120000 102900 ) Via1_XY
      NEW Metal1 ( 125760 98700 ) Via1_XY ;
END NETS

END DESIGN
