VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 4000 0 ) ( 4000 40000 )
  NEW M7 544 + SHAPE STRIPE ( 14000 0 ) ( 14000 40000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 6000 0 ) ( 6000 40000 ) ;
END SPECIALNETS
END DESIGN
