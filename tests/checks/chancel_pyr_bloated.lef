# excerpt of the top's abstract as the views stage wrote it at 561df66, before the notch was cut, written by tests/checks/lef_excerpt.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chancel_pyr
  FOREIGN chancel_pyr 0 0 ;
  CLASS BLOCK ;
  SIZE 457.65 BY 457.65 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.104 237.416 241.128 237.5 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.44 241.632 240.524 241.656 ;
    END
  END ring_clk
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.424 237.416 245.448 237.5 ;
    END
  END ring_out_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.408 0 213.432 0.084 ;
    END
  END in_data[0]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.248 0.084 181.272 ;
    END
  END out_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  433.316 2.151 434.916 451.449 ;
        RECT  408.356 2.151 409.956 451.449 ;
        RECT  383.396 2.151 384.996 451.449 ;
        RECT  358.436 2.151 360.036 451.449 ;
        RECT  333.476 2.151 335.076 451.449 ;
        RECT  308.516 2.151 310.116 451.449 ;
        RECT  283.556 2.151 285.156 451.449 ;
        RECT  258.596 2.151 260.196 451.449 ;
        RECT  233.636 2.151 235.236 451.449 ;
        RECT  208.676 2.151 210.276 451.449 ;
        RECT  183.716 2.151 185.316 451.449 ;
        RECT  158.756 2.151 160.356 451.449 ;
        RECT  133.796 2.151 135.396 451.449 ;
        RECT  108.836 2.151 110.436 451.449 ;
        RECT  83.876 2.151 85.476 451.449 ;
        RECT  58.916 2.151 60.516 451.449 ;
        RECT  33.956 2.151 35.556 451.449 ;
        RECT  8.996 2.151 10.596 451.449 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  430.676 2.151 432.276 451.449 ;
        RECT  405.716 2.151 407.316 451.449 ;
        RECT  380.756 2.151 382.356 451.449 ;
        RECT  355.796 2.151 357.396 451.449 ;
        RECT  330.836 2.151 332.436 451.449 ;
        RECT  305.876 2.151 307.476 451.449 ;
        RECT  280.916 2.151 282.516 451.449 ;
        RECT  255.956 2.151 257.556 451.449 ;
        RECT  230.996 2.151 232.596 451.449 ;
        RECT  206.036 2.151 207.636 451.449 ;
        RECT  181.076 2.151 182.676 451.449 ;
        RECT  156.116 2.151 157.716 451.449 ;
        RECT  131.156 2.151 132.756 451.449 ;
        RECT  106.196 2.151 107.796 451.449 ;
        RECT  81.236 2.151 82.836 451.449 ;
        RECT  56.276 2.151 57.876 451.449 ;
        RECT  31.316 2.151 32.916 451.449 ;
        RECT  6.356 2.151 7.956 451.449 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 457.65 457.65 ;
    LAYER LVTP ;
     RECT  0 0 457.65 457.65 ;
    LAYER RVTN ;
     RECT  0 0 457.65 457.65 ;
    LAYER RVTP ;
     RECT  0 0 457.65 457.65 ;
    LAYER SLVTN ;
     RECT  0 0 457.65 457.65 ;
    LAYER SLVTP ;
     RECT  0 0 457.65 457.65 ;
    LAYER M1 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M2 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M3 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M4 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M5 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M6 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M7 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M8 ;
     RECT  0 0 457.65 457.65 ;
    LAYER M9 ;
     RECT  0 0 457.65 457.65 ;
  END
END chancel_pyr
END LIBRARY
