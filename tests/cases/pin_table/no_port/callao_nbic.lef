# Deliberate test fault: an excerpt of the callao_nbic abstract in which PIN s_axis_tvalid has lost its PORT
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO callao_nbic
  FOREIGN callao_nbic 0 0 ;
  CLASS BLOCK ;
  SIZE 1972.8 BY 1334.34 ;
  PIN clk_wide
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.9 0 30.1 0.72 ;
    END
  END clk_wide
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END s_axis_tvalid
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1972.08 395.75 1972.8 395.95 ;
    END
  END m_axis_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1929.76 22.46 1933.76 1312.29 ;
        RECT  1854.16 22.46 1858.16 1312.29 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  20.16 22.46 460.8 1236.28 ;
     RECT  460.8 415.58 489.36 1236.28 ;
  END
END callao_nbic
END LIBRARY
