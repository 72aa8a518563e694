VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO zrop_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 61.344 BY 135 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.44 0 19.464 0.084 ;
    END
  END clk_core
END zrop_bank

MACRO zrop_ingress
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 71.28 BY 135 ;
  PIN bank_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.0 134.916 30.024 135 ;
    END
  END bank_valid[0]
  PIN bank_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.008 134.916 31.032 135 ;
    END
  END bank_valid[1]
  PIN bank_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 71.196 60.0 71.28 60.024 ;
    END
  END bank_valid[2]
  PIN bank_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 71.196 61.008 71.28 61.032 ;
    END
  END bank_valid[3]
END zrop_ingress

END LIBRARY
