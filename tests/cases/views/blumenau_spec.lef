VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blumenau_spec
  FOREIGN blumenau_spec 0 0 ;
  CLASS BLOCK ;
  SIZE 2021.76 BY 1443.96 ;
  SYMMETRY X Y ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 555.56 0.72 555.76 ;
    END
  END adc_data[0]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 554.72 0.72 554.92 ;
    END
  END adc_data[1]
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  950.78 0 950.98 0.72 ;
    END
  END cfg_clk
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1010.3 0 1010.5 0.72 ;
    END
  END clk
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1009.46 742.88 1010.46 743.08 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1030.94 720.56 1031.14 721.56 ;
    END
  END m_axis_tvalid
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1199.9 0 1200.1 0.72 ;
    END
  END s_axil_awvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1963.38 7.34 1968.38 720.34 ;
        RECT  43.38 7.34 48.38 1436.62 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1973.38 6.93 1978.38 720.34 ;
        RECT  53.38 7.34 58.38 1436.62 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
      RECT 0.0 0.0 1010.88 1443.96 ;
      RECT 1010.88 0.0 2021.76 721.98 ;
    LAYER Metal2 ;
      RECT 0.0 0.0 1010.88 1443.96 ;
      RECT 1010.88 0.0 2021.76 721.98 ;
  END
END blumenau_spec
END LIBRARY
