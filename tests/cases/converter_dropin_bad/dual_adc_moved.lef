# ----------------------------------------------------------------------------
# dual_adc_moved.lef  Bad case: converter abstract, vin_q_p moved east
# ----------------------------------------------------------------------------

# vin_q_p is 20 um east of the pad it faces
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dual_adc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dual_adc 0 0 ;
  SIZE 400.000 BY 300.000 ;
  SYMMETRY X Y ;
  PIN vin_i_p
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 7.500 0.000 12.500 1.000 ;
      LAYER Metal4 ;
        RECT 7.500 0.000 12.500 1.000 ;
    END
  END vin_i_p
  PIN vin_i_n
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 87.500 0.000 92.500 1.000 ;
      LAYER Metal4 ;
        RECT 87.500 0.000 92.500 1.000 ;
    END
  END vin_i_n
  PIN vin_q_p
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 187.500 0.000 192.500 1.000 ;
      LAYER Metal4 ;
        RECT 187.500 0.000 192.500 1.000 ;
    END
  END vin_q_p
  PIN vin_q_n
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 247.500 0.000 252.500 1.000 ;
      LAYER Metal4 ;
        RECT 247.500 0.000 252.500 1.000 ;
    END
  END vin_q_n
  PIN avdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal3 ;
        RECT 320.000 0.000 340.000 1.000 ;
      LAYER Metal4 ;
        RECT 320.000 0.000 340.000 1.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 240.000 1.000 260.000 ;
      LAYER Metal4 ;
        RECT 0.000 240.000 1.000 260.000 ;
    END
  END avdd
  PIN vref_p
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 7.500 1.000 12.500 ;
      LAYER Metal4 ;
        RECT 0.000 7.500 1.000 12.500 ;
    END
  END vref_p
  PIN vref_n
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 87.500 1.000 92.500 ;
      LAYER Metal4 ;
        RECT 0.000 87.500 1.000 92.500 ;
    END
  END vref_n
  PIN avss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 160.000 1.000 180.000 ;
      LAYER Metal4 ;
        RECT 0.000 160.000 1.000 180.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 270.000 1.000 290.000 ;
      LAYER Metal4 ;
        RECT 0.000 270.000 1.000 290.000 ;
    END
  END avss
  PIN i_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 65.790 400.000 66.090 ;
    END
  END i_data[0]
  PIN i_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 74.190 400.000 74.490 ;
    END
  END i_data[1]
  PIN i_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 82.590 400.000 82.890 ;
    END
  END i_data[2]
  PIN i_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 90.990 400.000 91.290 ;
    END
  END i_data[3]
  PIN i_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 99.390 400.000 99.690 ;
    END
  END i_data[4]
  PIN i_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 107.790 400.000 108.090 ;
    END
  END i_data[5]
  PIN i_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 116.190 400.000 116.490 ;
    END
  END i_data[6]
  PIN i_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 124.590 400.000 124.890 ;
    END
  END i_data[7]
  PIN i_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 132.990 400.000 133.290 ;
    END
  END i_data[8]
  PIN i_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 141.390 400.000 141.690 ;
    END
  END i_data[9]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 149.790 400.000 150.090 ;
    END
  END clk
  PIN q_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 158.190 400.000 158.490 ;
    END
  END q_data[0]
  PIN q_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 166.590 400.000 166.890 ;
    END
  END q_data[1]
  PIN q_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 174.990 400.000 175.290 ;
    END
  END q_data[2]
  PIN q_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 183.390 400.000 183.690 ;
    END
  END q_data[3]
  PIN q_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 191.790 400.000 192.090 ;
    END
  END q_data[4]
  PIN q_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 200.190 400.000 200.490 ;
    END
  END q_data[5]
  PIN q_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 208.590 400.000 208.890 ;
    END
  END q_data[6]
  PIN q_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 216.990 400.000 217.290 ;
    END
  END q_data[7]
  PIN q_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 225.390 400.000 225.690 ;
    END
  END q_data[8]
  PIN q_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 399.000 233.790 400.000 234.090 ;
    END
  END q_data[9]
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 400.000 300.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 400.000 300.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 400.000 300.000 ;
    LAYER TopMetal2 ;
      RECT 0.000 0.000 400.000 300.000 ;
    LAYER Metal3 ;
      RECT 1.000 1.000 400.000 300.000 ;
    LAYER Metal4 ;
      RECT 1.000 1.000 400.000 300.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 399.000 300.000 ;
  END
END dual_adc

END LIBRARY
