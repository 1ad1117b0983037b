VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hwd_regfile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
  PIN ex_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.200 2.024 ;
    END
  END ex_a
  PIN wb_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.000 0.200 4.024 ;
    END
  END wb_b
  PIN seq_c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.000 0.200 6.024 ;
    END
  END seq_c
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 19.800 5.000 20.000 5.024 ;
    END
  END core_clk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 10.000 ;
  END
END hwd_regfile

END LIBRARY
