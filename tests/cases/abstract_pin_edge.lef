VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO abstract_block
  CLASS BLOCK ;
  FOREIGN abstract_block 0 0 ;
  SIZE 100 BY 50 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 20 1 20.3 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 60 49 60.3 50 ;
    END
  END y
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 50 49 50.3 50 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 30 5 31.6 45 ;
        RECT 70 5 71.6 45 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 40 5 41.6 45 ;
        RECT 80 5 81.6 45 ;
    END
  END VSS
  OBS
    LAYER met1 ;
      RECT 0 0 100 50 ;
  END
END abstract_block

END LIBRARY
