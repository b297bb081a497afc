VERSION 5.8 ;
MACRO bfe_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80 BY 145 ;
END bfe_slice
MACRO bfe_copy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 145 ;
END bfe_copy
END LIBRARY
