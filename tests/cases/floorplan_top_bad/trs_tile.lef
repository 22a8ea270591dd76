# ============================================================================
# trs_tile.lef : tile outline and pins for the floorplan check case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO trs_tile
  FOREIGN trs_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 67.392 BY 172.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.696 172.762 33.714 172.8 ;
    END
  END clk
  PIN drv_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  0.648 0 0.666 0.038 ;
    END
  END drv_out[0]
  PIN drv_out[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.228 0 42.246 0.038 ;
    END
  END drv_out[100]
  PIN drv_out[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.624 0 42.642 0.038 ;
    END
  END drv_out[101]
  PIN drv_out[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.056 0 43.074 0.038 ;
    END
  END drv_out[102]
  PIN drv_out[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.452 0 43.47 0.038 ;
    END
  END drv_out[103]
  PIN drv_out[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.884 0 43.902 0.038 ;
    END
  END drv_out[104]
  PIN drv_out[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.28 0 44.298 0.038 ;
    END
  END drv_out[105]
  PIN drv_out[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.712 0 44.73 0.038 ;
    END
  END drv_out[106]
  PIN drv_out[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.108 0 45.126 0.038 ;
    END
  END drv_out[107]
  PIN drv_out[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.54 0 45.558 0.038 ;
    END
  END drv_out[108]
  PIN drv_out[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.936 0 45.954 0.038 ;
    END
  END drv_out[109]
  PIN drv_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.788 0 4.806 0.038 ;
    END
  END drv_out[10]
  PIN drv_out[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.368 0 46.386 0.038 ;
    END
  END drv_out[110]
  PIN drv_out[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.8 0 46.818 0.038 ;
    END
  END drv_out[111]
  PIN drv_out[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.196 0 47.214 0.038 ;
    END
  END drv_out[112]
  PIN drv_out[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.628 0 47.646 0.038 ;
    END
  END drv_out[113]
  PIN drv_out[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.024 0 48.042 0.038 ;
    END
  END drv_out[114]
  PIN drv_out[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.456 0 48.474 0.038 ;
    END
  END drv_out[115]
  PIN drv_out[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.852 0 48.87 0.038 ;
    END
  END drv_out[116]
  PIN drv_out[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.284 0 49.302 0.038 ;
    END
  END drv_out[117]
  PIN drv_out[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.68 0 49.698 0.038 ;
    END
  END drv_out[118]
  PIN drv_out[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.112 0 50.13 0.038 ;
    END
  END drv_out[119]
  PIN drv_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  5.22 0 5.238 0.038 ;
    END
  END drv_out[11]
  PIN drv_out[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.544 0 50.562 0.038 ;
    END
  END drv_out[120]
  PIN drv_out[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.94 0 50.958 0.038 ;
    END
  END drv_out[121]
  PIN drv_out[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.372 0 51.39 0.038 ;
    END
  END drv_out[122]
  PIN drv_out[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.768 0 51.786 0.038 ;
    END
  END drv_out[123]
  PIN drv_out[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.2 0 52.218 0.038 ;
    END
  END drv_out[124]
  PIN drv_out[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.596 0 52.614 0.038 ;
    END
  END drv_out[125]
  PIN drv_out[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.028 0 53.046 0.038 ;
    END
  END drv_out[126]
  PIN drv_out[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.424 0 53.442 0.038 ;
    END
  END drv_out[127]
  PIN drv_out[128]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.856 0 53.874 0.038 ;
    END
  END drv_out[128]
  PIN drv_out[129]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.252 0 54.27 0.038 ;
    END
  END drv_out[129]
  PIN drv_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  5.616 0 5.634 0.038 ;
    END
  END drv_out[12]
  PIN drv_out[130]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.684 0 54.702 0.038 ;
    END
  END drv_out[130]
  PIN drv_out[131]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.116 0 55.134 0.038 ;
    END
  END drv_out[131]
  PIN drv_out[132]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.512 0 55.53 0.038 ;
    END
  END drv_out[132]
  PIN drv_out[133]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.944 0 55.962 0.038 ;
    END
  END drv_out[133]
  PIN drv_out[134]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.34 0 56.358 0.038 ;
    END
  END drv_out[134]
  PIN drv_out[135]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.772 0 56.79 0.038 ;
    END
  END drv_out[135]
  PIN drv_out[136]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.168 0 57.186 0.038 ;
    END
  END drv_out[136]
  PIN drv_out[137]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.6 0 57.618 0.038 ;
    END
  END drv_out[137]
  PIN drv_out[138]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.996 0 58.014 0.038 ;
    END
  END drv_out[138]
  PIN drv_out[139]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.428 0 58.446 0.038 ;
    END
  END drv_out[139]
  PIN drv_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.048 0 6.066 0.038 ;
    END
  END drv_out[13]
  PIN drv_out[140]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.86 0 58.878 0.038 ;
    END
  END drv_out[140]
  PIN drv_out[141]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.256 0 59.274 0.038 ;
    END
  END drv_out[141]
  PIN drv_out[142]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.688 0 59.706 0.038 ;
    END
  END drv_out[142]
  PIN drv_out[143]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.084 0 60.102 0.038 ;
    END
  END drv_out[143]
  PIN drv_out[144]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.516 0 60.534 0.038 ;
    END
  END drv_out[144]
  PIN drv_out[145]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.912 0 60.93 0.038 ;
    END
  END drv_out[145]
  PIN drv_out[146]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.344 0 61.362 0.038 ;
    END
  END drv_out[146]
  PIN drv_out[147]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.74 0 61.758 0.038 ;
    END
  END drv_out[147]
  PIN drv_out[148]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.172 0 62.19 0.038 ;
    END
  END drv_out[148]
  PIN drv_out[149]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.568 0 62.586 0.038 ;
    END
  END drv_out[149]
  PIN drv_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.444 0 6.462 0.038 ;
    END
  END drv_out[14]
  PIN drv_out[150]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63 0 63.018 0.038 ;
    END
  END drv_out[150]
  PIN drv_out[151]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.432 0 63.45 0.038 ;
    END
  END drv_out[151]
  PIN drv_out[152]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.828 0 63.846 0.038 ;
    END
  END drv_out[152]
  PIN drv_out[153]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.26 0 64.278 0.038 ;
    END
  END drv_out[153]
  PIN drv_out[154]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.656 0 64.674 0.038 ;
    END
  END drv_out[154]
  PIN drv_out[155]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.088 0 65.106 0.038 ;
    END
  END drv_out[155]
  PIN drv_out[156]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.484 0 65.502 0.038 ;
    END
  END drv_out[156]
  PIN drv_out[157]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.916 0 65.934 0.038 ;
    END
  END drv_out[157]
  PIN drv_out[158]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.312 0 66.33 0.038 ;
    END
  END drv_out[158]
  PIN drv_out[159]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.744 0 66.762 0.038 ;
    END
  END drv_out[159]
  PIN drv_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.876 0 6.894 0.038 ;
    END
  END drv_out[15]
  PIN drv_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  7.272 0 7.29 0.038 ;
    END
  END drv_out[16]
  PIN drv_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  7.704 0 7.722 0.038 ;
    END
  END drv_out[17]
  PIN drv_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8.1 0 8.118 0.038 ;
    END
  END drv_out[18]
  PIN drv_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8.532 0 8.55 0.038 ;
    END
  END drv_out[19]
  PIN drv_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.044 0 1.062 0.038 ;
    END
  END drv_out[1]
  PIN drv_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8.964 0 8.982 0.038 ;
    END
  END drv_out[20]
  PIN drv_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  9.36 0 9.378 0.038 ;
    END
  END drv_out[21]
  PIN drv_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  9.792 0 9.81 0.038 ;
    END
  END drv_out[22]
  PIN drv_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.188 0 10.206 0.038 ;
    END
  END drv_out[23]
  PIN drv_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.62 0 10.638 0.038 ;
    END
  END drv_out[24]
  PIN drv_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  11.016 0 11.034 0.038 ;
    END
  END drv_out[25]
  PIN drv_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  11.448 0 11.466 0.038 ;
    END
  END drv_out[26]
  PIN drv_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  11.844 0 11.862 0.038 ;
    END
  END drv_out[27]
  PIN drv_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  12.276 0 12.294 0.038 ;
    END
  END drv_out[28]
  PIN drv_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  12.672 0 12.69 0.038 ;
    END
  END drv_out[29]
  PIN drv_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.476 0 1.494 0.038 ;
    END
  END drv_out[2]
  PIN drv_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  13.104 0 13.122 0.038 ;
    END
  END drv_out[30]
  PIN drv_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  13.536 0 13.554 0.038 ;
    END
  END drv_out[31]
  PIN drv_out[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  13.932 0 13.95 0.038 ;
    END
  END drv_out[32]
  PIN drv_out[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  14.364 0 14.382 0.038 ;
    END
  END drv_out[33]
  PIN drv_out[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  14.76 0 14.778 0.038 ;
    END
  END drv_out[34]
  PIN drv_out[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  15.192 0 15.21 0.038 ;
    END
  END drv_out[35]
  PIN drv_out[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  15.588 0 15.606 0.038 ;
    END
  END drv_out[36]
  PIN drv_out[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  16.02 0 16.038 0.038 ;
    END
  END drv_out[37]
  PIN drv_out[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  16.416 0 16.434 0.038 ;
    END
  END drv_out[38]
  PIN drv_out[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  16.848 0 16.866 0.038 ;
    END
  END drv_out[39]
  PIN drv_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.872 0 1.89 0.038 ;
    END
  END drv_out[3]
  PIN drv_out[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.28 0 17.298 0.038 ;
    END
  END drv_out[40]
  PIN drv_out[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.676 0 17.694 0.038 ;
    END
  END drv_out[41]
  PIN drv_out[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.108 0 18.126 0.038 ;
    END
  END drv_out[42]
  PIN drv_out[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.504 0 18.522 0.038 ;
    END
  END drv_out[43]
  PIN drv_out[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.936 0 18.954 0.038 ;
    END
  END drv_out[44]
  PIN drv_out[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.332 0 19.35 0.038 ;
    END
  END drv_out[45]
  PIN drv_out[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.764 0 19.782 0.038 ;
    END
  END drv_out[46]
  PIN drv_out[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.16 0 20.178 0.038 ;
    END
  END drv_out[47]
  PIN drv_out[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.592 0 20.61 0.038 ;
    END
  END drv_out[48]
  PIN drv_out[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.988 0 21.006 0.038 ;
    END
  END drv_out[49]
  PIN drv_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.304 0 2.322 0.038 ;
    END
  END drv_out[4]
  PIN drv_out[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.42 0 21.438 0.038 ;
    END
  END drv_out[50]
  PIN drv_out[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.852 0 21.87 0.038 ;
    END
  END drv_out[51]
  PIN drv_out[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.248 0 22.266 0.038 ;
    END
  END drv_out[52]
  PIN drv_out[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.68 0 22.698 0.038 ;
    END
  END drv_out[53]
  PIN drv_out[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.076 0 23.094 0.038 ;
    END
  END drv_out[54]
  PIN drv_out[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.508 0 23.526 0.038 ;
    END
  END drv_out[55]
  PIN drv_out[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.904 0 23.922 0.038 ;
    END
  END drv_out[56]
  PIN drv_out[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  24.336 0 24.354 0.038 ;
    END
  END drv_out[57]
  PIN drv_out[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  24.732 0 24.75 0.038 ;
    END
  END drv_out[58]
  PIN drv_out[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.164 0 25.182 0.038 ;
    END
  END drv_out[59]
  PIN drv_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.7 0 2.718 0.038 ;
    END
  END drv_out[5]
  PIN drv_out[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.596 0 25.614 0.038 ;
    END
  END drv_out[60]
  PIN drv_out[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.992 0 26.01 0.038 ;
    END
  END drv_out[61]
  PIN drv_out[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.424 0 26.442 0.038 ;
    END
  END drv_out[62]
  PIN drv_out[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.82 0 26.838 0.038 ;
    END
  END drv_out[63]
  PIN drv_out[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.252 0 27.27 0.038 ;
    END
  END drv_out[64]
  PIN drv_out[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.648 0 27.666 0.038 ;
    END
  END drv_out[65]
  PIN drv_out[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.08 0 28.098 0.038 ;
    END
  END drv_out[66]
  PIN drv_out[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.476 0 28.494 0.038 ;
    END
  END drv_out[67]
  PIN drv_out[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.908 0 28.926 0.038 ;
    END
  END drv_out[68]
  PIN drv_out[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.304 0 29.322 0.038 ;
    END
  END drv_out[69]
  PIN drv_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.132 0 3.15 0.038 ;
    END
  END drv_out[6]
  PIN drv_out[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.736 0 29.754 0.038 ;
    END
  END drv_out[70]
  PIN drv_out[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.168 0 30.186 0.038 ;
    END
  END drv_out[71]
  PIN drv_out[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.564 0 30.582 0.038 ;
    END
  END drv_out[72]
  PIN drv_out[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.996 0 31.014 0.038 ;
    END
  END drv_out[73]
  PIN drv_out[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.392 0 31.41 0.038 ;
    END
  END drv_out[74]
  PIN drv_out[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.824 0 31.842 0.038 ;
    END
  END drv_out[75]
  PIN drv_out[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.22 0 32.238 0.038 ;
    END
  END drv_out[76]
  PIN drv_out[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.652 0 32.67 0.038 ;
    END
  END drv_out[77]
  PIN drv_out[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.048 0 33.066 0.038 ;
    END
  END drv_out[78]
  PIN drv_out[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.48 0 33.498 0.038 ;
    END
  END drv_out[79]
  PIN drv_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.528 0 3.546 0.038 ;
    END
  END drv_out[7]
  PIN drv_out[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.912 0 33.93 0.038 ;
    END
  END drv_out[80]
  PIN drv_out[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.308 0 34.326 0.038 ;
    END
  END drv_out[81]
  PIN drv_out[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.74 0 34.758 0.038 ;
    END
  END drv_out[82]
  PIN drv_out[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.136 0 35.154 0.038 ;
    END
  END drv_out[83]
  PIN drv_out[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.568 0 35.586 0.038 ;
    END
  END drv_out[84]
  PIN drv_out[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.964 0 35.982 0.038 ;
    END
  END drv_out[85]
  PIN drv_out[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.396 0 36.414 0.038 ;
    END
  END drv_out[86]
  PIN drv_out[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.792 0 36.81 0.038 ;
    END
  END drv_out[87]
  PIN drv_out[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.224 0 37.242 0.038 ;
    END
  END drv_out[88]
  PIN drv_out[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.62 0 37.638 0.038 ;
    END
  END drv_out[89]
  PIN drv_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.96 0 3.978 0.038 ;
    END
  END drv_out[8]
  PIN drv_out[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.052 0 38.07 0.038 ;
    END
  END drv_out[90]
  PIN drv_out[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.484 0 38.502 0.038 ;
    END
  END drv_out[91]
  PIN drv_out[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.88 0 38.898 0.038 ;
    END
  END drv_out[92]
  PIN drv_out[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.312 0 39.33 0.038 ;
    END
  END drv_out[93]
  PIN drv_out[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.708 0 39.726 0.038 ;
    END
  END drv_out[94]
  PIN drv_out[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.14 0 40.158 0.038 ;
    END
  END drv_out[95]
  PIN drv_out[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.536 0 40.554 0.038 ;
    END
  END drv_out[96]
  PIN drv_out[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.968 0 40.986 0.038 ;
    END
  END drv_out[97]
  PIN drv_out[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.364 0 41.382 0.038 ;
    END
  END drv_out[98]
  PIN drv_out[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.796 0 41.814 0.038 ;
    END
  END drv_out[99]
  PIN drv_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.356 0 4.374 0.038 ;
    END
  END drv_out[9]
  PIN rx_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.672 0.084 12.696 ;
    END
  END rx_in_data[0]
  PIN rx_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 13.248 0.07 13.28 ;
    END
  END rx_in_data[1]
  PIN rx_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.824 0.084 13.848 ;
    END
  END rx_in_data[2]
  PIN rx_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 14.4 0.07 14.432 ;
    END
  END rx_in_data[3]
  PIN rx_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  67.308 12.672 67.392 12.696 ;
    END
  END rx_out_data[0]
  PIN rx_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  67.322 13.248 67.392 13.28 ;
    END
  END rx_out_data[1]
  PIN rx_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  67.308 13.824 67.392 13.848 ;
    END
  END rx_out_data[2]
  PIN rx_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  67.322 14.4 67.392 14.432 ;
    END
  END rx_out_data[3]
END trs_tile
END LIBRARY
