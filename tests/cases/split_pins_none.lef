VERSION 5.8 ;
MACRO small
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 9.500 1.100 10.000 ;
    END
  END a
END small
END LIBRARY
