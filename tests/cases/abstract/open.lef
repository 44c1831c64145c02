# Hand-written case for scripts/check_abstract.py: the die of keep_out.def
# with M8 and M9 straps cut around the keep-out; the check passes
VERSION 5.8 ;
MACRO wmc_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  50 0 51.6 80 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  10 0 11.6 80 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 100 29 ;
      RECT  0 51 100 80 ;
    LAYER M8 ;
      RECT  0 10 100 11.6 ;
      RECT  0 20 19 21.6 ;
      RECT  41 40 100 41.6 ;
  END
END wmc_top
END LIBRARY
