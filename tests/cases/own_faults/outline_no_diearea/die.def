VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thika_qm ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
