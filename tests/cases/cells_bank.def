VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fwc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - inverter_0 INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 5000 1350 ) FS ;
END COMPONENTS
END DESIGN
