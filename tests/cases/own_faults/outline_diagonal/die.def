VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thika_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 460080 ) ( 203472 460080 ) ( 339120 254880 ) ( 339120 0 ) ;
END DESIGN
