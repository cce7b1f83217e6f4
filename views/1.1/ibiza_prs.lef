# Ibiza-PRS abstract, written by make view-files (flow/write_views.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ibiza_prs
  FOREIGN ibiza_prs 0 0 ;
  CLASS BLOCK ;
  SIZE 309.42 BY 206.28 ;
  PIN aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.896 0 10.92 0.084 ;
    END
  END aclk
  PIN aresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.224 0.084 10.248 ;
    END
  END aresetn
  PIN clk_hi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 0 7.032 0.084 ;
    END
  END clk_hi
  PIN clk_lo
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.976 0 9 0.084 ;
    END
  END clk_lo
  PIN clk_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.232 0.084 5.256 ;
    END
  END clk_sel
  PIN clk_sleep
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.008 0 13.032 0.084 ;
    END
  END clk_sleep
  PIN re_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 206.196 77.976 206.28 ;
    END
  END re_data[0]
  PIN re_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 206.196 106.344 206.28 ;
    END
  END re_data[10]
  PIN re_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  108.736 206.21 108.768 206.28 ;
    END
  END re_data[11]
  PIN re_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.216 206.196 111.24 206.28 ;
    END
  END re_data[12]
  PIN re_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  113.6 206.21 113.632 206.28 ;
    END
  END re_data[13]
  PIN re_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.064 206.196 116.088 206.28 ;
    END
  END re_data[14]
  PIN re_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  118.528 206.21 118.56 206.28 ;
    END
  END re_data[15]
  PIN re_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 206.196 120.984 206.28 ;
    END
  END re_data[16]
  PIN re_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  123.392 206.21 123.424 206.28 ;
    END
  END re_data[17]
  PIN re_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.808 206.196 125.832 206.28 ;
    END
  END re_data[18]
  PIN re_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  128.256 206.21 128.288 206.28 ;
    END
  END re_data[19]
  PIN re_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  80.384 206.21 80.416 206.28 ;
    END
  END re_data[1]
  PIN re_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.704 206.196 130.728 206.28 ;
    END
  END re_data[20]
  PIN re_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  133.12 206.21 133.152 206.28 ;
    END
  END re_data[21]
  PIN re_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.448 206.196 176.472 206.28 ;
    END
  END re_data[22]
  PIN re_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  179.328 206.21 179.36 206.28 ;
    END
  END re_data[23]
  PIN re_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.256 206.196 182.28 206.28 ;
    END
  END re_data[24]
  PIN re_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  185.152 206.21 185.184 206.28 ;
    END
  END re_data[25]
  PIN re_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.112 206.196 188.136 206.28 ;
    END
  END re_data[26]
  PIN re_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  191.04 206.21 191.072 206.28 ;
    END
  END re_data[27]
  PIN re_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.968 206.196 193.992 206.28 ;
    END
  END re_data[28]
  PIN re_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  197.504 206.21 197.536 206.28 ;
    END
  END re_data[29]
  PIN re_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.8 206.196 82.824 206.28 ;
    END
  END re_data[2]
  PIN re_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.824 206.196 199.848 206.28 ;
    END
  END re_data[30]
  PIN re_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  202.752 206.21 202.784 206.28 ;
    END
  END re_data[31]
  PIN re_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  85.248 206.21 85.28 206.28 ;
    END
  END re_data[3]
  PIN re_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 206.196 87.72 206.28 ;
    END
  END re_data[4]
  PIN re_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  90.112 206.21 90.144 206.28 ;
    END
  END re_data[5]
  PIN re_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.592 206.196 92.616 206.28 ;
    END
  END re_data[6]
  PIN re_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.976 206.21 95.008 206.28 ;
    END
  END re_data[7]
  PIN re_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 206.196 97.32 206.28 ;
    END
  END re_data[8]
  PIN re_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  100.288 206.21 100.32 206.28 ;
    END
  END re_data[9]
  PIN re_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.064 206.196 8.088 206.28 ;
    END
  END re_index[0]
  PIN re_index[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.056 206.196 73.08 206.28 ;
    END
  END re_index[10]
  PIN re_index[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  75.52 206.21 75.552 206.28 ;
    END
  END re_index[11]
  PIN re_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  10.496 206.21 10.528 206.28 ;
    END
  END re_index[1]
  PIN re_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.96 206.196 12.984 206.28 ;
    END
  END re_index[2]
  PIN re_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  15.36 206.21 15.392 206.28 ;
    END
  END re_index[3]
  PIN re_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.856 206.196 17.88 206.28 ;
    END
  END re_index[4]
  PIN re_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.288 206.21 20.32 206.28 ;
    END
  END re_index[5]
  PIN re_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.704 206.196 22.728 206.28 ;
    END
  END re_index[6]
  PIN re_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  25.152 206.21 25.184 206.28 ;
    END
  END re_index[7]
  PIN re_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 206.196 27.672 206.28 ;
    END
  END re_index[8]
  PIN re_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  30.016 206.21 30.048 206.28 ;
    END
  END re_index[9]
  PIN re_sos
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.216 206.196 3.24 206.28 ;
    END
  END re_sos
  PIN re_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  5.632 206.21 5.664 206.28 ;
    END
  END re_valid
  PIN rpt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 22.656 309.42 22.68 ;
    END
  END rpt_data[0]
  PIN rpt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 33.36 309.42 33.384 ;
    END
  END rpt_data[10]
  PIN rpt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 34.464 309.42 34.488 ;
    END
  END rpt_data[11]
  PIN rpt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 35.52 309.42 35.544 ;
    END
  END rpt_data[12]
  PIN rpt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 36.576 309.42 36.6 ;
    END
  END rpt_data[13]
  PIN rpt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 37.68 309.42 37.704 ;
    END
  END rpt_data[14]
  PIN rpt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 38.736 309.42 38.76 ;
    END
  END rpt_data[15]
  PIN rpt_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 39.792 309.42 39.816 ;
    END
  END rpt_data[16]
  PIN rpt_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 40.896 309.42 40.92 ;
    END
  END rpt_data[17]
  PIN rpt_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 41.952 309.42 41.976 ;
    END
  END rpt_data[18]
  PIN rpt_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 43.008 309.42 43.032 ;
    END
  END rpt_data[19]
  PIN rpt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 23.76 309.42 23.784 ;
    END
  END rpt_data[1]
  PIN rpt_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 44.112 309.42 44.136 ;
    END
  END rpt_data[20]
  PIN rpt_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 45.168 309.42 45.192 ;
    END
  END rpt_data[21]
  PIN rpt_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 46.224 309.42 46.248 ;
    END
  END rpt_data[22]
  PIN rpt_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 47.328 309.42 47.352 ;
    END
  END rpt_data[23]
  PIN rpt_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 48.384 309.42 48.408 ;
    END
  END rpt_data[24]
  PIN rpt_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 49.44 309.42 49.464 ;
    END
  END rpt_data[25]
  PIN rpt_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 50.544 309.42 50.568 ;
    END
  END rpt_data[26]
  PIN rpt_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 51.6 309.42 51.624 ;
    END
  END rpt_data[27]
  PIN rpt_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 52.656 309.42 52.68 ;
    END
  END rpt_data[28]
  PIN rpt_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 53.76 309.42 53.784 ;
    END
  END rpt_data[29]
  PIN rpt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 24.816 309.42 24.84 ;
    END
  END rpt_data[2]
  PIN rpt_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 54.816 309.42 54.84 ;
    END
  END rpt_data[30]
  PIN rpt_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 55.872 309.42 55.896 ;
    END
  END rpt_data[31]
  PIN rpt_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 56.928 309.42 56.952 ;
    END
  END rpt_data[32]
  PIN rpt_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 58.032 309.42 58.056 ;
    END
  END rpt_data[33]
  PIN rpt_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 59.088 309.42 59.112 ;
    END
  END rpt_data[34]
  PIN rpt_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 60.144 309.42 60.168 ;
    END
  END rpt_data[35]
  PIN rpt_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 61.248 309.42 61.272 ;
    END
  END rpt_data[36]
  PIN rpt_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 62.304 309.42 62.328 ;
    END
  END rpt_data[37]
  PIN rpt_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 63.36 309.42 63.384 ;
    END
  END rpt_data[38]
  PIN rpt_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 64.464 309.42 64.488 ;
    END
  END rpt_data[39]
  PIN rpt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 25.872 309.42 25.896 ;
    END
  END rpt_data[3]
  PIN rpt_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 65.52 309.42 65.544 ;
    END
  END rpt_data[40]
  PIN rpt_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 66.576 309.42 66.6 ;
    END
  END rpt_data[41]
  PIN rpt_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 67.68 309.42 67.704 ;
    END
  END rpt_data[42]
  PIN rpt_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 68.736 309.42 68.76 ;
    END
  END rpt_data[43]
  PIN rpt_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 69.792 309.42 69.816 ;
    END
  END rpt_data[44]
  PIN rpt_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 70.896 309.42 70.92 ;
    END
  END rpt_data[45]
  PIN rpt_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 71.952 309.42 71.976 ;
    END
  END rpt_data[46]
  PIN rpt_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 73.008 309.42 73.032 ;
    END
  END rpt_data[47]
  PIN rpt_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 74.112 309.42 74.136 ;
    END
  END rpt_data[48]
  PIN rpt_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 75.168 309.42 75.192 ;
    END
  END rpt_data[49]
  PIN rpt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 26.976 309.42 27 ;
    END
  END rpt_data[4]
  PIN rpt_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 76.224 309.42 76.248 ;
    END
  END rpt_data[50]
  PIN rpt_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 77.328 309.42 77.352 ;
    END
  END rpt_data[51]
  PIN rpt_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 78.384 309.42 78.408 ;
    END
  END rpt_data[52]
  PIN rpt_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 79.44 309.42 79.464 ;
    END
  END rpt_data[53]
  PIN rpt_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 80.544 309.42 80.568 ;
    END
  END rpt_data[54]
  PIN rpt_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 81.6 309.42 81.624 ;
    END
  END rpt_data[55]
  PIN rpt_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 82.656 309.42 82.68 ;
    END
  END rpt_data[56]
  PIN rpt_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 83.76 309.42 83.784 ;
    END
  END rpt_data[57]
  PIN rpt_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 84.816 309.42 84.84 ;
    END
  END rpt_data[58]
  PIN rpt_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 85.872 309.42 85.896 ;
    END
  END rpt_data[59]
  PIN rpt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 28.032 309.42 28.056 ;
    END
  END rpt_data[5]
  PIN rpt_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 86.928 309.42 86.952 ;
    END
  END rpt_data[60]
  PIN rpt_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 88.032 309.42 88.056 ;
    END
  END rpt_data[61]
  PIN rpt_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 89.088 309.42 89.112 ;
    END
  END rpt_data[62]
  PIN rpt_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 90.144 309.42 90.168 ;
    END
  END rpt_data[63]
  PIN rpt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 29.088 309.42 29.112 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 30.144 309.42 30.168 ;
    END
  END rpt_data[7]
  PIN rpt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 31.248 309.42 31.272 ;
    END
  END rpt_data[8]
  PIN rpt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 32.304 309.42 32.328 ;
    END
  END rpt_data[9]
  PIN rpt_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 21.6 309.42 21.624 ;
    END
  END rpt_ready
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 20.544 309.42 20.568 ;
    END
  END rpt_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.728 0.084 7.752 ;
    END
  END rst_core_n
  PIN rst_sleep_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.72 0.084 12.744 ;
    END
  END rst_sleep_n
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 151.232 309.42 151.264 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 161.92 309.42 161.952 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 163.008 309.42 163.04 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 152.32 309.42 152.352 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 153.344 309.42 153.376 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 154.432 309.42 154.464 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 155.52 309.42 155.552 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 156.608 309.42 156.64 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 157.632 309.42 157.664 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 158.72 309.42 158.752 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 159.808 309.42 159.84 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 160.896 309.42 160.928 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 164.096 309.42 164.128 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 165.184 309.42 165.216 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 91.248 309.42 91.272 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 101.952 309.42 101.976 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 103.008 309.42 103.032 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 92.304 309.42 92.328 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 93.36 309.42 93.384 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 94.464 309.42 94.488 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 95.52 309.42 95.544 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 96.576 309.42 96.6 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 97.68 309.42 97.704 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 98.736 309.42 98.76 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 99.792 309.42 99.816 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 100.896 309.42 100.92 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 104.112 309.42 104.136 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 105.168 309.42 105.192 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 146.944 309.42 146.976 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 148.032 309.42 148.064 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 149.056 309.42 149.088 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 150.144 309.42 150.176 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 166.208 309.42 166.24 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 176.96 309.42 176.992 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 177.984 309.42 178.016 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 179.072 309.42 179.104 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 180.16 309.42 180.192 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 181.248 309.42 181.28 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 182.272 309.42 182.304 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 183.36 309.42 183.392 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 184.448 309.42 184.48 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 185.536 309.42 185.568 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 186.56 309.42 186.592 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 167.296 309.42 167.328 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 187.648 309.42 187.68 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 188.736 309.42 188.768 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 189.824 309.42 189.856 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 190.848 309.42 190.88 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 191.936 309.42 191.968 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 193.024 309.42 193.056 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 194.112 309.42 194.144 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 195.136 309.42 195.168 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 196.224 309.42 196.256 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 197.312 309.42 197.344 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 168.384 309.42 168.416 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 198.4 309.42 198.432 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 199.424 309.42 199.456 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 169.472 309.42 169.504 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 170.496 309.42 170.528 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 171.584 309.42 171.616 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 172.672 309.42 172.704 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 173.76 309.42 173.792 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 174.784 309.42 174.816 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 175.872 309.42 175.904 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 200.512 309.42 200.544 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 201.6 309.42 201.632 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 202.688 309.42 202.72 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 203.712 309.42 203.744 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 106.224 309.42 106.248 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 116.928 309.42 116.952 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 118.032 309.42 118.056 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 119.088 309.42 119.112 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 120.144 309.42 120.168 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 121.248 309.42 121.272 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 122.304 309.42 122.336 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 123.392 309.42 123.424 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 124.416 309.42 124.448 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 125.504 309.42 125.536 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 126.592 309.42 126.624 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 107.328 309.42 107.352 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 127.68 309.42 127.712 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 128.704 309.42 128.736 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 129.792 309.42 129.824 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 130.88 309.42 130.912 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 131.968 309.42 132 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 132.992 309.42 133.024 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 134.08 309.42 134.112 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 135.168 309.42 135.2 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 136.256 309.42 136.288 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 137.28 309.42 137.312 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 108.384 309.42 108.408 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 138.368 309.42 138.4 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 139.456 309.42 139.488 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 109.44 309.42 109.464 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 110.544 309.42 110.568 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 111.6 309.42 111.624 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 112.656 309.42 112.68 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 113.712 309.42 113.736 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 114.816 309.42 114.84 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  309.336 115.872 309.42 115.896 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 140.544 309.42 140.576 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 141.568 309.42 141.6 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 142.656 309.42 142.688 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 143.744 309.42 143.776 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 144.832 309.42 144.864 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  309.35 145.856 309.42 145.888 ;
    END
  END s_axi_wvalid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  40.96 0 40.992 0.07 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.336 0 48.36 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.072 0 195.096 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.712 0 209.736 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.4 0 224.424 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.04 0 239.064 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.728 0 253.752 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  268.416 0 268.44 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 0 63 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.664 0 77.688 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.992 0 107.016 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.68 0 121.704 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.368 0 136.392 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.008 0 151.032 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.696 0 165.72 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.384 0 180.408 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.552 0 55.584 0.07 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  202.368 0 202.4 0.07 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  217.024 0 217.056 0.07 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  231.744 0 231.776 0.07 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  246.4 0 246.432 0.07 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.736 0 260.768 0.07 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  275.712 0 275.744 0.07 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  70.336 0 70.368 0.07 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  84.992 0 85.024 0.07 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  100.288 0 100.32 0.07 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  114.368 0 114.4 0.07 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  129.024 0 129.056 0.07 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.68 0 143.712 0.07 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.336 0 158.368 0.07 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  173.056 0 173.088 0.07 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  187.712 0 187.744 0.07 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 0 33.672 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  304.8 -0.009 305.344 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  294 -0.009 294.544 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  283.2 -0.009 283.744 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  272.4 -0.009 272.944 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  261.6 -0.009 262.144 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  250.8 -0.009 251.344 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  240 -0.009 240.544 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  229.2 -0.009 229.744 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  218.4 -0.009 218.944 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  207.6 -0.009 208.144 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  196.8 -0.009 197.344 206.138 ;
    END
    PORT
      LAYER M7 ;
        RECT  186 -0.009 186.544 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  175.2 -0.009 175.744 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  164.4 -0.009 164.944 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  153.6 -0.009 154.144 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  142.8 -0.009 143.344 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  132 -0.009 132.544 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  121.2 -0.009 121.744 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  110.4 -0.009 110.944 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  99.6 0.142 100.144 206.138 ;
    END
    PORT
      LAYER M7 ;
        RECT  88.8 -0.009 89.344 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  78 -0.009 78.544 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  67.2 -0.009 67.744 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  56.4 -0.009 56.944 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  45.6 -0.009 46.144 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  34.8 -0.009 35.344 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  24 -0.009 24.544 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  13.2 -0.009 13.744 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  2.4 -0.009 2.944 206.289 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  304.128 -0.009 304.672 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  293.328 -0.009 293.872 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  282.528 -0.009 283.072 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  271.728 -0.009 272.272 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  260.928 0.142 261.472 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  250.128 -0.009 250.672 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  239.328 -0.009 239.872 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  228.528 -0.009 229.072 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  217.728 -0.009 218.272 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  206.928 -0.009 207.472 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  196.128 -0.009 196.672 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  185.328 -0.009 185.872 206.138 ;
    END
    PORT
      LAYER M7 ;
        RECT  174.528 -0.009 175.072 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  163.728 -0.009 164.272 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  152.928 -0.009 153.472 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  142.128 -0.009 142.672 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  131.328 -0.009 131.872 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  120.528 -0.009 121.072 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  109.728 -0.009 110.272 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  98.928 -0.009 99.472 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  88.128 -0.009 88.672 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  77.328 -0.009 77.872 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  66.528 -0.009 67.072 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  55.728 0.142 56.272 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  44.928 -0.009 45.472 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  34.128 -0.009 34.672 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  23.328 -0.009 23.872 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  12.528 -0.009 13.072 206.289 ;
    END
    PORT
      LAYER M7 ;
        RECT  1.728 -0.009 2.272 206.289 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER LVTP ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER RVTN ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER RVTP ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER SLVTN ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER SLVTP ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER M1 ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER M2 ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER M3 ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER M4 ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER M5 ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER M6 ;
     RECT  0 -0.023 309.42 206.303 ;
    LAYER M7 ;
     RECT  0 -0.023 309.42 206.303 ;
  END
END ibiza_prs
END LIBRARY
