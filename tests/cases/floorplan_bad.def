# ----------------------------------------------------------------------------
# floorplan_bad.def  Floorplan check case, swapped and stray pins
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thebe_ird ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_edge.u_line_y0.u_macro fakeram_256x64 + PLACED ( 10000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - blk_valid + NET blk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 0 ) N ;
    - blk_ready + NET blk_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 0 ) N ;
    - hold + NET hold + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
