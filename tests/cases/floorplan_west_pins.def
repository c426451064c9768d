VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hnsf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 108000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 0 107730 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- g_way[0].u_sram/u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
- g_way[1].u_sram/u_ram fakeram_256x64 + FIXED ( 0 43200 ) N ;
END COMPONENTS
PINS 2 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 90012 ) N ;
- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 54000 107984 ) N ;
END PINS
NETS 2 ;
- req_valid ( PIN req_valid ) ;
- rsp_valid ( PIN rsp_valid ) ;
END NETS
END DESIGN
