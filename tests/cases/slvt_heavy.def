VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- slow_0 INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN
