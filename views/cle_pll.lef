# cle_pll abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cle_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cle_pll 0 0 ;
  SIZE 40.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN REFCLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 39.808 4.992 40.000 5.016 ;
    END
  END REFCLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 9.984 40.000 10.008 ;
    END
  END EN
  PIN MULT_INT[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 10.368 40.000 10.392 ;
    END
  END MULT_INT[0]
  PIN MULT_INT[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 10.752 40.000 10.776 ;
    END
  END MULT_INT[1]
  PIN MULT_INT[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 11.136 40.000 11.160 ;
    END
  END MULT_INT[2]
  PIN MULT_INT[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 11.520 40.000 11.544 ;
    END
  END MULT_INT[3]
  PIN MULT_INT[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 11.904 40.000 11.928 ;
    END
  END MULT_INT[4]
  PIN MULT_INT[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 12.288 40.000 12.312 ;
    END
  END MULT_INT[5]
  PIN MULT_INT[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 12.672 40.000 12.696 ;
    END
  END MULT_INT[6]
  PIN MULT_FRAC[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 13.056 40.000 13.080 ;
    END
  END MULT_FRAC[0]
  PIN MULT_FRAC[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 13.440 40.000 13.464 ;
    END
  END MULT_FRAC[1]
  PIN MULT_FRAC[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 13.824 40.000 13.848 ;
    END
  END MULT_FRAC[2]
  PIN MULT_FRAC[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 14.208 40.000 14.232 ;
    END
  END MULT_FRAC[3]
  PIN MULT_FRAC[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 14.592 40.000 14.616 ;
    END
  END MULT_FRAC[4]
  PIN MULT_FRAC[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 14.976 40.000 15.000 ;
    END
  END MULT_FRAC[5]
  PIN MULT_FRAC[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 15.360 40.000 15.384 ;
    END
  END MULT_FRAC[6]
  PIN MULT_FRAC[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 15.744 40.000 15.768 ;
    END
  END MULT_FRAC[7]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 17.280 40.000 17.304 ;
    END
  END LOCK
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 39.808 24.960 40.000 24.984 ;
    END
  END CLKOUT
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 1.136 40.000 2.736 ;
        RECT 0.000 11.376 40.000 12.976 ;
        RECT 0.000 21.616 40.000 23.216 ;
        RECT 0.000 31.856 40.000 33.456 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 6.256 40.000 7.856 ;
        RECT 0.000 16.496 40.000 18.096 ;
        RECT 0.000 26.736 40.000 28.336 ;
        RECT 0.000 36.976 40.000 38.576 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 40.000 ;
  END
END cle_pll

END LIBRARY
