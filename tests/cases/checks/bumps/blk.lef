VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 30 BY 30 ;
END blk
END LIBRARY
