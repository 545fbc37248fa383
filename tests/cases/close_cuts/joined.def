VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN joined ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via1_2_2000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 8000 ) ( 10000 8000 )
      NEW Metal1 0 + SHAPE STRIPE ( 5000 8000 ) via1_2_2000_440_1_4_410_410 ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 3000 )
      NEW Metal1 ( 1000 1000 ) Via1_YY ;
    - b ( u1 C ) + USE SIGNAL
      + ROUTED Metal2 ( 1410 1000 ) ( * 3000 )
      NEW Metal1 ( 1410 1000 ) Via1_YY ;
    - c ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 5820 7000 ) ( * 7590 )
      NEW Metal1 ( * 7590 ) Via1_YY ;
END NETS
END DESIGN
