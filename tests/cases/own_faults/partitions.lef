VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO qm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 179.0 BY 104.8 ;
END qm_slice

MACRO qm_egress
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 116.2 BY 150.4 ;
END qm_egress

END LIBRARY
