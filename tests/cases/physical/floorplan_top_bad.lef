VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wcb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 866.88 BY 1723.68 ;
  PIN op_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 100.0 1722.48 100.4 1723.68 ;
    END
  END op_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 100.0 0.0 100.4 1.2 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20.0 0.0 24.0 1723.68 ;
    END
  END VDD
END wcb_slice

END LIBRARY
