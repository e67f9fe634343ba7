VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 96120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1816 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 1080 94770 FS DO 1816 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_pagebuf.u_page0.u_ram fakeram_256x128 + FIXED ( 20304 6480 ) S ;
- u_pagebuf.u_page1.u_ram fakeram_256x128 + FIXED ( 30240 6480 ) N ;
- u_compress.cell1 INVx1_ASAP7_75t_L + PLACED ( 48000 40000 ) N ;
- u_compress.gate1 ICGx1_ASAP7_75t_L + PLACED ( 52000 40000 ) N ;
END COMPONENTS
PINS 4 ;
- lw_valid + NET lw_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 5004 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -140 ) ( 16 0 ) + PLACED ( 60016 96120 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -140 ) ( 12 0 ) + PLACED ( 60204 96120 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M4 ( -500 -12 ) ( 500 12 ) + PLACED ( 500 48000 ) N ;
END PINS
NETS 3 ;
- lw_valid ( PIN lw_valid ) ( u_compress.cell1 A ) ( u_compress.gate1 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
