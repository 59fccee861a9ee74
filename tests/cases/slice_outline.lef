VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO qsf_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 179.658 BY 176.04 ;
END qsf_slice

END LIBRARY
