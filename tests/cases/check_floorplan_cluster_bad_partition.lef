# check_floorplan_cluster_bad_partition.lef  Partition outline for the bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO hwd_regfile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 157.086 BY 133.380 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 60.000 157.086 60.100 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 70.000 157.086 70.100 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 60.500 157.086 60.600 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 70.500 157.086 70.600 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 61.000 157.086 61.100 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 71.000 157.086 71.100 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 61.500 157.086 61.600 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 71.500 157.086 71.600 ;
    END
  END scan_out[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 62.000 157.086 62.100 ;
    END
  END scan_in[4]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 72.000 157.086 72.100 ;
    END
  END scan_out[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 62.500 157.086 62.600 ;
    END
  END scan_in[5]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 72.500 157.086 72.600 ;
    END
  END scan_out[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 63.000 157.086 63.100 ;
    END
  END scan_in[6]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 73.000 157.086 73.100 ;
    END
  END scan_out[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 63.500 157.086 63.600 ;
    END
  END scan_in[7]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 157.000 73.500 157.086 73.600 ;
    END
  END scan_out[7]
  PIN seq_op_valid
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.500 0.086 132.880 ;
    END
  END seq_op_valid
  PIN ex_opa[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.000 0.086 20.100 ;
    END
  END ex_opa[0]
  PIN ex_code[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 30.000 0.086 30.100 ;
    END
  END ex_code[0]
  PIN wb_data[7]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 40.000 0.086 40.100 ;
    END
  END wb_data[7]
END hwd_regfile
END LIBRARY
