# ----------------------------------------------------------------------------
# slvt_over.def  Five logic cells, two of them SLVT
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;

COMPONENTS 6 ;
- inverter INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- nand NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- nor NOR2xp33_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
- flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- tap TAPCELL_ASAP7_75t_R + FIXED ( 6000 0 ) N ;
END COMPONENTS

END DESIGN
