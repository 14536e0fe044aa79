# A top outline with one plain channel 20 um wide and no partition placed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

BLOCKAGES 2 ;
- PLACEMENT + SOFT RECT ( 0 40000 ) ( 100000 50000 ) ;
- PLACEMENT + SOFT RECT ( 40000 0 ) ( 60000 40000 ) ;
END BLOCKAGES

END DESIGN
