VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_on_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 3 ;
- clear_in + NET clear_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 2412 19904 ) N ;
- beside_strap + NET beside_strap + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 5628 19904 ) N ;
- VDD + NET VDD + DIRECTION INOUT + USE POWER
  + PORT + LAYER M5 ( -60 -500 ) ( 60 500 ) + PLACED ( 5700 10000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED M5 120 + SHAPE STRIPE ( 5700 1000 ) ( 5700 19946 ) ;
END SPECIALNETS
NETS 2 ;
- clear_in ( PIN clear_in ) ;
- beside_strap ( PIN beside_strap ) ;
END NETS
END DESIGN
