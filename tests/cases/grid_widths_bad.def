VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_widths_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 20000 540 )
    NEW M6 576 + SHAPE STRIPE ( 0 3288 ) ( 20000 3288 )
    NEW M6 0 + SHAPE STRIPE ( 3000 3288 ) via6_7_544_576_7_2_340_80
    NEW M7 544 + SHAPE STRIPE ( 3000 0 ) ( 3000 20000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
    NEW M5 100 + SHAPE STRIPE ( 1500 0 ) ( 1500 20000 )
    NEW M6 544 + SHAPE STRIPE ( 0 3960 ) ( 20000 3960 ) ;
END SPECIALNETS
END DESIGN
