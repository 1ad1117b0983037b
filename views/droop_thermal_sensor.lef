# ============================================================================
# droop_thermal_sensor.lef  Abstract of the droop and thermal sensor
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_thermal_sensor 0 0 ;
  SIZE 12.000 BY 10.000 ;
  SYMMETRY X Y ;

  # Signal pins sit on every tenth M5 track (0.012 um plus a multiple of
  # 0.048 um), so they stay on the track grid when the macro origin is
  # placed on a multiple of 0.048 um in x.
  PIN droop_alert
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.384 ;
    END
  END droop_alert
  PIN temp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.880 0.000 2.904 0.384 ;
    END
  END temp_valid
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.360 0.000 3.384 0.384 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.840 0.000 3.864 0.384 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.320 0.000 4.344 0.384 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.800 0.000 4.824 0.384 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.280 0.000 5.304 0.384 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.760 0.000 5.784 0.384 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.240 0.000 6.264 0.384 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.720 0.000 6.744 0.384 ;
    END
  END temp_code[7]
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 7.200 0.000 7.224 0.384 ;
    END
  END ref_clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.680 0.000 7.704 0.384 ;
    END
  END enable
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.160 0.000 8.184 0.384 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.640 0.000 8.664 0.384 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.120 0.000 9.144 0.384 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 0.000 9.624 0.384 ;
    END
  END trim[3]

  # Supply stripes on M4 at the widest width of the layer's table, for
  # vias from the straps above.
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.480 2.796 11.520 3.204 ;
        RECT 0.480 5.796 11.520 6.204 ;
        RECT 0.480 8.796 11.520 9.204 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.480 1.296 11.520 1.704 ;
        RECT 0.480 4.296 11.520 4.704 ;
        RECT 0.480 7.296 11.520 7.704 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 10.000 ;
  END
END droop_thermal_sensor

END LIBRARY
