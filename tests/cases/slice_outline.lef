VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO qsf_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 167.022 BY 176.04 ;
END qsf_slice

END LIBRARY
