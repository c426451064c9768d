VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hnsf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 1920 ) ;
TRACKS Y 32 DO 30 STEP 64 LAYER M6 ;
BLOCKAGES 8 ;
- LAYER M6 RECT ( 0 16 ) ( 10000 48 ) ;
- LAYER M6 RECT ( 0 208 ) ( 10000 240 ) ;
- LAYER M6 RECT ( 0 400 ) ( 10000 432 ) ;
- LAYER M6 RECT ( 0 592 ) ( 10000 624 ) ;
- LAYER M6 RECT ( 0 1168 ) ( 10000 1200 ) ;
- LAYER M6 RECT ( 0 1360 ) ( 10000 1392 ) ;
- LAYER M6 RECT ( 0 1552 ) ( 10000 1584 ) ;
- LAYER M6 RECT ( 0 1744 ) ( 10000 1776 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 0 960 ) ( 10000 960 ) ;
END SPECIALNETS
END DESIGN
