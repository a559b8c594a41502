# Written by make views (flow/views.tcl) from the final database of duc.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO duc
  FOREIGN duc 0 0 ;
  CLASS BLOCK ;
  SIZE 241.542 BY 161.73 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 80.592 241.542 80.616 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 80.112 241.542 80.136 ;
    END
  END core_rst_n
  PIN dac_channel[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 81.552 241.542 81.576 ;
    END
  END dac_channel[0]
  PIN dac_channel[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 82.032 241.542 82.056 ;
    END
  END dac_channel[1]
  PIN dac_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 79.632 241.542 79.656 ;
    END
  END dac_frame
  PIN dac_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 82.512 241.542 82.536 ;
    END
  END dac_i[0]
  PIN dac_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 87.312 241.542 87.336 ;
    END
  END dac_i[10]
  PIN dac_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 87.792 241.542 87.816 ;
    END
  END dac_i[11]
  PIN dac_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 88.272 241.542 88.296 ;
    END
  END dac_i[12]
  PIN dac_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 88.752 241.542 88.776 ;
    END
  END dac_i[13]
  PIN dac_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 89.232 241.542 89.256 ;
    END
  END dac_i[14]
  PIN dac_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 89.712 241.542 89.736 ;
    END
  END dac_i[15]
  PIN dac_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 82.992 241.542 83.016 ;
    END
  END dac_i[1]
  PIN dac_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 83.472 241.542 83.496 ;
    END
  END dac_i[2]
  PIN dac_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 83.952 241.542 83.976 ;
    END
  END dac_i[3]
  PIN dac_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 84.432 241.542 84.456 ;
    END
  END dac_i[4]
  PIN dac_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 84.912 241.542 84.936 ;
    END
  END dac_i[5]
  PIN dac_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 85.392 241.542 85.416 ;
    END
  END dac_i[6]
  PIN dac_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 85.872 241.542 85.896 ;
    END
  END dac_i[7]
  PIN dac_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 86.352 241.542 86.376 ;
    END
  END dac_i[8]
  PIN dac_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 86.832 241.542 86.856 ;
    END
  END dac_i[9]
  PIN dac_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 71.952 241.542 71.976 ;
    END
  END dac_q[0]
  PIN dac_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 76.752 241.542 76.776 ;
    END
  END dac_q[10]
  PIN dac_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 77.232 241.542 77.256 ;
    END
  END dac_q[11]
  PIN dac_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 77.712 241.542 77.736 ;
    END
  END dac_q[12]
  PIN dac_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 78.192 241.542 78.216 ;
    END
  END dac_q[13]
  PIN dac_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 78.672 241.542 78.696 ;
    END
  END dac_q[14]
  PIN dac_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 79.152 241.542 79.176 ;
    END
  END dac_q[15]
  PIN dac_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 72.432 241.542 72.456 ;
    END
  END dac_q[1]
  PIN dac_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 72.912 241.542 72.936 ;
    END
  END dac_q[2]
  PIN dac_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 73.392 241.542 73.416 ;
    END
  END dac_q[3]
  PIN dac_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 73.872 241.542 73.896 ;
    END
  END dac_q[4]
  PIN dac_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 74.352 241.542 74.376 ;
    END
  END dac_q[5]
  PIN dac_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 74.832 241.542 74.856 ;
    END
  END dac_q[6]
  PIN dac_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 75.312 241.542 75.336 ;
    END
  END dac_q[7]
  PIN dac_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 75.792 241.542 75.816 ;
    END
  END dac_q[8]
  PIN dac_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 76.272 241.542 76.296 ;
    END
  END dac_q[9]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.342 81.072 241.542 81.096 ;
    END
  END dac_valid
  PIN lane0_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.696 0.2 153.72 ;
    END
  END lane0_clk
  PIN lane0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.376 0.2 137.4 ;
    END
  END lane0_data[0]
  PIN lane0_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.176 0.2 142.2 ;
    END
  END lane0_data[10]
  PIN lane0_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.656 0.2 142.68 ;
    END
  END lane0_data[11]
  PIN lane0_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.136 0.2 143.16 ;
    END
  END lane0_data[12]
  PIN lane0_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.616 0.2 143.64 ;
    END
  END lane0_data[13]
  PIN lane0_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.096 0.2 144.12 ;
    END
  END lane0_data[14]
  PIN lane0_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.576 0.2 144.6 ;
    END
  END lane0_data[15]
  PIN lane0_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.056 0.2 145.08 ;
    END
  END lane0_data[16]
  PIN lane0_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.536 0.2 145.56 ;
    END
  END lane0_data[17]
  PIN lane0_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.016 0.2 146.04 ;
    END
  END lane0_data[18]
  PIN lane0_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.496 0.2 146.52 ;
    END
  END lane0_data[19]
  PIN lane0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.856 0.2 137.88 ;
    END
  END lane0_data[1]
  PIN lane0_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.976 0.2 147 ;
    END
  END lane0_data[20]
  PIN lane0_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.456 0.2 147.48 ;
    END
  END lane0_data[21]
  PIN lane0_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.936 0.2 147.96 ;
    END
  END lane0_data[22]
  PIN lane0_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.416 0.2 148.44 ;
    END
  END lane0_data[23]
  PIN lane0_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.896 0.2 148.92 ;
    END
  END lane0_data[24]
  PIN lane0_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 149.376 0.2 149.4 ;
    END
  END lane0_data[25]
  PIN lane0_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 149.856 0.2 149.88 ;
    END
  END lane0_data[26]
  PIN lane0_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.336 0.2 150.36 ;
    END
  END lane0_data[27]
  PIN lane0_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.816 0.2 150.84 ;
    END
  END lane0_data[28]
  PIN lane0_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.296 0.2 151.32 ;
    END
  END lane0_data[29]
  PIN lane0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.336 0.2 138.36 ;
    END
  END lane0_data[2]
  PIN lane0_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.776 0.2 151.8 ;
    END
  END lane0_data[30]
  PIN lane0_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 152.256 0.2 152.28 ;
    END
  END lane0_data[31]
  PIN lane0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.816 0.2 138.84 ;
    END
  END lane0_data[3]
  PIN lane0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.296 0.2 139.32 ;
    END
  END lane0_data[4]
  PIN lane0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.776 0.2 139.8 ;
    END
  END lane0_data[5]
  PIN lane0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.256 0.2 140.28 ;
    END
  END lane0_data[6]
  PIN lane0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.736 0.2 140.76 ;
    END
  END lane0_data[7]
  PIN lane0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.216 0.2 141.24 ;
    END
  END lane0_data[8]
  PIN lane0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.696 0.2 141.72 ;
    END
  END lane0_data[9]
  PIN lane0_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.216 0.2 153.24 ;
    END
  END lane0_rst_n
  PIN lane0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 152.736 0.2 152.76 ;
    END
  END lane0_valid
  PIN lane1_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.344 0.2 121.368 ;
    END
  END lane1_clk
  PIN lane1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.024 0.2 105.048 ;
    END
  END lane1_data[0]
  PIN lane1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.824 0.2 109.848 ;
    END
  END lane1_data[10]
  PIN lane1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.304 0.2 110.328 ;
    END
  END lane1_data[11]
  PIN lane1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.784 0.2 110.808 ;
    END
  END lane1_data[12]
  PIN lane1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.264 0.2 111.288 ;
    END
  END lane1_data[13]
  PIN lane1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.744 0.2 111.768 ;
    END
  END lane1_data[14]
  PIN lane1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.224 0.2 112.248 ;
    END
  END lane1_data[15]
  PIN lane1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.704 0.2 112.728 ;
    END
  END lane1_data[16]
  PIN lane1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.184 0.2 113.208 ;
    END
  END lane1_data[17]
  PIN lane1_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.664 0.2 113.688 ;
    END
  END lane1_data[18]
  PIN lane1_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.144 0.2 114.168 ;
    END
  END lane1_data[19]
  PIN lane1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.504 0.2 105.528 ;
    END
  END lane1_data[1]
  PIN lane1_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.624 0.2 114.648 ;
    END
  END lane1_data[20]
  PIN lane1_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.104 0.2 115.128 ;
    END
  END lane1_data[21]
  PIN lane1_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.584 0.2 115.608 ;
    END
  END lane1_data[22]
  PIN lane1_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.064 0.2 116.088 ;
    END
  END lane1_data[23]
  PIN lane1_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.544 0.2 116.568 ;
    END
  END lane1_data[24]
  PIN lane1_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.024 0.2 117.048 ;
    END
  END lane1_data[25]
  PIN lane1_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.504 0.2 117.528 ;
    END
  END lane1_data[26]
  PIN lane1_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.984 0.2 118.008 ;
    END
  END lane1_data[27]
  PIN lane1_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.464 0.2 118.488 ;
    END
  END lane1_data[28]
  PIN lane1_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.944 0.2 118.968 ;
    END
  END lane1_data[29]
  PIN lane1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.984 0.2 106.008 ;
    END
  END lane1_data[2]
  PIN lane1_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.424 0.2 119.448 ;
    END
  END lane1_data[30]
  PIN lane1_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.904 0.2 119.928 ;
    END
  END lane1_data[31]
  PIN lane1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.464 0.2 106.488 ;
    END
  END lane1_data[3]
  PIN lane1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.944 0.2 106.968 ;
    END
  END lane1_data[4]
  PIN lane1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.424 0.2 107.448 ;
    END
  END lane1_data[5]
  PIN lane1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.904 0.2 107.928 ;
    END
  END lane1_data[6]
  PIN lane1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.384 0.2 108.408 ;
    END
  END lane1_data[7]
  PIN lane1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.864 0.2 108.888 ;
    END
  END lane1_data[8]
  PIN lane1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.344 0.2 109.368 ;
    END
  END lane1_data[9]
  PIN lane1_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.864 0.2 120.888 ;
    END
  END lane1_rst_n
  PIN lane1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.384 0.2 120.408 ;
    END
  END lane1_valid
  PIN lane2_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.688 0.2 56.712 ;
    END
  END lane2_clk
  PIN lane2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.368 0.2 40.392 ;
    END
  END lane2_data[0]
  PIN lane2_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.168 0.2 45.192 ;
    END
  END lane2_data[10]
  PIN lane2_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.648 0.2 45.672 ;
    END
  END lane2_data[11]
  PIN lane2_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.128 0.2 46.152 ;
    END
  END lane2_data[12]
  PIN lane2_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.608 0.2 46.632 ;
    END
  END lane2_data[13]
  PIN lane2_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.088 0.2 47.112 ;
    END
  END lane2_data[14]
  PIN lane2_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.568 0.2 47.592 ;
    END
  END lane2_data[15]
  PIN lane2_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.048 0.2 48.072 ;
    END
  END lane2_data[16]
  PIN lane2_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.528 0.2 48.552 ;
    END
  END lane2_data[17]
  PIN lane2_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.008 0.2 49.032 ;
    END
  END lane2_data[18]
  PIN lane2_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.488 0.2 49.512 ;
    END
  END lane2_data[19]
  PIN lane2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.848 0.2 40.872 ;
    END
  END lane2_data[1]
  PIN lane2_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.968 0.2 49.992 ;
    END
  END lane2_data[20]
  PIN lane2_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.448 0.2 50.472 ;
    END
  END lane2_data[21]
  PIN lane2_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.928 0.2 50.952 ;
    END
  END lane2_data[22]
  PIN lane2_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.408 0.2 51.432 ;
    END
  END lane2_data[23]
  PIN lane2_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.888 0.2 51.912 ;
    END
  END lane2_data[24]
  PIN lane2_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.368 0.2 52.392 ;
    END
  END lane2_data[25]
  PIN lane2_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.848 0.2 52.872 ;
    END
  END lane2_data[26]
  PIN lane2_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.328 0.2 53.352 ;
    END
  END lane2_data[27]
  PIN lane2_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.808 0.2 53.832 ;
    END
  END lane2_data[28]
  PIN lane2_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.2 54.312 ;
    END
  END lane2_data[29]
  PIN lane2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.328 0.2 41.352 ;
    END
  END lane2_data[2]
  PIN lane2_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.768 0.2 54.792 ;
    END
  END lane2_data[30]
  PIN lane2_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.248 0.2 55.272 ;
    END
  END lane2_data[31]
  PIN lane2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.808 0.2 41.832 ;
    END
  END lane2_data[3]
  PIN lane2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.288 0.2 42.312 ;
    END
  END lane2_data[4]
  PIN lane2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.2 42.792 ;
    END
  END lane2_data[5]
  PIN lane2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.248 0.2 43.272 ;
    END
  END lane2_data[6]
  PIN lane2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.728 0.2 43.752 ;
    END
  END lane2_data[7]
  PIN lane2_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.208 0.2 44.232 ;
    END
  END lane2_data[8]
  PIN lane2_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.688 0.2 44.712 ;
    END
  END lane2_data[9]
  PIN lane2_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.208 0.2 56.232 ;
    END
  END lane2_rst_n
  PIN lane2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.728 0.2 55.752 ;
    END
  END lane2_valid
  PIN lane3_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.336 0.2 24.36 ;
    END
  END lane3_clk
  PIN lane3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.016 0.2 8.04 ;
    END
  END lane3_data[0]
  PIN lane3_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.816 0.2 12.84 ;
    END
  END lane3_data[10]
  PIN lane3_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.296 0.2 13.32 ;
    END
  END lane3_data[11]
  PIN lane3_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.776 0.2 13.8 ;
    END
  END lane3_data[12]
  PIN lane3_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.256 0.2 14.28 ;
    END
  END lane3_data[13]
  PIN lane3_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.736 0.2 14.76 ;
    END
  END lane3_data[14]
  PIN lane3_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.216 0.2 15.24 ;
    END
  END lane3_data[15]
  PIN lane3_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.696 0.2 15.72 ;
    END
  END lane3_data[16]
  PIN lane3_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.176 0.2 16.2 ;
    END
  END lane3_data[17]
  PIN lane3_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.656 0.2 16.68 ;
    END
  END lane3_data[18]
  PIN lane3_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.136 0.2 17.16 ;
    END
  END lane3_data[19]
  PIN lane3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.496 0.2 8.52 ;
    END
  END lane3_data[1]
  PIN lane3_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.616 0.2 17.64 ;
    END
  END lane3_data[20]
  PIN lane3_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.096 0.2 18.12 ;
    END
  END lane3_data[21]
  PIN lane3_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.576 0.2 18.6 ;
    END
  END lane3_data[22]
  PIN lane3_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.056 0.2 19.08 ;
    END
  END lane3_data[23]
  PIN lane3_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.536 0.2 19.56 ;
    END
  END lane3_data[24]
  PIN lane3_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.016 0.2 20.04 ;
    END
  END lane3_data[25]
  PIN lane3_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.496 0.2 20.52 ;
    END
  END lane3_data[26]
  PIN lane3_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.976 0.2 21 ;
    END
  END lane3_data[27]
  PIN lane3_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.456 0.2 21.48 ;
    END
  END lane3_data[28]
  PIN lane3_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.936 0.2 21.96 ;
    END
  END lane3_data[29]
  PIN lane3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.976 0.2 9 ;
    END
  END lane3_data[2]
  PIN lane3_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.416 0.2 22.44 ;
    END
  END lane3_data[30]
  PIN lane3_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.896 0.2 22.92 ;
    END
  END lane3_data[31]
  PIN lane3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.456 0.2 9.48 ;
    END
  END lane3_data[3]
  PIN lane3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.936 0.2 9.96 ;
    END
  END lane3_data[4]
  PIN lane3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.416 0.2 10.44 ;
    END
  END lane3_data[5]
  PIN lane3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.896 0.2 10.92 ;
    END
  END lane3_data[6]
  PIN lane3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.376 0.2 11.4 ;
    END
  END lane3_data[7]
  PIN lane3_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.856 0.2 11.88 ;
    END
  END lane3_data[8]
  PIN lane3_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.336 0.2 12.36 ;
    END
  END lane3_data[9]
  PIN lane3_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.856 0.2 23.88 ;
    END
  END lane3_rst_n
  PIN lane3_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.376 0.2 23.4 ;
    END
  END lane3_valid
  PIN rb_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.2 72.936 ;
    END
  END rb_data[0]
  PIN rb_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.712 0.2 77.736 ;
    END
  END rb_data[10]
  PIN rb_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.192 0.2 78.216 ;
    END
  END rb_data[11]
  PIN rb_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.672 0.2 78.696 ;
    END
  END rb_data[12]
  PIN rb_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.152 0.2 79.176 ;
    END
  END rb_data[13]
  PIN rb_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.632 0.2 79.656 ;
    END
  END rb_data[14]
  PIN rb_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.112 0.2 80.136 ;
    END
  END rb_data[15]
  PIN rb_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.592 0.2 80.616 ;
    END
  END rb_data[16]
  PIN rb_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.072 0.2 81.096 ;
    END
  END rb_data[17]
  PIN rb_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.552 0.2 81.576 ;
    END
  END rb_data[18]
  PIN rb_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.032 0.2 82.056 ;
    END
  END rb_data[19]
  PIN rb_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.392 0.2 73.416 ;
    END
  END rb_data[1]
  PIN rb_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.512 0.2 82.536 ;
    END
  END rb_data[20]
  PIN rb_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.992 0.2 83.016 ;
    END
  END rb_data[21]
  PIN rb_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.472 0.2 83.496 ;
    END
  END rb_data[22]
  PIN rb_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.952 0.2 83.976 ;
    END
  END rb_data[23]
  PIN rb_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.432 0.2 84.456 ;
    END
  END rb_data[24]
  PIN rb_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.912 0.2 84.936 ;
    END
  END rb_data[25]
  PIN rb_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.392 0.2 85.416 ;
    END
  END rb_data[26]
  PIN rb_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.872 0.2 85.896 ;
    END
  END rb_data[27]
  PIN rb_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.352 0.2 86.376 ;
    END
  END rb_data[28]
  PIN rb_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.832 0.2 86.856 ;
    END
  END rb_data[29]
  PIN rb_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.872 0.2 73.896 ;
    END
  END rb_data[2]
  PIN rb_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.312 0.2 87.336 ;
    END
  END rb_data[30]
  PIN rb_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.792 0.2 87.816 ;
    END
  END rb_data[31]
  PIN rb_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.352 0.2 74.376 ;
    END
  END rb_data[3]
  PIN rb_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.832 0.2 74.856 ;
    END
  END rb_data[4]
  PIN rb_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.312 0.2 75.336 ;
    END
  END rb_data[5]
  PIN rb_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.792 0.2 75.816 ;
    END
  END rb_data[6]
  PIN rb_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.272 0.2 76.296 ;
    END
  END rb_data[7]
  PIN rb_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.752 0.2 76.776 ;
    END
  END rb_data[8]
  PIN rb_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.232 0.2 77.256 ;
    END
  END rb_data[9]
  PIN rb_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.272 0.2 88.296 ;
    END
  END rb_ready
  PIN rb_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.752 0.2 88.776 ;
    END
  END rb_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.816 0 186.84 0.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.064 0 2.088 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.928 0 182.952 0.2 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.672 0 192.696 0.2 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.416 0 202.44 0.2 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.208 0 212.232 0.2 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.952 0 221.976 0.2 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.696 0 231.72 0.2 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.584 0 7.608 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.056 0 13.08 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.576 0 18.6 0.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.368 0 124.392 0.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.16 0 134.184 0.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.904 0 143.928 0.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.648 0 153.672 0.2 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.392 0 163.416 0.2 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.184 0 173.208 0.2 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.568 0 5.592 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.656 0 190.68 0.2 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.448 0 200.472 0.2 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.192 0 210.216 0.2 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.936 0 219.96 0.2 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.68 0 229.704 0.2 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.472 0 239.496 0.2 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.088 0 11.112 0.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.56 0 16.584 0.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.08 0 22.104 0.2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.144 0 132.168 0.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 0 141.912 0.2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.632 0 151.656 0.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.424 0 161.448 0.2 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 0 171.192 0.2 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.912 0 180.936 0.2 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  237.88 1.071 239.88 160.659 ;
        RECT  231.48 1.071 233.48 160.659 ;
        RECT  225.08 1.071 227.08 160.659 ;
        RECT  218.68 1.071 220.68 160.659 ;
        RECT  212.28 1.071 214.28 160.659 ;
        RECT  205.88 1.071 207.88 160.659 ;
        RECT  199.48 1.071 201.48 160.659 ;
        RECT  193.08 1.071 195.08 160.659 ;
        RECT  186.68 1.071 188.68 160.659 ;
        RECT  180.28 1.071 182.28 160.659 ;
        RECT  173.88 1.071 175.88 160.659 ;
        RECT  167.48 1.071 169.48 160.659 ;
        RECT  161.08 1.071 163.08 160.659 ;
        RECT  154.68 1.071 156.68 160.659 ;
        RECT  148.28 1.071 150.28 160.659 ;
        RECT  141.88 1.071 143.88 160.659 ;
        RECT  135.48 1.071 137.48 160.659 ;
        RECT  129.08 1.071 131.08 160.659 ;
        RECT  122.68 1.071 124.68 160.659 ;
        RECT  116.28 1.071 118.28 160.659 ;
        RECT  109.88 1.071 111.88 160.659 ;
        RECT  103.48 1.071 105.48 160.659 ;
        RECT  97.08 1.071 99.08 160.659 ;
        RECT  90.68 1.071 92.68 160.659 ;
        RECT  84.28 1.071 86.28 160.659 ;
        RECT  77.88 1.071 79.88 160.659 ;
        RECT  71.48 1.071 73.48 160.659 ;
        RECT  65.08 1.071 67.08 160.659 ;
        RECT  58.68 1.071 60.68 160.659 ;
        RECT  52.28 1.071 54.28 160.659 ;
        RECT  45.88 1.071 47.88 160.659 ;
        RECT  39.48 1.071 41.48 160.659 ;
        RECT  33.08 1.071 35.08 160.659 ;
        RECT  26.68 1.071 28.68 160.659 ;
        RECT  20.28 1.071 22.28 160.659 ;
        RECT  13.88 1.071 15.88 160.659 ;
        RECT  7.48 1.071 9.48 160.659 ;
        RECT  1.08 1.071 3.08 160.659 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  234.68 1.071 236.68 160.659 ;
        RECT  228.28 1.071 230.28 160.659 ;
        RECT  221.88 1.071 223.88 160.659 ;
        RECT  215.48 1.071 217.48 160.659 ;
        RECT  209.08 1.071 211.08 160.659 ;
        RECT  202.68 1.071 204.68 160.659 ;
        RECT  196.28 1.071 198.28 160.659 ;
        RECT  189.88 1.071 191.88 160.659 ;
        RECT  183.48 1.071 185.48 160.659 ;
        RECT  177.08 1.071 179.08 160.659 ;
        RECT  170.68 1.071 172.68 160.659 ;
        RECT  164.28 1.071 166.28 160.659 ;
        RECT  157.88 1.071 159.88 160.659 ;
        RECT  151.48 1.071 153.48 160.659 ;
        RECT  145.08 1.071 147.08 160.659 ;
        RECT  138.68 1.071 140.68 160.659 ;
        RECT  132.28 1.071 134.28 160.659 ;
        RECT  125.88 1.071 127.88 160.659 ;
        RECT  119.48 1.071 121.48 160.659 ;
        RECT  113.08 1.071 115.08 160.659 ;
        RECT  106.68 1.071 108.68 160.659 ;
        RECT  100.28 1.071 102.28 160.659 ;
        RECT  93.88 1.071 95.88 160.659 ;
        RECT  87.48 1.071 89.48 160.659 ;
        RECT  81.08 1.071 83.08 160.659 ;
        RECT  74.68 1.071 76.68 160.659 ;
        RECT  68.28 1.071 70.28 160.659 ;
        RECT  61.88 1.071 63.88 160.659 ;
        RECT  55.48 1.071 57.48 160.659 ;
        RECT  49.08 1.071 51.08 160.659 ;
        RECT  42.68 1.071 44.68 160.659 ;
        RECT  36.28 1.071 38.28 160.659 ;
        RECT  29.88 1.071 31.88 160.659 ;
        RECT  23.48 1.071 25.48 160.659 ;
        RECT  17.08 1.071 19.08 160.659 ;
        RECT  10.68 1.071 12.68 160.659 ;
        RECT  4.28 1.071 6.28 160.659 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 241.542 161.159 ;
    LAYER LVTP ;
     RECT  0 0 241.542 161.159 ;
    LAYER RVTN ;
     RECT  0 0 241.542 161.159 ;
    LAYER RVTP ;
     RECT  0 0 241.542 161.159 ;
    LAYER SLVTN ;
     RECT  0 0 241.542 161.159 ;
    LAYER SLVTP ;
     RECT  0 0 241.542 161.159 ;
    LAYER M1 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M2 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M3 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M4 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M5 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M6 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M7 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M8 ;
     RECT  0 0 241.542 161.159 ;
    LAYER M9 ;
     RECT  0 0 241.542 161.159 ;
  END
END duc
END LIBRARY
