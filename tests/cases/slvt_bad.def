VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 14 ;
- logic0 INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- logic1 NAND2x2_ASAP7_75t_SL + PLACED ( 1512 0 ) N ;
- logic2 BUFx4_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- logic3 INVx2_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
- logic4 NOR2x1_ASAP7_75t_L + PLACED ( 3456 0 ) N ;
- logic5 SDFHx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
- logic6 BUFx2_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
- logic7 AND2x2_ASAP7_75t_R + PLACED ( 7128 0 ) N ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 10692 0 ) N ;
- decap0 DECAPx4_ASAP7_75t_SL + PLACED ( 8100 0 ) N ;
- fill0 FILLER_ASAP7_75t_SL + PLACED ( 9180 0 ) N ;
- fill1 FILLER_ASAP7_75t_SL + PLACED ( 9396 0 ) N ;
- fill2 FILLERxp5_ASAP7_75t_SL + PLACED ( 9612 0 ) N ;
END COMPONENTS
END DESIGN
