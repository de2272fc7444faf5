VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fwc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 15000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_bank\[0\].u_bank fwc_bank + FIXED ( 5000 2000 ) N ;
    - inverter_0 INVx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - inverter_1 INVx2_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
END COMPONENTS
END DESIGN
