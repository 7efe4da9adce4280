VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 71.82 BY 68.31 ;
END lane

END LIBRARY
