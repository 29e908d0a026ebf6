VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2 BY 2 ;
  PIN SI
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.5 0.3 1.5 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 1.7 0.5 1.8 1.5 ;
    END
  END QN
END SDFHx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2 BY 2 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.5 0.3 1.5 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 1.7 0.5 1.8 1.5 ;
    END
  END Y
END BUFx2_ASAP7_75t_R

MACRO test_ram
  CLASS BLOCK ;
  SIZE 5 BY 12 ;
  PIN addr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.024 1.024 ;
    END
  END addr
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0 5 5 5.2 ;
    END
  END VDD
END test_ram

END LIBRARY
