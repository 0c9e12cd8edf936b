VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rim_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4754.88 BY 3500 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  375 3470 425 3495 ;
        RECT  1375 3470 1425 3495 ;
        RECT  2375 3470 2425 3495 ;
        RECT  3375 3470 3425 3495 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  325 3445 375 3465 ;
        RECT  2325 3445 2375 3465 ;
    END
  END VSS
  OBS
      LAYER TopMetal1 ;
        RECT  0 1703.3 4754.88 3500 ;
      LAYER TopMetal2 ;
        RECT  0 1703.3 4754.88 3500 ;
        RECT  0 0 2544 1703.3 ;
  END
END rim_top

END LIBRARY
