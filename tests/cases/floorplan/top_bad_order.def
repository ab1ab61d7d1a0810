# written by tests/cases/floorplan/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN instruction_window ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 905 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 905 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 905 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_queue1 scheduler_queue + FIXED ( 2000 4320 ) N + HALO 2160 2160 2160 2160 ;
    - u_queue0 scheduler_queue + FIXED ( 8000 4320 ) N + HALO 2160 2160 2160 2160 ;
    - u_queue2 scheduler_queue + FIXED ( 14000 4320 ) N + HALO 2160 2160 2160 2160 ;
    - u_queue3 scheduler_queue + FIXED ( 20000 4320 ) N + HALO 2160 2160 2160 2160 ;
    - u_queue4 scheduler_queue + FIXED ( 26000 4320 ) N + HALO 2160 2160 2160 2160 ;
    - u_queue5 scheduler_queue + FIXED ( 32000 4320 ) N + HALO 2160 2160 2160 2160 ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 20000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 20000 ) N ;
    - issue_valid[0] + NET issue_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 0 ) N ;
    - disp_valid[0] + NET disp_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -42 ) ( 12 42 ) + PLACED ( 25000 0 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
