VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_vias_lost ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
NETS 1 ;
- req_valid
  + ROUTED M2 ( 1008 1188 ) ( 4032 * )
  NEW M3 ( 4032 1188 ) ( * 5004 )
  NEW M2 ( 4032 1188 ) VIA23
  NEW M1 ( 1008 1188 ) VIA12 ;
END NETS
END DESIGN
