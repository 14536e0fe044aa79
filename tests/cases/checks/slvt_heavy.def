# Three of the four logic cells are SLVT (75%). The tap and the filler must not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 540 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
- u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
- u_inv3 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
- u_fill FILLERxp5_ASAP7_75t_SL + PLACED ( 5940 1080 ) N ;
END COMPONENTS

END DESIGN
