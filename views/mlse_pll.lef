VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mlse_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mlse_pll 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.004 29.712 20.028 30.000 ;
    END
  END ref_clk

  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.068 29.712 10.092 30.000 ;
    END
  END cfg[0]

  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.452 29.712 10.476 30.000 ;
    END
  END cfg[1]

  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.836 29.712 10.860 30.000 ;
    END
  END cfg[2]

  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.220 29.712 11.244 30.000 ;
    END
  END cfg[3]

  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.604 29.712 11.628 30.000 ;
    END
  END cfg[4]

  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.988 29.712 12.012 30.000 ;
    END
  END cfg[5]

  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.372 29.712 12.396 30.000 ;
    END
  END cfg[6]

  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.756 29.712 12.780 30.000 ;
    END
  END cfg[7]

  PIN cfg[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.140 29.712 13.164 30.000 ;
    END
  END cfg[8]

  PIN cfg[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.524 29.712 13.548 30.000 ;
    END
  END cfg[9]

  PIN cfg[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.908 29.712 13.932 30.000 ;
    END
  END cfg[10]

  PIN cfg[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.292 29.712 14.316 30.000 ;
    END
  END cfg[11]

  PIN cfg[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.676 29.712 14.700 30.000 ;
    END
  END cfg[12]

  PIN cfg[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.060 29.712 15.084 30.000 ;
    END
  END cfg[13]

  PIN cfg[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.444 29.712 15.468 30.000 ;
    END
  END cfg[14]

  PIN cfg[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.828 29.712 15.852 30.000 ;
    END
  END cfg[15]

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.004 0.000 20.028 0.288 ;
    END
  END clk_out

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.988 0.000 24.012 0.288 ;
    END
  END lock

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.900 40.000 5.100 ;
        RECT 0.000 17.900 40.000 19.100 ;
    END
  END VDDA

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.900 40.000 12.100 ;
        RECT 0.000 24.900 40.000 26.100 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.360 40.000 29.640 ;
      RECT 0.000 0.000 19.932 0.360 ;
      RECT 20.100 0.000 23.916 0.360 ;
      RECT 24.084 0.000 40.000 0.360 ;
      RECT 0.000 29.640 9.996 30.000 ;
      RECT 10.164 29.640 10.380 30.000 ;
      RECT 10.548 29.640 10.764 30.000 ;
      RECT 10.932 29.640 11.148 30.000 ;
      RECT 11.316 29.640 11.532 30.000 ;
      RECT 11.700 29.640 11.916 30.000 ;
      RECT 12.084 29.640 12.300 30.000 ;
      RECT 12.468 29.640 12.684 30.000 ;
      RECT 12.852 29.640 13.068 30.000 ;
      RECT 13.236 29.640 13.452 30.000 ;
      RECT 13.620 29.640 13.836 30.000 ;
      RECT 14.004 29.640 14.220 30.000 ;
      RECT 14.388 29.640 14.604 30.000 ;
      RECT 14.772 29.640 14.988 30.000 ;
      RECT 15.156 29.640 15.372 30.000 ;
      RECT 15.540 29.640 15.756 30.000 ;
      RECT 15.924 29.640 19.932 30.000 ;
      RECT 20.100 29.640 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 3.868 ;
      RECT 0.000 5.132 40.000 10.868 ;
      RECT 0.000 12.132 40.000 17.868 ;
      RECT 0.000 19.132 40.000 24.868 ;
      RECT 0.000 26.132 40.000 30.000 ;
  END
END mlse_pll

END LIBRARY
