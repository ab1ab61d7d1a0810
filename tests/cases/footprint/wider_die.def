VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20016 10000 ) ;
ROW ROW_0 site 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 site 540 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_memory fakeregfile_32x46 + FIXED ( 12000 2000 ) N ;
    - cell_a INVx2_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
    - cell_b INVx2_ASAP7_75t_R + PLACED ( 2000 810 ) FS ;
END COMPONENTS
PINS 3 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 4012 10000 ) S ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 6012 10000 ) S ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 120 ) + PLACED ( 5000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 19460 * )
      NEW M6 288 + SHAPE STRIPE ( 5000 540 ) ( * 9460 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 19460 * )
      NEW M6 288 + SHAPE STRIPE ( 10000 540 ) ( * 9460 ) ;
END SPECIALNETS
END DESIGN
