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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.000 16.200 1.288 ;
        RECT 0.000 6.400 10.000 6.688 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.700 5.000 3.988 ;
    END
  END VSS
  OBS
    LAYER M6 ;
      RECT 0.000 0.000 20.000 10.000 ;
  END
END small
END LIBRARY
