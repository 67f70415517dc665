VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
END COMPONENTS
END DESIGN
