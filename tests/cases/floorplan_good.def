VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blumenau_spec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1920000 1372000 ) ;
COMPONENTS 24 ;
    - u_window\[0\].u_buffer.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 1233220 ) N ;
    - u_window\[1\].u_buffer.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 516640 1233220 ) N ;
    - u_window\[2\].u_buffer.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 760000 ) N ;
    - u_engine\[0\].u_data.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 20000 ) FS ;
    - u_engine\[1\].u_data.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 516640 20000 ) FS ;
    - u_bank\[0\].u_sums.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1197170 200000 ) N ;
    - u_bank\[1\].u_sums.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1197170 376970 ) FS ;
    - u_chain\[0\].first sg13g2_sdfrbpq_1 + PLACED ( 100000 400020 ) N ;
    - u_chain\[0\].second sg13g2_sdfrbpq_1 + PLACED ( 100000 404940 ) N ;
    - u_chain\[1\].first sg13g2_sdfrbpq_1 + PLACED ( 140000 400020 ) N ;
    - u_chain\[1\].second sg13g2_sdfrbpq_1 + PLACED ( 140000 404940 ) N ;
    - u_chain\[2\].first sg13g2_sdfrbpq_1 + PLACED ( 180000 400020 ) N ;
    - u_chain\[2\].second sg13g2_sdfrbpq_1 + PLACED ( 180000 404940 ) N ;
    - u_chain\[3\].first sg13g2_sdfrbpq_1 + PLACED ( 220000 400020 ) N ;
    - u_chain\[3\].second sg13g2_sdfrbpq_1 + PLACED ( 220000 404940 ) N ;
    - u_chain\[4\].first sg13g2_sdfrbpq_1 + PLACED ( 260000 400020 ) N ;
    - u_chain\[4\].second sg13g2_sdfrbpq_1 + PLACED ( 260000 404940 ) N ;
    - u_chain\[5\].first sg13g2_sdfrbpq_1 + PLACED ( 300000 400020 ) N ;
    - u_chain\[5\].second sg13g2_sdfrbpq_1 + PLACED ( 300000 404940 ) N ;
    - u_chain\[6\].first sg13g2_sdfrbpq_1 + PLACED ( 340000 400020 ) N ;
    - u_chain\[6\].second sg13g2_sdfrbpq_1 + PLACED ( 340000 404940 ) N ;
    - u_chain\[7\].first sg13g2_sdfrbpq_1 + PLACED ( 380000 400020 ) N ;
    - u_chain\[7\].second sg13g2_sdfrbpq_1 + PLACED ( 380000 404940 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 500160 400020 ) N ;
END COMPONENTS
PINS 32 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 300030 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 302970 ) N ;
    - adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 305910 ) N ;
    - adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 308850 ) N ;
    - adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 311790 ) N ;
    - adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 314730 ) N ;
    - adc_data[6] + NET adc_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 317670 ) N ;
    - adc_data[7] + NET adc_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 320610 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 980000 685500 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 959500 710010 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 982880 685500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902880 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905760 360 ) N ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 908640 360 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 911520 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 602880 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 605760 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 608640 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 611520 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 614400 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 617280 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 620160 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 623040 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 625920 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 628800 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 631680 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 634560 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 637440 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 640320 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 643200 360 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 960000 686000 ) ( 1920000 1372000 ) ;
    - PLACEMENT RECT ( 10000 138780 ) ( 446640 143780 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 500000 7560 ) ( 500000 1364440 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 1500000 7560 ) ( 1500000 678000 ) ;
END SPECIALNETS
NETS 25 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain\[0\].first SCD ) + USE SIGNAL ;
    - chain_0 ( u_chain\[0\].first Q ) ( u_chain\[0\].second SCD ) + USE SIGNAL ;
    - chain_0_end ( u_chain\[0\].second Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain\[1\].first SCD ) + USE SIGNAL ;
    - chain_1 ( u_chain\[1\].first Q ) ( u_chain\[1\].second SCD ) + USE SIGNAL ;
    - chain_1_end ( u_chain\[1\].second Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain\[2\].first SCD ) + USE SIGNAL ;
    - chain_2 ( u_chain\[2\].first Q ) ( u_chain\[2\].second SCD ) + USE SIGNAL ;
    - chain_2_end ( u_chain\[2\].second Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain\[3\].first SCD ) + USE SIGNAL ;
    - chain_3 ( u_chain\[3\].first Q ) ( u_chain\[3\].second SCD ) + USE SIGNAL ;
    - chain_3_end ( u_chain\[3\].second Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain\[4\].first SCD ) + USE SIGNAL ;
    - chain_4 ( u_chain\[4\].first Q ) ( u_chain\[4\].second SCD ) + USE SIGNAL ;
    - chain_4_end ( u_chain\[4\].second Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain\[5\].first SCD ) + USE SIGNAL ;
    - chain_5 ( u_chain\[5\].first Q ) ( u_chain\[5\].second SCD ) + USE SIGNAL ;
    - chain_5_end ( u_chain\[5\].second Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain\[6\].first SCD ) + USE SIGNAL ;
    - chain_6 ( u_chain\[6\].first Q ) ( u_chain\[6\].second SCD ) + USE SIGNAL ;
    - chain_6_end ( u_chain\[6\].second Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain\[7\].first SCD ) + USE SIGNAL ;
    - chain_7 ( u_chain\[7\].first Q ) ( u_chain\[7\].second SCD ) + USE SIGNAL ;
    - chain_7_end ( u_chain\[7\].second Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - logic_one ( tie_high L_HI ) ( u_chain\[7\].first D ) + USE SIGNAL ;
END NETS
END DESIGN
