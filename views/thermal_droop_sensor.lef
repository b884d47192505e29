VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO thermal_droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_droop_sensor 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN cfg_trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 9.600 30.000 9.632 ;
    END
  END cfg_trim[0]
  PIN cfg_trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 10.112 30.000 10.144 ;
    END
  END cfg_trim[1]
  PIN cfg_trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 10.624 30.000 10.656 ;
    END
  END cfg_trim[2]
  PIN cfg_trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 11.136 30.000 11.168 ;
    END
  END cfg_trim[3]
  PIN cfg_trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 11.648 30.000 11.680 ;
    END
  END cfg_trim[4]
  PIN cfg_mode[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 12.160 30.000 12.192 ;
    END
  END cfg_mode[0]
  PIN cfg_mode[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 12.672 30.000 12.704 ;
    END
  END cfg_mode[1]
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 13.184 30.000 13.216 ;
    END
  END cfg_enable
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 13.696 30.000 13.728 ;
    END
  END code_valid
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 14.208 30.000 14.240 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 14.720 30.000 14.752 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 15.232 30.000 15.264 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 15.744 30.000 15.776 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 16.256 30.000 16.288 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 16.768 30.000 16.800 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 17.280 30.000 17.312 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 17.792 30.000 17.824 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 18.304 30.000 18.336 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 18.816 30.000 18.848 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 19.328 30.000 19.360 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 29.424 19.840 30.000 19.872 ;
    END
  END code[11]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 29.424 20.864 30.000 20.896 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.200 0.500 1.200 29.500 ;
    END
    PORT
      LAYER M7 ;
        RECT 28.800 0.500 29.800 29.500 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 9.500 0.500 10.500 29.500 ;
    END
    PORT
      LAYER M7 ;
        RECT 19.500 0.500 20.500 29.500 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
  END
END thermal_droop_sensor

END LIBRARY
