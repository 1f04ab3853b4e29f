# Partition outline alone

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pb_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 40 ;
END pb_port

END LIBRARY
