# ============================================================================
# trs_tile.lef : stand-in tile abstract for the floorplan check case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO trs_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN trs_tile 0 0 ;
  SIZE 70.000 BY 182.000 ;
  SYMMETRY X Y ;
  PIN rx_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.024 0.240 3.048 ;
    END
  END rx_in_data[0]
  PIN rx_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.696 0.240 3.720 ;
    END
  END rx_in_data[1]
  PIN rx_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 4.368 0.240 4.392 ;
    END
  END rx_in_data[2]
  PIN rx_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.040 0.240 5.064 ;
    END
  END rx_in_data[3]
  PIN rx_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 69.760 3.024 70.000 3.048 ;
    END
  END rx_out_data[0]
  PIN rx_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 69.760 3.696 70.000 3.720 ;
    END
  END rx_out_data[1]
  PIN rx_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 69.760 4.368 70.000 4.392 ;
    END
  END rx_out_data[2]
  PIN rx_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 69.760 5.040 70.000 5.064 ;
    END
  END rx_out_data[3]
  PIN drv_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.416 0.000 4.440 0.240 ;
    END
  END drv_out[0]
  PIN drv_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.656 0.000 4.680 0.240 ;
    END
  END drv_out[1]
  PIN drv_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.896 0.000 4.920 0.240 ;
    END
  END drv_out[2]
  PIN drv_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.136 0.000 5.160 0.240 ;
    END
  END drv_out[3]
  PIN drv_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.376 0.000 5.400 0.240 ;
    END
  END drv_out[4]
  PIN drv_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.616 0.000 5.640 0.240 ;
    END
  END drv_out[5]
  PIN drv_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.856 0.000 5.880 0.240 ;
    END
  END drv_out[6]
  PIN drv_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.096 0.000 6.120 0.240 ;
    END
  END drv_out[7]
  PIN drv_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.336 0.000 6.360 0.240 ;
    END
  END drv_out[8]
  PIN drv_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.576 0.000 6.600 0.240 ;
    END
  END drv_out[9]
  PIN drv_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.816 0.000 6.840 0.240 ;
    END
  END drv_out[10]
  PIN drv_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.056 0.000 7.080 0.240 ;
    END
  END drv_out[11]
  PIN drv_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.296 0.000 7.320 0.240 ;
    END
  END drv_out[12]
  PIN drv_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.536 0.000 7.560 0.240 ;
    END
  END drv_out[13]
  PIN drv_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.776 0.000 7.800 0.240 ;
    END
  END drv_out[14]
  PIN drv_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.016 0.000 8.040 0.240 ;
    END
  END drv_out[15]
  PIN drv_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.256 0.000 8.280 0.240 ;
    END
  END drv_out[16]
  PIN drv_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.496 0.000 8.520 0.240 ;
    END
  END drv_out[17]
  PIN drv_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.736 0.000 8.760 0.240 ;
    END
  END drv_out[18]
  PIN drv_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.976 0.000 9.000 0.240 ;
    END
  END drv_out[19]
  PIN drv_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.216 0.000 9.240 0.240 ;
    END
  END drv_out[20]
  PIN drv_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.456 0.000 9.480 0.240 ;
    END
  END drv_out[21]
  PIN drv_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.696 0.000 9.720 0.240 ;
    END
  END drv_out[22]
  PIN drv_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.936 0.000 9.960 0.240 ;
    END
  END drv_out[23]
  PIN drv_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.176 0.000 10.200 0.240 ;
    END
  END drv_out[24]
  PIN drv_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.416 0.000 10.440 0.240 ;
    END
  END drv_out[25]
  PIN drv_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.656 0.000 10.680 0.240 ;
    END
  END drv_out[26]
  PIN drv_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.896 0.000 10.920 0.240 ;
    END
  END drv_out[27]
  PIN drv_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.136 0.000 11.160 0.240 ;
    END
  END drv_out[28]
  PIN drv_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.376 0.000 11.400 0.240 ;
    END
  END drv_out[29]
  PIN drv_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.616 0.000 11.640 0.240 ;
    END
  END drv_out[30]
  PIN drv_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.856 0.000 11.880 0.240 ;
    END
  END drv_out[31]
  PIN drv_out[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.096 0.000 12.120 0.240 ;
    END
  END drv_out[32]
  PIN drv_out[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.336 0.000 12.360 0.240 ;
    END
  END drv_out[33]
  PIN drv_out[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.576 0.000 12.600 0.240 ;
    END
  END drv_out[34]
  PIN drv_out[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.816 0.000 12.840 0.240 ;
    END
  END drv_out[35]
  PIN drv_out[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.056 0.000 13.080 0.240 ;
    END
  END drv_out[36]
  PIN drv_out[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.296 0.000 13.320 0.240 ;
    END
  END drv_out[37]
  PIN drv_out[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.536 0.000 13.560 0.240 ;
    END
  END drv_out[38]
  PIN drv_out[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.776 0.000 13.800 0.240 ;
    END
  END drv_out[39]
  PIN drv_out[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.016 0.000 14.040 0.240 ;
    END
  END drv_out[40]
  PIN drv_out[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.256 0.000 14.280 0.240 ;
    END
  END drv_out[41]
  PIN drv_out[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.496 0.000 14.520 0.240 ;
    END
  END drv_out[42]
  PIN drv_out[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.736 0.000 14.760 0.240 ;
    END
  END drv_out[43]
  PIN drv_out[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.976 0.000 15.000 0.240 ;
    END
  END drv_out[44]
  PIN drv_out[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.216 0.000 15.240 0.240 ;
    END
  END drv_out[45]
  PIN drv_out[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.456 0.000 15.480 0.240 ;
    END
  END drv_out[46]
  PIN drv_out[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.696 0.000 15.720 0.240 ;
    END
  END drv_out[47]
  PIN drv_out[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.936 0.000 15.960 0.240 ;
    END
  END drv_out[48]
  PIN drv_out[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.176 0.000 16.200 0.240 ;
    END
  END drv_out[49]
  PIN drv_out[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.416 0.000 16.440 0.240 ;
    END
  END drv_out[50]
  PIN drv_out[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.656 0.000 16.680 0.240 ;
    END
  END drv_out[51]
  PIN drv_out[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.896 0.000 16.920 0.240 ;
    END
  END drv_out[52]
  PIN drv_out[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.136 0.000 17.160 0.240 ;
    END
  END drv_out[53]
  PIN drv_out[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.376 0.000 17.400 0.240 ;
    END
  END drv_out[54]
  PIN drv_out[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.616 0.000 17.640 0.240 ;
    END
  END drv_out[55]
  PIN drv_out[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.856 0.000 17.880 0.240 ;
    END
  END drv_out[56]
  PIN drv_out[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.096 0.000 18.120 0.240 ;
    END
  END drv_out[57]
  PIN drv_out[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.336 0.000 18.360 0.240 ;
    END
  END drv_out[58]
  PIN drv_out[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.576 0.000 18.600 0.240 ;
    END
  END drv_out[59]
  PIN drv_out[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.816 0.000 18.840 0.240 ;
    END
  END drv_out[60]
  PIN drv_out[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.056 0.000 19.080 0.240 ;
    END
  END drv_out[61]
  PIN drv_out[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.296 0.000 19.320 0.240 ;
    END
  END drv_out[62]
  PIN drv_out[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.536 0.000 19.560 0.240 ;
    END
  END drv_out[63]
  PIN drv_out[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.776 0.000 19.800 0.240 ;
    END
  END drv_out[64]
  PIN drv_out[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.016 0.000 20.040 0.240 ;
    END
  END drv_out[65]
  PIN drv_out[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.256 0.000 20.280 0.240 ;
    END
  END drv_out[66]
  PIN drv_out[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.496 0.000 20.520 0.240 ;
    END
  END drv_out[67]
  PIN drv_out[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.736 0.000 20.760 0.240 ;
    END
  END drv_out[68]
  PIN drv_out[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.976 0.000 21.000 0.240 ;
    END
  END drv_out[69]
  PIN drv_out[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.216 0.000 21.240 0.240 ;
    END
  END drv_out[70]
  PIN drv_out[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.456 0.000 21.480 0.240 ;
    END
  END drv_out[71]
  PIN drv_out[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.696 0.000 21.720 0.240 ;
    END
  END drv_out[72]
  PIN drv_out[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.936 0.000 21.960 0.240 ;
    END
  END drv_out[73]
  PIN drv_out[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 22.176 0.000 22.200 0.240 ;
    END
  END drv_out[74]
  PIN drv_out[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 22.416 0.000 22.440 0.240 ;
    END
  END drv_out[75]
  PIN drv_out[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 22.656 0.000 22.680 0.240 ;
    END
  END drv_out[76]
  PIN drv_out[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 22.896 0.000 22.920 0.240 ;
    END
  END drv_out[77]
  PIN drv_out[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 23.136 0.000 23.160 0.240 ;
    END
  END drv_out[78]
  PIN drv_out[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 23.376 0.000 23.400 0.240 ;
    END
  END drv_out[79]
  PIN drv_out[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 23.616 0.000 23.640 0.240 ;
    END
  END drv_out[80]
  PIN drv_out[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 23.856 0.000 23.880 0.240 ;
    END
  END drv_out[81]
  PIN drv_out[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 24.096 0.000 24.120 0.240 ;
    END
  END drv_out[82]
  PIN drv_out[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 24.336 0.000 24.360 0.240 ;
    END
  END drv_out[83]
  PIN drv_out[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 24.576 0.000 24.600 0.240 ;
    END
  END drv_out[84]
  PIN drv_out[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 24.816 0.000 24.840 0.240 ;
    END
  END drv_out[85]
  PIN drv_out[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 25.056 0.000 25.080 0.240 ;
    END
  END drv_out[86]
  PIN drv_out[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 25.296 0.000 25.320 0.240 ;
    END
  END drv_out[87]
  PIN drv_out[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 25.536 0.000 25.560 0.240 ;
    END
  END drv_out[88]
  PIN drv_out[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 25.776 0.000 25.800 0.240 ;
    END
  END drv_out[89]
  PIN drv_out[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 26.016 0.000 26.040 0.240 ;
    END
  END drv_out[90]
  PIN drv_out[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 26.256 0.000 26.280 0.240 ;
    END
  END drv_out[91]
  PIN drv_out[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 26.496 0.000 26.520 0.240 ;
    END
  END drv_out[92]
  PIN drv_out[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 26.736 0.000 26.760 0.240 ;
    END
  END drv_out[93]
  PIN drv_out[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 26.976 0.000 27.000 0.240 ;
    END
  END drv_out[94]
  PIN drv_out[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 27.216 0.000 27.240 0.240 ;
    END
  END drv_out[95]
  PIN drv_out[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 27.456 0.000 27.480 0.240 ;
    END
  END drv_out[96]
  PIN drv_out[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 27.696 0.000 27.720 0.240 ;
    END
  END drv_out[97]
  PIN drv_out[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 27.936 0.000 27.960 0.240 ;
    END
  END drv_out[98]
  PIN drv_out[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 28.176 0.000 28.200 0.240 ;
    END
  END drv_out[99]
  PIN drv_out[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 28.416 0.000 28.440 0.240 ;
    END
  END drv_out[100]
  PIN drv_out[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 28.656 0.000 28.680 0.240 ;
    END
  END drv_out[101]
  PIN drv_out[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 28.896 0.000 28.920 0.240 ;
    END
  END drv_out[102]
  PIN drv_out[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 29.136 0.000 29.160 0.240 ;
    END
  END drv_out[103]
  PIN drv_out[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 29.376 0.000 29.400 0.240 ;
    END
  END drv_out[104]
  PIN drv_out[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 29.616 0.000 29.640 0.240 ;
    END
  END drv_out[105]
  PIN drv_out[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 29.856 0.000 29.880 0.240 ;
    END
  END drv_out[106]
  PIN drv_out[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 30.096 0.000 30.120 0.240 ;
    END
  END drv_out[107]
  PIN drv_out[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 30.336 0.000 30.360 0.240 ;
    END
  END drv_out[108]
  PIN drv_out[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 30.576 0.000 30.600 0.240 ;
    END
  END drv_out[109]
  PIN drv_out[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 30.816 0.000 30.840 0.240 ;
    END
  END drv_out[110]
  PIN drv_out[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 31.056 0.000 31.080 0.240 ;
    END
  END drv_out[111]
  PIN drv_out[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 31.296 0.000 31.320 0.240 ;
    END
  END drv_out[112]
  PIN drv_out[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 31.536 0.000 31.560 0.240 ;
    END
  END drv_out[113]
  PIN drv_out[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 31.776 0.000 31.800 0.240 ;
    END
  END drv_out[114]
  PIN drv_out[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 32.016 0.000 32.040 0.240 ;
    END
  END drv_out[115]
  PIN drv_out[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 32.256 0.000 32.280 0.240 ;
    END
  END drv_out[116]
  PIN drv_out[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 32.496 0.000 32.520 0.240 ;
    END
  END drv_out[117]
  PIN drv_out[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 32.736 0.000 32.760 0.240 ;
    END
  END drv_out[118]
  PIN drv_out[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 32.976 0.000 33.000 0.240 ;
    END
  END drv_out[119]
  PIN drv_out[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 33.216 0.000 33.240 0.240 ;
    END
  END drv_out[120]
  PIN drv_out[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 33.456 0.000 33.480 0.240 ;
    END
  END drv_out[121]
  PIN drv_out[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 33.696 0.000 33.720 0.240 ;
    END
  END drv_out[122]
  PIN drv_out[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 33.936 0.000 33.960 0.240 ;
    END
  END drv_out[123]
  PIN drv_out[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 34.176 0.000 34.200 0.240 ;
    END
  END drv_out[124]
  PIN drv_out[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 34.416 0.000 34.440 0.240 ;
    END
  END drv_out[125]
  PIN drv_out[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 34.656 0.000 34.680 0.240 ;
    END
  END drv_out[126]
  PIN drv_out[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 34.896 0.000 34.920 0.240 ;
    END
  END drv_out[127]
  PIN drv_out[128]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 35.136 0.000 35.160 0.240 ;
    END
  END drv_out[128]
  PIN drv_out[129]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 35.376 0.000 35.400 0.240 ;
    END
  END drv_out[129]
  PIN drv_out[130]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 35.616 0.000 35.640 0.240 ;
    END
  END drv_out[130]
  PIN drv_out[131]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 35.856 0.000 35.880 0.240 ;
    END
  END drv_out[131]
  PIN drv_out[132]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 36.096 0.000 36.120 0.240 ;
    END
  END drv_out[132]
  PIN drv_out[133]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 36.336 0.000 36.360 0.240 ;
    END
  END drv_out[133]
  PIN drv_out[134]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 36.576 0.000 36.600 0.240 ;
    END
  END drv_out[134]
  PIN drv_out[135]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 36.816 0.000 36.840 0.240 ;
    END
  END drv_out[135]
  PIN drv_out[136]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 37.056 0.000 37.080 0.240 ;
    END
  END drv_out[136]
  PIN drv_out[137]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 37.296 0.000 37.320 0.240 ;
    END
  END drv_out[137]
  PIN drv_out[138]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 37.536 0.000 37.560 0.240 ;
    END
  END drv_out[138]
  PIN drv_out[139]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 37.776 0.000 37.800 0.240 ;
    END
  END drv_out[139]
  PIN drv_out[140]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 38.016 0.000 38.040 0.240 ;
    END
  END drv_out[140]
  PIN drv_out[141]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 38.256 0.000 38.280 0.240 ;
    END
  END drv_out[141]
  PIN drv_out[142]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 38.496 0.000 38.520 0.240 ;
    END
  END drv_out[142]
  PIN drv_out[143]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 38.736 0.000 38.760 0.240 ;
    END
  END drv_out[143]
  PIN drv_out[144]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 38.976 0.000 39.000 0.240 ;
    END
  END drv_out[144]
  PIN drv_out[145]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 39.216 0.000 39.240 0.240 ;
    END
  END drv_out[145]
  PIN drv_out[146]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 39.456 0.000 39.480 0.240 ;
    END
  END drv_out[146]
  PIN drv_out[147]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 39.696 0.000 39.720 0.240 ;
    END
  END drv_out[147]
  PIN drv_out[148]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 39.936 0.000 39.960 0.240 ;
    END
  END drv_out[148]
  PIN drv_out[149]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.176 0.000 40.200 0.240 ;
    END
  END drv_out[149]
  PIN drv_out[150]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.416 0.000 40.440 0.240 ;
    END
  END drv_out[150]
  PIN drv_out[151]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.656 0.000 40.680 0.240 ;
    END
  END drv_out[151]
  PIN drv_out[152]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.896 0.000 40.920 0.240 ;
    END
  END drv_out[152]
  PIN drv_out[153]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 41.136 0.000 41.160 0.240 ;
    END
  END drv_out[153]
  PIN drv_out[154]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 41.376 0.000 41.400 0.240 ;
    END
  END drv_out[154]
  PIN drv_out[155]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 41.616 0.000 41.640 0.240 ;
    END
  END drv_out[155]
  PIN drv_out[156]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 41.856 0.000 41.880 0.240 ;
    END
  END drv_out[156]
  PIN drv_out[157]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 42.096 0.000 42.120 0.240 ;
    END
  END drv_out[157]
  PIN drv_out[158]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 42.336 0.000 42.360 0.240 ;
    END
  END drv_out[158]
  PIN drv_out[159]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 42.576 0.000 42.600 0.240 ;
    END
  END drv_out[159]
  PIN drv_out[160]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 42.816 0.000 42.840 0.240 ;
    END
  END drv_out[160]
  PIN drv_out[161]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 43.056 0.000 43.080 0.240 ;
    END
  END drv_out[161]
  PIN drv_out[162]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 43.296 0.000 43.320 0.240 ;
    END
  END drv_out[162]
  PIN drv_out[163]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 43.536 0.000 43.560 0.240 ;
    END
  END drv_out[163]
  PIN drv_out[164]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 43.776 0.000 43.800 0.240 ;
    END
  END drv_out[164]
  PIN drv_out[165]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 44.016 0.000 44.040 0.240 ;
    END
  END drv_out[165]
  PIN drv_out[166]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 44.256 0.000 44.280 0.240 ;
    END
  END drv_out[166]
  PIN drv_out[167]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 44.496 0.000 44.520 0.240 ;
    END
  END drv_out[167]
  PIN drv_out[168]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 44.736 0.000 44.760 0.240 ;
    END
  END drv_out[168]
  PIN drv_out[169]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 44.976 0.000 45.000 0.240 ;
    END
  END drv_out[169]
  PIN drv_out[170]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 45.216 0.000 45.240 0.240 ;
    END
  END drv_out[170]
  PIN drv_out[171]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 45.456 0.000 45.480 0.240 ;
    END
  END drv_out[171]
  PIN drv_out[172]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 45.696 0.000 45.720 0.240 ;
    END
  END drv_out[172]
  PIN drv_out[173]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 45.936 0.000 45.960 0.240 ;
    END
  END drv_out[173]
  PIN drv_out[174]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 46.176 0.000 46.200 0.240 ;
    END
  END drv_out[174]
  PIN drv_out[175]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 46.416 0.000 46.440 0.240 ;
    END
  END drv_out[175]
  PIN drv_out[176]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 46.656 0.000 46.680 0.240 ;
    END
  END drv_out[176]
  PIN drv_out[177]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 46.896 0.000 46.920 0.240 ;
    END
  END drv_out[177]
  PIN drv_out[178]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 47.136 0.000 47.160 0.240 ;
    END
  END drv_out[178]
  PIN drv_out[179]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 47.376 0.000 47.400 0.240 ;
    END
  END drv_out[179]
  PIN drv_out[180]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 47.616 0.000 47.640 0.240 ;
    END
  END drv_out[180]
  PIN drv_out[181]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 47.856 0.000 47.880 0.240 ;
    END
  END drv_out[181]
  PIN drv_out[182]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 48.096 0.000 48.120 0.240 ;
    END
  END drv_out[182]
  PIN drv_out[183]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 48.336 0.000 48.360 0.240 ;
    END
  END drv_out[183]
  PIN drv_out[184]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 48.576 0.000 48.600 0.240 ;
    END
  END drv_out[184]
  PIN drv_out[185]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 48.816 0.000 48.840 0.240 ;
    END
  END drv_out[185]
  PIN drv_out[186]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.056 0.000 49.080 0.240 ;
    END
  END drv_out[186]
  PIN drv_out[187]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.296 0.000 49.320 0.240 ;
    END
  END drv_out[187]
  PIN drv_out[188]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.536 0.000 49.560 0.240 ;
    END
  END drv_out[188]
  PIN drv_out[189]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.776 0.000 49.800 0.240 ;
    END
  END drv_out[189]
  PIN drv_out[190]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.016 0.000 50.040 0.240 ;
    END
  END drv_out[190]
  PIN drv_out[191]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.256 0.000 50.280 0.240 ;
    END
  END drv_out[191]
  PIN drv_out[192]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.496 0.000 50.520 0.240 ;
    END
  END drv_out[192]
  PIN drv_out[193]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.736 0.000 50.760 0.240 ;
    END
  END drv_out[193]
  PIN drv_out[194]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.976 0.000 51.000 0.240 ;
    END
  END drv_out[194]
  PIN drv_out[195]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 51.216 0.000 51.240 0.240 ;
    END
  END drv_out[195]
  PIN drv_out[196]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 51.456 0.000 51.480 0.240 ;
    END
  END drv_out[196]
  PIN drv_out[197]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 51.696 0.000 51.720 0.240 ;
    END
  END drv_out[197]
  PIN drv_out[198]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 51.936 0.000 51.960 0.240 ;
    END
  END drv_out[198]
  PIN drv_out[199]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 52.176 0.000 52.200 0.240 ;
    END
  END drv_out[199]
  PIN drv_out[200]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 52.416 0.000 52.440 0.240 ;
    END
  END drv_out[200]
  PIN drv_out[201]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 52.656 0.000 52.680 0.240 ;
    END
  END drv_out[201]
  PIN drv_out[202]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 52.896 0.000 52.920 0.240 ;
    END
  END drv_out[202]
  PIN drv_out[203]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 53.136 0.000 53.160 0.240 ;
    END
  END drv_out[203]
  PIN drv_out[204]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 53.376 0.000 53.400 0.240 ;
    END
  END drv_out[204]
  PIN drv_out[205]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 53.616 0.000 53.640 0.240 ;
    END
  END drv_out[205]
  PIN drv_out[206]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 53.856 0.000 53.880 0.240 ;
    END
  END drv_out[206]
  PIN drv_out[207]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 54.096 0.000 54.120 0.240 ;
    END
  END drv_out[207]
  PIN drv_out[208]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 54.336 0.000 54.360 0.240 ;
    END
  END drv_out[208]
  PIN drv_out[209]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 54.576 0.000 54.600 0.240 ;
    END
  END drv_out[209]
  PIN drv_out[210]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 54.816 0.000 54.840 0.240 ;
    END
  END drv_out[210]
  PIN drv_out[211]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 55.056 0.000 55.080 0.240 ;
    END
  END drv_out[211]
  PIN drv_out[212]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 55.296 0.000 55.320 0.240 ;
    END
  END drv_out[212]
  PIN drv_out[213]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 55.536 0.000 55.560 0.240 ;
    END
  END drv_out[213]
  PIN drv_out[214]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 55.776 0.000 55.800 0.240 ;
    END
  END drv_out[214]
  PIN drv_out[215]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.016 0.000 56.040 0.240 ;
    END
  END drv_out[215]
  PIN drv_out[216]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.256 0.000 56.280 0.240 ;
    END
  END drv_out[216]
  PIN drv_out[217]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.496 0.000 56.520 0.240 ;
    END
  END drv_out[217]
  PIN drv_out[218]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.736 0.000 56.760 0.240 ;
    END
  END drv_out[218]
  PIN drv_out[219]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.976 0.000 57.000 0.240 ;
    END
  END drv_out[219]
  PIN drv_out[220]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.216 0.000 57.240 0.240 ;
    END
  END drv_out[220]
  PIN drv_out[221]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.456 0.000 57.480 0.240 ;
    END
  END drv_out[221]
  PIN drv_out[222]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.696 0.000 57.720 0.240 ;
    END
  END drv_out[222]
  PIN drv_out[223]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.936 0.000 57.960 0.240 ;
    END
  END drv_out[223]
  PIN drv_out[224]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.176 0.000 58.200 0.240 ;
    END
  END drv_out[224]
  PIN drv_out[225]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.416 0.000 58.440 0.240 ;
    END
  END drv_out[225]
  PIN drv_out[226]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.656 0.000 58.680 0.240 ;
    END
  END drv_out[226]
  PIN drv_out[227]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.896 0.000 58.920 0.240 ;
    END
  END drv_out[227]
  PIN drv_out[228]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.136 0.000 59.160 0.240 ;
    END
  END drv_out[228]
  PIN drv_out[229]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.376 0.000 59.400 0.240 ;
    END
  END drv_out[229]
  PIN drv_out[230]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.616 0.000 59.640 0.240 ;
    END
  END drv_out[230]
  PIN drv_out[231]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.856 0.000 59.880 0.240 ;
    END
  END drv_out[231]
  PIN drv_out[232]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.096 0.000 60.120 0.240 ;
    END
  END drv_out[232]
  PIN drv_out[233]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.336 0.000 60.360 0.240 ;
    END
  END drv_out[233]
  PIN drv_out[234]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.576 0.000 60.600 0.240 ;
    END
  END drv_out[234]
  PIN drv_out[235]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.816 0.000 60.840 0.240 ;
    END
  END drv_out[235]
  PIN drv_out[236]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 61.056 0.000 61.080 0.240 ;
    END
  END drv_out[236]
  PIN drv_out[237]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 61.296 0.000 61.320 0.240 ;
    END
  END drv_out[237]
  PIN drv_out[238]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 61.536 0.000 61.560 0.240 ;
    END
  END drv_out[238]
  PIN drv_out[239]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 61.776 0.000 61.800 0.240 ;
    END
  END drv_out[239]
  PIN drv_out[240]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 62.016 0.000 62.040 0.240 ;
    END
  END drv_out[240]
  PIN drv_out[241]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 62.256 0.000 62.280 0.240 ;
    END
  END drv_out[241]
  PIN drv_out[242]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 62.496 0.000 62.520 0.240 ;
    END
  END drv_out[242]
  PIN drv_out[243]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 62.736 0.000 62.760 0.240 ;
    END
  END drv_out[243]
  PIN drv_out[244]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 62.976 0.000 63.000 0.240 ;
    END
  END drv_out[244]
  PIN drv_out[245]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 63.216 0.000 63.240 0.240 ;
    END
  END drv_out[245]
  PIN drv_out[246]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 63.456 0.000 63.480 0.240 ;
    END
  END drv_out[246]
  PIN drv_out[247]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 63.696 0.000 63.720 0.240 ;
    END
  END drv_out[247]
  PIN drv_out[248]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 63.936 0.000 63.960 0.240 ;
    END
  END drv_out[248]
  PIN drv_out[249]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 64.176 0.000 64.200 0.240 ;
    END
  END drv_out[249]
  PIN drv_out[250]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 64.416 0.000 64.440 0.240 ;
    END
  END drv_out[250]
  PIN drv_out[251]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 64.656 0.000 64.680 0.240 ;
    END
  END drv_out[251]
  PIN drv_out[252]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 64.896 0.000 64.920 0.240 ;
    END
  END drv_out[252]
  PIN drv_out[253]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 65.136 0.000 65.160 0.240 ;
    END
  END drv_out[253]
  PIN drv_out[254]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 65.376 0.000 65.400 0.240 ;
    END
  END drv_out[254]
  PIN drv_out[255]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 65.616 0.000 65.640 0.240 ;
    END
  END drv_out[255]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 34.992 181.760 35.016 182.000 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.304 181.760 56.328 182.000 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.592 181.760 56.616 182.000 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.880 181.760 56.904 182.000 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.168 181.760 57.192 182.000 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.456 181.760 57.480 182.000 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.744 181.760 57.768 182.000 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.032 181.760 58.056 182.000 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.320 181.760 58.344 182.000 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.608 181.760 58.632 182.000 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.896 181.760 58.920 182.000 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.184 181.760 59.208 182.000 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.472 181.760 59.496 182.000 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.760 181.760 59.784 182.000 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.048 181.760 60.072 182.000 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.336 181.760 60.360 182.000 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.624 181.760 60.648 182.000 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
      RECT 0.000 2.428 70.000 2.972 ;
      LAYER M6 ;
      RECT 0.000 13.228 70.000 13.772 ;
      LAYER M6 ;
      RECT 0.000 24.028 70.000 24.572 ;
      LAYER M6 ;
      RECT 0.000 34.828 70.000 35.372 ;
      LAYER M6 ;
      RECT 0.000 45.628 70.000 46.172 ;
      LAYER M6 ;
      RECT 0.000 56.428 70.000 56.972 ;
      LAYER M6 ;
      RECT 0.000 67.228 70.000 67.772 ;
      LAYER M6 ;
      RECT 0.000 78.028 70.000 78.572 ;
      LAYER M6 ;
      RECT 0.000 88.828 70.000 89.372 ;
      LAYER M6 ;
      RECT 0.000 99.628 70.000 100.172 ;
      LAYER M6 ;
      RECT 0.000 110.428 70.000 110.972 ;
      LAYER M6 ;
      RECT 0.000 121.228 70.000 121.772 ;
      LAYER M6 ;
      RECT 0.000 132.028 70.000 132.572 ;
      LAYER M6 ;
      RECT 0.000 142.828 70.000 143.372 ;
      LAYER M6 ;
      RECT 0.000 153.628 70.000 154.172 ;
      LAYER M6 ;
      RECT 0.000 164.428 70.000 164.972 ;
      LAYER M6 ;
      RECT 0.000 175.228 70.000 175.772 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
      RECT 0.000 7.828 70.000 8.372 ;
      LAYER M6 ;
      RECT 0.000 18.628 70.000 19.172 ;
      LAYER M6 ;
      RECT 0.000 29.428 70.000 29.972 ;
      LAYER M6 ;
      RECT 0.000 40.228 70.000 40.772 ;
      LAYER M6 ;
      RECT 0.000 51.028 70.000 51.572 ;
      LAYER M6 ;
      RECT 0.000 61.828 70.000 62.372 ;
      LAYER M6 ;
      RECT 0.000 72.628 70.000 73.172 ;
      LAYER M6 ;
      RECT 0.000 83.428 70.000 83.972 ;
      LAYER M6 ;
      RECT 0.000 94.228 70.000 94.772 ;
      LAYER M6 ;
      RECT 0.000 105.028 70.000 105.572 ;
      LAYER M6 ;
      RECT 0.000 115.828 70.000 116.372 ;
      LAYER M6 ;
      RECT 0.000 126.628 70.000 127.172 ;
      LAYER M6 ;
      RECT 0.000 137.428 70.000 137.972 ;
      LAYER M6 ;
      RECT 0.000 148.228 70.000 148.772 ;
      LAYER M6 ;
      RECT 0.000 159.028 70.000 159.572 ;
      LAYER M6 ;
      RECT 0.000 169.828 70.000 170.372 ;
      LAYER M6 ;
      RECT 0.000 180.628 70.000 181.172 ;
    END
  END VSS
  OBS
      LAYER M1 ;
      RECT 0.000 0.000 70.000 182.000 ;
      LAYER M2 ;
      RECT 0.000 0.000 70.000 182.000 ;
      LAYER M3 ;
      RECT 0.000 0.000 70.000 182.000 ;
      LAYER M4 ;
      RECT 0.300 0.000 69.700 182.000 ;
      LAYER M5 ;
      RECT 0.000 0.300 70.000 181.700 ;
      LAYER M6 ;
      RECT 0.000 0.000 70.000 182.000 ;
  END
END trs_tile

END LIBRARY
