# ============================================================================
# droop_thermal_sensor.lef
# Abstract of the droop and thermal sensor
# ============================================================================
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_thermal_sensor
  CLASS BLOCK ;
  FOREIGN droop_thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 18.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.140 23.952 1.284 23.976 ;
    END
  END en
  PIN thresh[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.860 23.952 2.004 23.976 ;
    END
  END thresh[0]
  PIN thresh[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.580 23.952 2.724 23.976 ;
    END
  END thresh[1]
  PIN thresh[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.300 23.952 3.444 23.976 ;
    END
  END thresh[2]
  PIN thresh[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.020 23.952 4.164 23.976 ;
    END
  END thresh[3]
  PIN thresh[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.740 23.952 4.884 23.976 ;
    END
  END thresh[4]
  PIN thresh[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.460 23.952 5.604 23.976 ;
    END
  END thresh[5]
  PIN thresh[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.180 23.952 6.324 23.976 ;
    END
  END thresh[6]
  PIN thresh[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.900 23.952 7.044 23.976 ;
    END
  END thresh[7]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 7.620 23.952 7.764 23.976 ;
    END
  END clk
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.340 23.952 8.484 23.976 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.060 23.952 9.204 23.976 ;
    END
  END droop[1]
  PIN temp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.780 23.952 9.924 23.976 ;
    END
  END temp[0]
  PIN temp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.500 23.952 10.644 23.976 ;
    END
  END temp[1]
  PIN temp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.220 23.952 11.364 23.976 ;
    END
  END temp[2]
  PIN temp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.940 23.952 12.084 23.976 ;
    END
  END temp[3]
  PIN temp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.660 23.952 12.804 23.976 ;
    END
  END temp[4]
  PIN temp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.380 23.952 13.524 23.976 ;
    END
  END temp[5]
  PIN temp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.100 23.952 14.244 23.976 ;
    END
  END temp[6]
  PIN temp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.820 23.952 14.964 23.976 ;
    END
  END temp[7]
  PIN temp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.540 23.952 15.684 23.976 ;
    END
  END temp[8]
  PIN temp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 16.260 23.952 16.404 23.976 ;
    END
  END temp[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.688 18.000 9.264 ;
    END
    PORT
      LAYER M6 ;
        RECT 0.000 20.720 18.000 21.296 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.672 18.000 3.248 ;
    END
    PORT
      LAYER M6 ;
        RECT 0.000 14.704 18.000 15.280 ;
    END
  END VSS
  # M4 and M5 stay open above the top M4 track, where the pins sit, so that
  # V4 vias from M5 can land on them from the north.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 18.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 18.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 18.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 18.000 23.928 ;
    LAYER M5 ;
      RECT 0.000 0.000 18.000 23.808 ;
  END
END droop_thermal_sensor

END LIBRARY
