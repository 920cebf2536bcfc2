# make views: abstract of the routed block, written by flow/abstract.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO l2_prefetch
  CLASS BLOCK ;
  FOREIGN l2_prefetch 0 0 ;
  ORIGIN 0 0 ;
  SIZE 184.14 BY 92.07 ;
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 108 0 108.024 0.192 ;
    END
  END apb_clk
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 128.688 0 128.712 0.192 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 129.168 0 129.192 0.192 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 129.648 0 129.672 0.192 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 130.128 0 130.152 0.192 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 130.56 0 130.584 0.192 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 131.04 0 131.064 0.192 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 131.52 0 131.544 0.192 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 132 0 132.024 0.192 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 132.768 0 132.792 0.192 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 132.912 0 132.936 0.192 ;
    END
  END apb_paddr[9]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 133.392 0 133.416 0.192 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 133.872 0 133.896 0.192 ;
    END
  END apb_paddr[11]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 134.352 0 134.376 0.192 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 134.832 0 134.856 0.192 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 135.264 0 135.288 0.192 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 135.744 0 135.768 0.192 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 136.224 0 136.248 0.192 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 136.704 0 136.728 0.192 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 137.184 0 137.208 0.192 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 137.616 0 137.64 0.192 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 138.192 0 138.216 0.192 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 138.576 0 138.6 0.192 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 139.056 0 139.08 0.192 ;
    END
  END apb_prdata[9]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 139.536 0 139.56 0.192 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.016 0 140.04 0.192 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.448 0 140.472 0.192 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.928 0 140.952 0.192 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.408 0 141.432 0.192 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.888 0 141.912 0.192 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 142.368 0 142.392 0.192 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 142.8 0 142.824 0.192 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 143.568 0 143.592 0.192 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 143.76 0 143.784 0.192 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 144.24 0 144.264 0.192 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 144.72 0 144.744 0.192 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 145.152 0 145.176 0.192 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 145.632 0 145.656 0.192 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 146.112 0 146.136 0.192 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 146.592 0 146.616 0.192 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 147.072 0 147.096 0.192 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 147.504 0 147.528 0.192 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 147.984 0 148.008 0.192 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 148.992 0 149.016 0.192 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 149.088 0 149.112 0.192 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 149.424 0 149.448 0.192 ;
    END
  END apb_prdata[31]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 149.856 0 149.88 0.192 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 150.336 0 150.36 0.192 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 150.816 0 150.84 0.192 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 151.296 0 151.32 0.192 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 151.776 0 151.8 0.192 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 152.256 0 152.28 0.192 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 152.688 0 152.712 0.192 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 153.168 0 153.192 0.192 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 153.648 0 153.672 0.192 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 154.368 0 154.392 0.192 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 154.608 0 154.632 0.192 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 155.04 0 155.064 0.192 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 155.52 0 155.544 0.192 ;
    END
  END apb_pwdata[9]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 156 0 156.024 0.192 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 156.48 0 156.504 0.192 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 156.96 0 156.984 0.192 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 157.392 0 157.416 0.192 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 157.872 0 157.896 0.192 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 158.352 0 158.376 0.192 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 158.832 0 158.856 0.192 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 159.792 0 159.816 0.192 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 159.936 0 159.96 0.192 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.224 0 160.248 0.192 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.704 0 160.728 0.192 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 161.184 0 161.208 0.192 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 161.664 0 161.688 0.192 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 162.096 0 162.12 0.192 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 162.576 0 162.6 0.192 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 163.056 0 163.08 0.192 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 163.536 0 163.56 0.192 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 164.016 0 164.04 0.192 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 164.496 0 164.52 0.192 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.168 0 165.192 0.192 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.408 0 165.432 0.192 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.888 0 165.912 0.192 ;
    END
  END apb_pwdata[31]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.368 0 166.392 0.192 ;
    END
  END apb_pwrite
  PIN apb_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.488 0 103.512 0.192 ;
    END
  END apb_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 106.464 0 106.488 0.192 ;
    END
  END clk
  PIN dmd_fill_latency[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 14.16 0.192 14.184 ;
    END
  END dmd_fill_latency[0]
  PIN dmd_fill_latency[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 14.928 0.192 14.952 ;
    END
  END dmd_fill_latency[1]
  PIN dmd_fill_latency[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 15.696 0.192 15.72 ;
    END
  END dmd_fill_latency[2]
  PIN dmd_fill_latency[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 16.464 0.192 16.488 ;
    END
  END dmd_fill_latency[3]
  PIN dmd_fill_latency[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 17.232 0.192 17.256 ;
    END
  END dmd_fill_latency[4]
  PIN dmd_fill_latency[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 17.952 0.192 17.976 ;
    END
  END dmd_fill_latency[5]
  PIN dmd_fill_latency[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 18.72 0.192 18.744 ;
    END
  END dmd_fill_latency[6]
  PIN dmd_fill_latency[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.488 0.192 19.512 ;
    END
  END dmd_fill_latency[7]
  PIN dmd_fill_latency[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.256 0.192 20.28 ;
    END
  END dmd_fill_latency[8]
  PIN dmd_fill_latency[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 21.024 0.192 21.048 ;
    END
  END dmd_fill_latency[9]
  PIN dmd_fill_latency[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 21.744 0.192 21.768 ;
    END
  END dmd_fill_latency[10]
  PIN dmd_fill_latency[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 22.512 0.192 22.536 ;
    END
  END dmd_fill_latency[11]
  PIN dmd_hit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 23.28 0.192 23.304 ;
    END
  END dmd_hit
  PIN dmd_hit_prefetched
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 24.048 0.192 24.072 ;
    END
  END dmd_hit_prefetched
  PIN dmd_line_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 24.816 0.192 24.84 ;
    END
  END dmd_line_addr[0]
  PIN dmd_line_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 25.536 0.192 25.56 ;
    END
  END dmd_line_addr[1]
  PIN dmd_line_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 26.304 0.192 26.328 ;
    END
  END dmd_line_addr[2]
  PIN dmd_line_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 27.072 0.192 27.096 ;
    END
  END dmd_line_addr[3]
  PIN dmd_line_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 27.84 0.192 27.864 ;
    END
  END dmd_line_addr[4]
  PIN dmd_line_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 28.56 0.192 28.584 ;
    END
  END dmd_line_addr[5]
  PIN dmd_line_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 29.328 0.192 29.352 ;
    END
  END dmd_line_addr[6]
  PIN dmd_line_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30.096 0.192 30.12 ;
    END
  END dmd_line_addr[7]
  PIN dmd_line_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30.864 0.192 30.888 ;
    END
  END dmd_line_addr[8]
  PIN dmd_line_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 31.632 0.192 31.656 ;
    END
  END dmd_line_addr[9]
  PIN dmd_line_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 32.352 0.192 32.376 ;
    END
  END dmd_line_addr[10]
  PIN dmd_line_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 33.12 0.192 33.144 ;
    END
  END dmd_line_addr[11]
  PIN dmd_line_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 33.888 0.192 33.912 ;
    END
  END dmd_line_addr[12]
  PIN dmd_line_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 34.656 0.192 34.68 ;
    END
  END dmd_line_addr[13]
  PIN dmd_line_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 35.424 0.192 35.448 ;
    END
  END dmd_line_addr[14]
  PIN dmd_line_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.144 0.192 36.168 ;
    END
  END dmd_line_addr[15]
  PIN dmd_line_addr[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.912 0.192 36.936 ;
    END
  END dmd_line_addr[16]
  PIN dmd_line_addr[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 37.68 0.192 37.704 ;
    END
  END dmd_line_addr[17]
  PIN dmd_line_addr[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 38.448 0.192 38.472 ;
    END
  END dmd_line_addr[18]
  PIN dmd_line_addr[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 39.216 0.192 39.24 ;
    END
  END dmd_line_addr[19]
  PIN dmd_line_addr[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 39.936 0.192 39.96 ;
    END
  END dmd_line_addr[20]
  PIN dmd_line_addr[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40.704 0.192 40.728 ;
    END
  END dmd_line_addr[21]
  PIN dmd_line_addr[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 41.472 0.192 41.496 ;
    END
  END dmd_line_addr[22]
  PIN dmd_line_addr[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 42.24 0.192 42.264 ;
    END
  END dmd_line_addr[23]
  PIN dmd_line_addr[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 43.008 0.192 43.032 ;
    END
  END dmd_line_addr[24]
  PIN dmd_line_addr[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 43.728 0.192 43.752 ;
    END
  END dmd_line_addr[25]
  PIN dmd_line_addr[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 44.496 0.192 44.52 ;
    END
  END dmd_line_addr[26]
  PIN dmd_line_addr[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 45.264 0.192 45.288 ;
    END
  END dmd_line_addr[27]
  PIN dmd_line_addr[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 46.032 0.192 46.056 ;
    END
  END dmd_line_addr[28]
  PIN dmd_line_addr[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 46.8 0.192 46.824 ;
    END
  END dmd_line_addr[29]
  PIN dmd_line_addr[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 47.52 0.192 47.544 ;
    END
  END dmd_line_addr[30]
  PIN dmd_line_addr[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 48.288 0.192 48.312 ;
    END
  END dmd_line_addr[31]
  PIN dmd_line_addr[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 49.056 0.192 49.08 ;
    END
  END dmd_line_addr[32]
  PIN dmd_line_addr[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 49.824 0.192 49.848 ;
    END
  END dmd_line_addr[33]
  PIN dmd_line_addr[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.592 0.192 50.616 ;
    END
  END dmd_line_addr[34]
  PIN dmd_line_addr[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 51.312 0.192 51.336 ;
    END
  END dmd_line_addr[35]
  PIN dmd_line_addr[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 52.08 0.192 52.104 ;
    END
  END dmd_line_addr[36]
  PIN dmd_line_addr[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 52.848 0.192 52.872 ;
    END
  END dmd_line_addr[37]
  PIN dmd_line_addr[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 53.616 0.192 53.64 ;
    END
  END dmd_line_addr[38]
  PIN dmd_line_addr[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 54.384 0.192 54.408 ;
    END
  END dmd_line_addr[39]
  PIN dmd_line_addr[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 55.104 0.192 55.128 ;
    END
  END dmd_line_addr[40]
  PIN dmd_line_addr[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 55.872 0.192 55.896 ;
    END
  END dmd_line_addr[41]
  PIN dmd_line_addr[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 56.64 0.192 56.664 ;
    END
  END dmd_line_addr[42]
  PIN dmd_line_addr[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 57.408 0.192 57.432 ;
    END
  END dmd_line_addr[43]
  PIN dmd_line_addr[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 58.176 0.192 58.2 ;
    END
  END dmd_line_addr[44]
  PIN dmd_line_addr[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 58.896 0.192 58.92 ;
    END
  END dmd_line_addr[45]
  PIN dmd_mshr_alloc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 59.664 0.192 59.688 ;
    END
  END dmd_mshr_alloc
  PIN dmd_mshr_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.432 0.192 60.456 ;
    END
  END dmd_mshr_id[0]
  PIN dmd_mshr_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 61.2 0.192 61.224 ;
    END
  END dmd_mshr_id[1]
  PIN dmd_mshr_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 61.968 0.192 61.992 ;
    END
  END dmd_mshr_id[2]
  PIN dmd_mshr_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 62.688 0.192 62.712 ;
    END
  END dmd_mshr_id[3]
  PIN dmd_mshr_id[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 63.456 0.192 63.48 ;
    END
  END dmd_mshr_id[4]
  PIN dmd_pc_hash[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 64.224 0.192 64.248 ;
    END
  END dmd_pc_hash[0]
  PIN dmd_pc_hash[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 64.992 0.192 65.016 ;
    END
  END dmd_pc_hash[1]
  PIN dmd_pc_hash[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 65.76 0.192 65.784 ;
    END
  END dmd_pc_hash[2]
  PIN dmd_pc_hash[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 66.48 0.192 66.504 ;
    END
  END dmd_pc_hash[3]
  PIN dmd_pc_hash[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 67.248 0.192 67.272 ;
    END
  END dmd_pc_hash[4]
  PIN dmd_pc_hash[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 68.016 0.192 68.04 ;
    END
  END dmd_pc_hash[5]
  PIN dmd_pc_hash[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 68.784 0.192 68.808 ;
    END
  END dmd_pc_hash[6]
  PIN dmd_pc_hash[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 69.504 0.192 69.528 ;
    END
  END dmd_pc_hash[7]
  PIN dmd_pc_hash[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 70.272 0.192 70.296 ;
    END
  END dmd_pc_hash[8]
  PIN dmd_pc_hash[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 71.04 0.192 71.064 ;
    END
  END dmd_pc_hash[9]
  PIN dmd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 71.808 0.192 71.832 ;
    END
  END dmd_ready
  PIN dmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 72.576 0.192 72.6 ;
    END
  END dmd_valid
  PIN fill_mshr_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 73.296 0.192 73.32 ;
    END
  END fill_mshr_id[0]
  PIN fill_mshr_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 74.064 0.192 74.088 ;
    END
  END fill_mshr_id[1]
  PIN fill_mshr_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 74.832 0.192 74.856 ;
    END
  END fill_mshr_id[2]
  PIN fill_mshr_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 75.6 0.192 75.624 ;
    END
  END fill_mshr_id[3]
  PIN fill_mshr_id[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 76.368 0.192 76.392 ;
    END
  END fill_mshr_id[4]
  PIN fill_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 77.088 0.192 77.112 ;
    END
  END fill_ready
  PIN fill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 77.856 0.192 77.88 ;
    END
  END fill_valid
  PIN mshr_occupancy[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 18.912 184.14 18.936 ;
    END
  END mshr_occupancy[0]
  PIN mshr_occupancy[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 19.92 184.14 19.944 ;
    END
  END mshr_occupancy[1]
  PIN mshr_occupancy[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 20.928 184.14 20.952 ;
    END
  END mshr_occupancy[2]
  PIN mshr_occupancy[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 21.936 184.14 21.96 ;
    END
  END mshr_occupancy[3]
  PIN mshr_occupancy[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 22.944 184.14 22.968 ;
    END
  END mshr_occupancy[4]
  PIN mshr_occupancy[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 23.904 184.14 23.928 ;
    END
  END mshr_occupancy[5]
  PIN pf_line_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 24.912 184.14 24.936 ;
    END
  END pf_line_addr[0]
  PIN pf_line_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 25.92 184.14 25.944 ;
    END
  END pf_line_addr[1]
  PIN pf_line_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 26.928 184.14 26.952 ;
    END
  END pf_line_addr[2]
  PIN pf_line_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 27.936 184.14 27.96 ;
    END
  END pf_line_addr[3]
  PIN pf_line_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 28.944 184.14 28.968 ;
    END
  END pf_line_addr[4]
  PIN pf_line_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 29.952 184.14 29.976 ;
    END
  END pf_line_addr[5]
  PIN pf_line_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 30.96 184.14 30.984 ;
    END
  END pf_line_addr[6]
  PIN pf_line_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 31.968 184.14 31.992 ;
    END
  END pf_line_addr[7]
  PIN pf_line_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 32.976 184.14 33 ;
    END
  END pf_line_addr[8]
  PIN pf_line_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 33.984 184.14 34.008 ;
    END
  END pf_line_addr[9]
  PIN pf_line_addr[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 34.992 184.14 35.016 ;
    END
  END pf_line_addr[10]
  PIN pf_line_addr[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 36 184.14 36.024 ;
    END
  END pf_line_addr[11]
  PIN pf_line_addr[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 36.96 184.14 36.984 ;
    END
  END pf_line_addr[12]
  PIN pf_line_addr[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 37.968 184.14 37.992 ;
    END
  END pf_line_addr[13]
  PIN pf_line_addr[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 38.976 184.14 39 ;
    END
  END pf_line_addr[14]
  PIN pf_line_addr[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 39.984 184.14 40.008 ;
    END
  END pf_line_addr[15]
  PIN pf_line_addr[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 40.992 184.14 41.016 ;
    END
  END pf_line_addr[16]
  PIN pf_line_addr[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 42 184.14 42.024 ;
    END
  END pf_line_addr[17]
  PIN pf_line_addr[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 43.008 184.14 43.032 ;
    END
  END pf_line_addr[18]
  PIN pf_line_addr[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 44.016 184.14 44.04 ;
    END
  END pf_line_addr[19]
  PIN pf_line_addr[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 45.024 184.14 45.048 ;
    END
  END pf_line_addr[20]
  PIN pf_line_addr[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 46.032 184.14 46.056 ;
    END
  END pf_line_addr[21]
  PIN pf_line_addr[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 47.04 184.14 47.064 ;
    END
  END pf_line_addr[22]
  PIN pf_line_addr[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 48.048 184.14 48.072 ;
    END
  END pf_line_addr[23]
  PIN pf_line_addr[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 49.056 184.14 49.08 ;
    END
  END pf_line_addr[24]
  PIN pf_line_addr[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 50.064 184.14 50.088 ;
    END
  END pf_line_addr[25]
  PIN pf_line_addr[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 51.024 184.14 51.048 ;
    END
  END pf_line_addr[26]
  PIN pf_line_addr[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 52.032 184.14 52.056 ;
    END
  END pf_line_addr[27]
  PIN pf_line_addr[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 53.04 184.14 53.064 ;
    END
  END pf_line_addr[28]
  PIN pf_line_addr[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 54.048 184.14 54.072 ;
    END
  END pf_line_addr[29]
  PIN pf_line_addr[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 55.056 184.14 55.08 ;
    END
  END pf_line_addr[30]
  PIN pf_line_addr[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 56.064 184.14 56.088 ;
    END
  END pf_line_addr[31]
  PIN pf_line_addr[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 57.072 184.14 57.096 ;
    END
  END pf_line_addr[32]
  PIN pf_line_addr[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 58.08 184.14 58.104 ;
    END
  END pf_line_addr[33]
  PIN pf_line_addr[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 59.088 184.14 59.112 ;
    END
  END pf_line_addr[34]
  PIN pf_line_addr[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 60.096 184.14 60.12 ;
    END
  END pf_line_addr[35]
  PIN pf_line_addr[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 61.104 184.14 61.128 ;
    END
  END pf_line_addr[36]
  PIN pf_line_addr[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 62.112 184.14 62.136 ;
    END
  END pf_line_addr[37]
  PIN pf_line_addr[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 63.12 184.14 63.144 ;
    END
  END pf_line_addr[38]
  PIN pf_line_addr[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 64.08 184.14 64.104 ;
    END
  END pf_line_addr[39]
  PIN pf_line_addr[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 65.088 184.14 65.112 ;
    END
  END pf_line_addr[40]
  PIN pf_line_addr[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 66.096 184.14 66.12 ;
    END
  END pf_line_addr[41]
  PIN pf_line_addr[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 67.104 184.14 67.128 ;
    END
  END pf_line_addr[42]
  PIN pf_line_addr[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 68.112 184.14 68.136 ;
    END
  END pf_line_addr[43]
  PIN pf_line_addr[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 69.12 184.14 69.144 ;
    END
  END pf_line_addr[44]
  PIN pf_line_addr[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 70.128 184.14 70.152 ;
    END
  END pf_line_addr[45]
  PIN pf_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 71.136 184.14 71.16 ;
    END
  END pf_ready
  PIN pf_target
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 72.144 184.14 72.168 ;
    END
  END pf_target
  PIN pf_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 183.948 73.152 184.14 73.176 ;
    END
  END pf_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 104.976 0 105 0.192 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.848 0 166.872 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.28 0 167.304 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.76 0 167.784 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.24 0 168.264 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.72 0 168.744 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.2 0 169.224 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.632 0 169.656 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.592 0 170.616 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.688 0 170.712 0.192 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.072 0 171.096 0.192 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.552 0 171.576 0.192 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.984 0 172.008 0.192 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.464 0 172.488 0.192 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.944 0 172.968 0.192 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 173.424 0 173.448 0.192 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 173.904 0 173.928 0.192 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 174.336 0 174.36 0.192 ;
    END
  END scan_in[15]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 174.816 0 174.84 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 175.296 0 175.32 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 175.968 0 175.992 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 176.256 0 176.28 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 176.736 0 176.76 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 177.168 0 177.192 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 177.648 0 177.672 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 178.128 0 178.152 0.192 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 178.608 0 178.632 0.192 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 179.088 0 179.112 0.192 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 179.52 0 179.544 0.192 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 180 0 180.024 0.192 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 180.48 0 180.504 0.192 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 181.392 0 181.416 0.192 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 181.536 0 181.56 0.192 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 181.872 0 181.896 0.192 ;
    END
  END scan_out[15]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 3.2 0.261 4.8 91.809 ;
        RECT 8.6 0.261 10.2 91.809 ;
        RECT 14 0.261 15.6 91.809 ;
        RECT 19.4 0.261 21 91.809 ;
        RECT 24.8 0.261 26.4 91.809 ;
        RECT 30.2 0.261 31.8 91.809 ;
        RECT 35.6 0.261 37.2 91.809 ;
        RECT 41 0.261 42.6 91.809 ;
        RECT 46.4 0.261 48 91.809 ;
        RECT 51.8 0.261 53.4 91.809 ;
        RECT 57.2 0.261 58.8 91.809 ;
        RECT 62.6 0.261 64.2 91.809 ;
        RECT 68 0.261 69.6 91.809 ;
        RECT 73.4 0.261 75 91.809 ;
        RECT 78.8 0.261 80.4 91.809 ;
        RECT 84.2 0.261 85.8 91.809 ;
        RECT 89.6 0.261 91.2 91.809 ;
        RECT 95 0.261 96.6 91.809 ;
        RECT 100.4 0.261 102 91.809 ;
        RECT 105.8 0.261 107.4 91.809 ;
        RECT 111.2 0.261 112.8 91.809 ;
        RECT 116.6 0.261 118.2 91.809 ;
        RECT 122 0.261 123.6 91.809 ;
        RECT 127.4 0.261 129 91.809 ;
        RECT 132.8 0.261 134.4 91.809 ;
        RECT 138.2 0.261 139.8 91.809 ;
        RECT 143.6 0.261 145.2 91.809 ;
        RECT 149 0.261 150.6 91.809 ;
        RECT 154.4 0.261 156 91.809 ;
        RECT 159.8 0.261 161.4 91.809 ;
        RECT 165.2 0.261 166.8 91.809 ;
        RECT 170.6 0.261 172.2 91.809 ;
        RECT 176 0.261 177.6 91.809 ;
        RECT 181.4 0.261 183 91.809 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 1.2 0.261 2.8 91.809 ;
        RECT 6.6 0.261 8.2 91.809 ;
        RECT 12 0.261 13.6 91.809 ;
        RECT 17.4 0.261 19 91.809 ;
        RECT 22.8 0.261 24.4 91.809 ;
        RECT 28.2 0.261 29.8 91.809 ;
        RECT 33.6 0.261 35.2 91.809 ;
        RECT 39 0.261 40.6 91.809 ;
        RECT 44.4 0.261 46 91.809 ;
        RECT 49.8 0.261 51.4 91.809 ;
        RECT 55.2 0.261 56.8 91.809 ;
        RECT 60.6 0.261 62.2 91.809 ;
        RECT 66 0.261 67.6 91.809 ;
        RECT 71.4 0.261 73 91.809 ;
        RECT 76.8 0.261 78.4 91.809 ;
        RECT 82.2 0.261 83.8 91.809 ;
        RECT 87.6 0.261 89.2 91.809 ;
        RECT 93 0.261 94.6 91.809 ;
        RECT 98.4 0.261 100 91.809 ;
        RECT 103.8 0.261 105.4 91.809 ;
        RECT 109.2 0.261 110.8 91.809 ;
        RECT 114.6 0.261 116.2 91.809 ;
        RECT 120 0.261 121.6 91.809 ;
        RECT 125.4 0.261 127 91.809 ;
        RECT 130.8 0.261 132.4 91.809 ;
        RECT 136.2 0.261 137.8 91.809 ;
        RECT 141.6 0.261 143.2 91.809 ;
        RECT 147 0.261 148.6 91.809 ;
        RECT 152.4 0.261 154 91.809 ;
        RECT 157.8 0.261 159.4 91.809 ;
        RECT 163.2 0.261 164.8 91.809 ;
        RECT 168.6 0.261 170.2 91.809 ;
        RECT 174 0.261 175.6 91.809 ;
        RECT 179.4 0.261 181 91.809 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
      RECT 0 0 184.14 92.07 ;
    LAYER LVTP ;
      RECT 0 0 184.14 92.07 ;
    LAYER RVTN ;
      RECT 0 0 184.14 92.07 ;
    LAYER RVTP ;
      RECT 0 0 184.14 92.07 ;
    LAYER SLVTN ;
      RECT 0 0 184.14 92.07 ;
    LAYER SLVTP ;
      RECT 0 0 184.14 92.07 ;
    LAYER M1 ;
      RECT 0 0 184.14 92.07 ;
    LAYER M2 ;
      RECT 0 0 184.14 92.07 ;
    LAYER M3 ;
      RECT 0 0 184.14 92.07 ;
    LAYER M4 ;
      RECT 0 0 184.14 92.07 ;
    LAYER M5 ;
      RECT 0 0 184.14 92.07 ;
    LAYER M6 ;
      RECT 0 0 184.14 92.07 ;
    LAYER M7 ;
      RECT 4.624 0.639 5.296 91.47 ;
      RECT 12.304 0.639 15.264 91.47 ;
      RECT 18.048 0.639 22.944 91.47 ;
      RECT 25.664 0.639 30.496 91.47 ;
      RECT 33.344 0.639 37.28 91.47 ;
      RECT 43.024 0.639 45.6 91.47 ;
      RECT 48.96 0.639 52.512 91.47 ;
      RECT 56.448 0.639 59.056 91.47 ;
      RECT 64.128 0.639 68 91.47 ;
      RECT 73.344 0.639 75.872 91.47 ;
      RECT 81.424 0.639 82.096 91.47 ;
      RECT 87.232 0.639 89.776 91.47 ;
      RECT 95.104 0.639 99.168 91.47 ;
      RECT 104.464 0.639 105.136 91.47 ;
      RECT 110.144 0.639 115.104 91.47 ;
      RECT 119.824 0.639 121.952 91.47 ;
      RECT 125.568 0.639 128.176 91.47 ;
      RECT 135.184 0.639 135.856 91.47 ;
      RECT 141.888 0.639 143.648 91.47 ;
      RECT 150.144 0.639 153.12 91.47 ;
      RECT 158.224 0.639 158.896 91.47 ;
      RECT 165.904 0.639 166.576 91.47 ;
      RECT 172.992 0.639 176.096 91.47 ;
      RECT 181.264 0.639 181.936 91.47 ;
    LAYER M8 ;
      RECT 0 0 184.14 92.07 ;
  END
END l2_prefetch

END LIBRARY
