VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wagtail
  FOREIGN wagtail 0 0 ;
  CLASS BLOCK ;
  SIZE 2105.76 BY 1285.2 ;
  PIN axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1026.62 0 1026.82 0.72 ;
    END
  END axi_araddr[0]
  PIN axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1021.82 0 1022.02 0.72 ;
    END
  END axi_araddr[1]
  PIN axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1034.78 0 1034.98 0.72 ;
    END
  END axi_araddr[2]
  PIN axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1069.82 0 1070.02 0.72 ;
    END
  END axi_araddr[3]
  PIN axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1052.54 0 1052.74 0.72 ;
    END
  END axi_araddr[4]
  PIN axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1062.14 0 1062.34 0.72 ;
    END
  END axi_araddr[5]
  PIN axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1066.94 0 1067.14 0.72 ;
    END
  END axi_araddr[6]
  PIN axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1051.1 0 1051.3 0.72 ;
    END
  END axi_araddr[7]
  PIN axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.5 0 1053.7 0.72 ;
    END
  END axi_arready
  PIN axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.62 0 1050.82 0.72 ;
    END
  END axi_arvalid
  PIN axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1016.06 0 1016.26 0.72 ;
    END
  END axi_awaddr[0]
  PIN axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.5 0 1017.7 0.72 ;
    END
  END axi_awaddr[1]
  PIN axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1062.62 0 1062.82 0.72 ;
    END
  END axi_awaddr[2]
  PIN axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1064.06 0 1064.26 0.72 ;
    END
  END axi_awaddr[3]
  PIN axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.98 0 1054.18 0.72 ;
    END
  END axi_awaddr[4]
  PIN axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1049.18 0 1049.38 0.72 ;
    END
  END axi_awaddr[5]
  PIN axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1048.7 0 1048.9 0.72 ;
    END
  END axi_awaddr[6]
  PIN axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1063.1 0 1063.3 0.72 ;
    END
  END axi_awaddr[7]
  PIN axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.46 0 1054.66 0.72 ;
    END
  END axi_awready
  PIN axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.74 0 1047.94 0.72 ;
    END
  END axi_awvalid
  PIN axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1067.42 0 1067.62 0.72 ;
    END
  END axi_bready
  PIN axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1018.94 0 1019.14 0.72 ;
    END
  END axi_bresp[0]
  PIN axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1018.46 0 1018.66 0.72 ;
    END
  END axi_bresp[1]
  PIN axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1046.78 0 1046.98 0.72 ;
    END
  END axi_bvalid
  PIN axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1063.58 0 1063.78 0.72 ;
    END
  END axi_rdata[0]
  PIN axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1046.3 0 1046.5 0.72 ;
    END
  END axi_rdata[10]
  PIN axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.26 0 1047.46 0.72 ;
    END
  END axi_rdata[11]
  PIN axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.34 0 1045.54 0.72 ;
    END
  END axi_rdata[12]
  PIN axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.42 0 1055.62 0.72 ;
    END
  END axi_rdata[13]
  PIN axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1070.3 0 1070.5 0.72 ;
    END
  END axi_rdata[14]
  PIN axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1044.38 0 1044.58 0.72 ;
    END
  END axi_rdata[15]
  PIN axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1043.9 0 1044.1 0.72 ;
    END
  END axi_rdata[16]
  PIN axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.9 0 1056.1 0.72 ;
    END
  END axi_rdata[17]
  PIN axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1043.42 0 1043.62 0.72 ;
    END
  END axi_rdata[18]
  PIN axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1064.54 0 1064.74 0.72 ;
    END
  END axi_rdata[19]
  PIN axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1067.9 0 1068.1 0.72 ;
    END
  END axi_rdata[1]
  PIN axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1056.38 0 1056.58 0.72 ;
    END
  END axi_rdata[20]
  PIN axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1049.66 0 1049.86 0.72 ;
    END
  END axi_rdata[21]
  PIN axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.02 0 1053.22 0.72 ;
    END
  END axi_rdata[22]
  PIN axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1069.34 0 1069.54 0.72 ;
    END
  END axi_rdata[23]
  PIN axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1056.86 0 1057.06 0.72 ;
    END
  END axi_rdata[24]
  PIN axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1051.58 0 1051.78 0.72 ;
    END
  END axi_rdata[25]
  PIN axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1065.02 0 1065.22 0.72 ;
    END
  END axi_rdata[26]
  PIN axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.98 0 1018.18 0.72 ;
    END
  END axi_rdata[27]
  PIN axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1040.06 0 1040.26 0.72 ;
    END
  END axi_rdata[28]
  PIN axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1019.42 0 1019.62 0.72 ;
    END
  END axi_rdata[29]
  PIN axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.34 0 1057.54 0.72 ;
    END
  END axi_rdata[2]
  PIN axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1042.94 0 1043.14 0.72 ;
    END
  END axi_rdata[30]
  PIN axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1020.86 0 1021.06 0.72 ;
    END
  END axi_rdata[31]
  PIN axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1068.38 0 1068.58 0.72 ;
    END
  END axi_rdata[3]
  PIN axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1044.86 0 1045.06 0.72 ;
    END
  END axi_rdata[4]
  PIN axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.82 0 1058.02 0.72 ;
    END
  END axi_rdata[5]
  PIN axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1039.1 0 1039.3 0.72 ;
    END
  END axi_rdata[6]
  PIN axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1041.98 0 1042.18 0.72 ;
    END
  END axi_rdata[7]
  PIN axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1065.5 0 1065.7 0.72 ;
    END
  END axi_rdata[8]
  PIN axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1058.3 0 1058.5 0.72 ;
    END
  END axi_rdata[9]
  PIN axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1041.5 0 1041.7 0.72 ;
    END
  END axi_rready
  PIN axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1020.38 0 1020.58 0.72 ;
    END
  END axi_rresp[0]
  PIN axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1019.9 0 1020.1 0.72 ;
    END
  END axi_rresp[1]
  PIN axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.14 0 1050.34 0.72 ;
    END
  END axi_rvalid
  PIN axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1037.66 0 1037.86 0.72 ;
    END
  END axi_wdata[0]
  PIN axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1058.78 0 1058.98 0.72 ;
    END
  END axi_wdata[10]
  PIN axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1052.06 0 1052.26 0.72 ;
    END
  END axi_wdata[11]
  PIN axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1026.14 0 1026.34 0.72 ;
    END
  END axi_wdata[12]
  PIN axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1022.78 0 1022.98 0.72 ;
    END
  END axi_wdata[13]
  PIN axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1022.3 0 1022.5 0.72 ;
    END
  END axi_wdata[14]
  PIN axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1028.06 0 1028.26 0.72 ;
    END
  END axi_wdata[15]
  PIN axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1037.18 0 1037.38 0.72 ;
    END
  END axi_wdata[16]
  PIN axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1060.7 0 1060.9 0.72 ;
    END
  END axi_wdata[17]
  PIN axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1059.26 0 1059.46 0.72 ;
    END
  END axi_wdata[18]
  PIN axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1040.54 0 1040.74 0.72 ;
    END
  END axi_wdata[19]
  PIN axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1065.98 0 1066.18 0.72 ;
    END
  END axi_wdata[1]
  PIN axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1036.7 0 1036.9 0.72 ;
    END
  END axi_wdata[20]
  PIN axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1059.74 0 1059.94 0.72 ;
    END
  END axi_wdata[21]
  PIN axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1035.74 0 1035.94 0.72 ;
    END
  END axi_wdata[22]
  PIN axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1041.02 0 1041.22 0.72 ;
    END
  END axi_wdata[23]
  PIN axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1023.26 0 1023.46 0.72 ;
    END
  END axi_wdata[24]
  PIN axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1024.7 0 1024.9 0.72 ;
    END
  END axi_wdata[25]
  PIN axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1024.22 0 1024.42 0.72 ;
    END
  END axi_wdata[26]
  PIN axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1023.74 0 1023.94 0.72 ;
    END
  END axi_wdata[27]
  PIN axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1025.18 0 1025.38 0.72 ;
    END
  END axi_wdata[28]
  PIN axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1071.74 0 1071.94 0.72 ;
    END
  END axi_wdata[29]
  PIN axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1038.14 0 1038.34 0.72 ;
    END
  END axi_wdata[2]
  PIN axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1030.94 0 1031.14 0.72 ;
    END
  END axi_wdata[30]
  PIN axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1025.66 0 1025.86 0.72 ;
    END
  END axi_wdata[31]
  PIN axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1060.22 0 1060.42 0.72 ;
    END
  END axi_wdata[3]
  PIN axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1027.1 0 1027.3 0.72 ;
    END
  END axi_wdata[4]
  PIN axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1028.54 0 1028.74 0.72 ;
    END
  END axi_wdata[5]
  PIN axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1032.38 0 1032.58 0.72 ;
    END
  END axi_wdata[6]
  PIN axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1027.58 0 1027.78 0.72 ;
    END
  END axi_wdata[7]
  PIN axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1039.58 0 1039.78 0.72 ;
    END
  END axi_wdata[8]
  PIN axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1068.86 0 1069.06 0.72 ;
    END
  END axi_wdata[9]
  PIN axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1038.62 0 1038.82 0.72 ;
    END
  END axi_wready
  PIN axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1066.46 0 1066.66 0.72 ;
    END
  END axi_wstrb[0]
  PIN axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1048.22 0 1048.42 0.72 ;
    END
  END axi_wstrb[1]
  PIN axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1035.26 0 1035.46 0.72 ;
    END
  END axi_wstrb[2]
  PIN axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1029.02 0 1029.22 0.72 ;
    END
  END axi_wstrb[3]
  PIN axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1036.22 0 1036.42 0.72 ;
    END
  END axi_wvalid
  PIN bf_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 707.18 0.72 707.38 ;
    END
  END bf_data[0]
  PIN bf_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.62 0.72 699.82 ;
    END
  END bf_data[10]
  PIN bf_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.88 0.72 701.08 ;
    END
  END bf_data[11]
  PIN bf_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 703.82 0.72 704.02 ;
    END
  END bf_data[12]
  PIN bf_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 702.56 0.72 702.76 ;
    END
  END bf_data[13]
  PIN bf_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.46 0.72 700.66 ;
    END
  END bf_data[14]
  PIN bf_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 704.66 0.72 704.86 ;
    END
  END bf_data[15]
  PIN bf_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 702.14 0.72 702.34 ;
    END
  END bf_data[1]
  PIN bf_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 701.72 0.72 701.92 ;
    END
  END bf_data[2]
  PIN bf_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.5 0.72 705.7 ;
    END
  END bf_data[3]
  PIN bf_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.92 0.72 706.12 ;
    END
  END bf_data[4]
  PIN bf_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 702.98 0.72 703.18 ;
    END
  END bf_data[5]
  PIN bf_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.04 0.72 700.24 ;
    END
  END bf_data[6]
  PIN bf_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 704.24 0.72 704.44 ;
    END
  END bf_data[7]
  PIN bf_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 703.4 0.72 703.6 ;
    END
  END bf_data[8]
  PIN bf_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.08 0.72 705.28 ;
    END
  END bf_data[9]
  PIN bf_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 701.3 0.72 701.5 ;
    END
  END bf_ready
  PIN bf_second
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 706.34 0.72 706.54 ;
    END
  END bf_second
  PIN bf_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.2 0.72 699.4 ;
    END
  END bf_start
  PIN bf_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 706.76 0.72 706.96 ;
    END
  END bf_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1030.46 0 1030.66 0.72 ;
    END
  END clk
  PIN clk_axi_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1061.18 0 1061.38 0.72 ;
    END
  END clk_axi_en
  PIN dp_lag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.98 1284.48 1054.18 1285.2 ;
    END
  END dp_lag[0]
  PIN dp_lag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.5 1284.48 1053.7 1285.2 ;
    END
  END dp_lag[1]
  PIN dp_lag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.02 1284.48 1053.22 1285.2 ;
    END
  END dp_lag[2]
  PIN dp_lag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1052.54 1284.48 1052.74 1285.2 ;
    END
  END dp_lag[3]
  PIN dp_lag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1052.06 1284.48 1052.26 1285.2 ;
    END
  END dp_lag[4]
  PIN dp_lag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1051.58 1284.48 1051.78 1285.2 ;
    END
  END dp_lag[5]
  PIN dp_lag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1051.1 1284.48 1051.3 1285.2 ;
    END
  END dp_lag[6]
  PIN dp_lag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.62 1284.48 1050.82 1285.2 ;
    END
  END dp_lag[7]
  PIN dp_lag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.14 1284.48 1050.34 1285.2 ;
    END
  END dp_lag[8]
  PIN dp_line[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1046.78 1284.48 1046.98 1285.2 ;
    END
  END dp_line[0]
  PIN dp_line[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1046.3 1284.48 1046.5 1285.2 ;
    END
  END dp_line[1]
  PIN dp_quality[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.82 1284.48 1058.02 1285.2 ;
    END
  END dp_quality[0]
  PIN dp_quality[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.34 1284.48 1057.54 1285.2 ;
    END
  END dp_quality[1]
  PIN dp_quality[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1056.86 1284.48 1057.06 1285.2 ;
    END
  END dp_quality[2]
  PIN dp_quality[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1056.38 1284.48 1056.58 1285.2 ;
    END
  END dp_quality[3]
  PIN dp_quality[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.9 1284.48 1056.1 1285.2 ;
    END
  END dp_quality[4]
  PIN dp_quality[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.42 1284.48 1055.62 1285.2 ;
    END
  END dp_quality[5]
  PIN dp_quality[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.94 1284.48 1055.14 1285.2 ;
    END
  END dp_quality[6]
  PIN dp_quality[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.46 1284.48 1054.66 1285.2 ;
    END
  END dp_quality[7]
  PIN dp_segment[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1049.66 1284.48 1049.86 1285.2 ;
    END
  END dp_segment[0]
  PIN dp_segment[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1049.18 1284.48 1049.38 1285.2 ;
    END
  END dp_segment[1]
  PIN dp_segment[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1048.7 1284.48 1048.9 1285.2 ;
    END
  END dp_segment[2]
  PIN dp_segment[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1048.22 1284.48 1048.42 1285.2 ;
    END
  END dp_segment[3]
  PIN dp_segment[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.74 1284.48 1047.94 1285.2 ;
    END
  END dp_segment[4]
  PIN dp_segment[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.26 1284.48 1047.46 1285.2 ;
    END
  END dp_segment[5]
  PIN dp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.34 1284.48 1045.54 1285.2 ;
    END
  END dp_valid
  PIN dp_weak
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.82 1284.48 1046.02 1285.2 ;
    END
  END dp_weak
  PIN hf_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 697.1 2105.76 697.3 ;
    END
  END hf_data[0]
  PIN hf_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 702.98 2105.76 703.18 ;
    END
  END hf_data[10]
  PIN hf_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 705.08 2105.76 705.28 ;
    END
  END hf_data[11]
  PIN hf_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 702.14 2105.76 702.34 ;
    END
  END hf_data[12]
  PIN hf_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 703.4 2105.76 703.6 ;
    END
  END hf_data[13]
  PIN hf_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 701.72 2105.76 701.92 ;
    END
  END hf_data[14]
  PIN hf_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 701.3 2105.76 701.5 ;
    END
  END hf_data[15]
  PIN hf_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 700.88 2105.76 701.08 ;
    END
  END hf_data[16]
  PIN hf_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 703.82 2105.76 704.02 ;
    END
  END hf_data[1]
  PIN hf_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 700.46 2105.76 700.66 ;
    END
  END hf_data[2]
  PIN hf_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 700.04 2105.76 700.24 ;
    END
  END hf_data[3]
  PIN hf_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 699.62 2105.76 699.82 ;
    END
  END hf_data[4]
  PIN hf_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 704.24 2105.76 704.44 ;
    END
  END hf_data[5]
  PIN hf_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 699.2 2105.76 699.4 ;
    END
  END hf_data[6]
  PIN hf_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 702.56 2105.76 702.76 ;
    END
  END hf_data[7]
  PIN hf_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 698.78 2105.76 698.98 ;
    END
  END hf_data[8]
  PIN hf_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 704.66 2105.76 704.86 ;
    END
  END hf_data[9]
  PIN hf_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 698.36 2105.76 698.56 ;
    END
  END hf_ready
  PIN hf_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 697.94 2105.76 698.14 ;
    END
  END hf_start
  PIN hf_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2105.04 697.52 2105.76 697.72 ;
    END
  END hf_valid
  PIN rst_axi_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.94 0 1055.14 0.72 ;
    END
  END rst_axi_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1042.46 0 1042.66 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.82 0 1046.02 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1029.98 0 1030.18 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1029.5 0 1029.7 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1071.26 0 1071.46 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1072.22 0 1072.42 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1031.9 0 1032.1 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1031.42 0 1031.62 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1032.86 0 1033.06 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1034.3 0 1034.5 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1033.82 0 1034.02 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1033.34 0 1033.54 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1015.1 0 1015.3 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1015.58 0 1015.78 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1070.78 0 1070.98 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1016.54 0 1016.74 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.02 0 1017.22 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1021.34 0 1021.54 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1061.66 0 1061.86 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2046.14 13.74 2048.34 1271.46 ;
        RECT  1970.54 13.74 1972.74 1271.46 ;
        RECT  1894.94 13.74 1897.14 1271.46 ;
        RECT  1819.34 13.74 1821.54 1271.46 ;
        RECT  1743.74 13.74 1745.94 1271.46 ;
        RECT  1668.14 13.74 1670.34 1271.46 ;
        RECT  1592.54 13.74 1594.74 1271.46 ;
        RECT  1516.94 13.74 1519.14 1271.46 ;
        RECT  1441.34 13.74 1443.54 1271.46 ;
        RECT  1365.74 13.74 1367.94 1271.46 ;
        RECT  1290.14 13.74 1292.34 1271.46 ;
        RECT  1214.54 13.74 1216.74 1271.46 ;
        RECT  1138.94 13.74 1141.14 1271.46 ;
        RECT  1063.34 13.74 1065.54 1271.46 ;
        RECT  987.74 13.74 989.94 1271.46 ;
        RECT  912.14 13.74 914.34 1271.46 ;
        RECT  836.54 13.74 838.74 1271.46 ;
        RECT  760.94 13.74 763.14 1271.46 ;
        RECT  685.34 13.74 687.54 1271.46 ;
        RECT  609.74 13.74 611.94 1271.46 ;
        RECT  534.14 13.74 536.34 1271.46 ;
        RECT  458.54 13.74 460.74 1271.46 ;
        RECT  382.94 13.74 385.14 1271.46 ;
        RECT  307.34 13.74 309.54 1271.46 ;
        RECT  231.74 13.74 233.94 1271.46 ;
        RECT  156.14 13.74 158.34 1271.46 ;
        RECT  80.54 13.74 82.74 1271.46 ;
        RECT  2087.02 13.74 2092.02 1271.46 ;
        RECT  13.74 13.74 18.74 1271.46 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2008.34 13.74 2010.54 1271.46 ;
        RECT  1932.74 13.74 1934.94 1271.46 ;
        RECT  1857.14 13.74 1859.34 1271.46 ;
        RECT  1781.54 13.74 1783.74 1271.46 ;
        RECT  1705.94 13.74 1708.14 1271.46 ;
        RECT  1630.34 13.74 1632.54 1271.46 ;
        RECT  1554.74 13.74 1556.94 1271.46 ;
        RECT  1479.14 13.74 1481.34 1271.46 ;
        RECT  1403.54 13.74 1405.74 1271.46 ;
        RECT  1327.94 13.74 1330.14 1271.46 ;
        RECT  1252.34 13.74 1254.54 1271.46 ;
        RECT  1176.74 13.74 1178.94 1271.46 ;
        RECT  1101.14 13.74 1103.34 1271.46 ;
        RECT  1025.54 13.74 1027.74 1271.46 ;
        RECT  949.94 13.74 952.14 1271.46 ;
        RECT  874.34 13.74 876.54 1271.46 ;
        RECT  798.74 13.74 800.94 1271.46 ;
        RECT  723.14 13.74 725.34 1271.46 ;
        RECT  647.54 13.74 649.74 1271.46 ;
        RECT  571.94 13.74 574.14 1271.46 ;
        RECT  496.34 13.74 498.54 1271.46 ;
        RECT  420.74 13.74 422.94 1271.46 ;
        RECT  345.14 13.74 347.34 1271.46 ;
        RECT  269.54 13.74 271.74 1271.46 ;
        RECT  193.94 13.74 196.14 1271.46 ;
        RECT  118.34 13.74 120.54 1271.46 ;
        RECT  42.74 13.74 44.94 1271.46 ;
        RECT  2080.02 20.74 2085.02 1264.46 ;
        RECT  20.74 20.74 25.74 1264.46 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2105.76 1285.2 ;
    LAYER Metal2 ;
     RECT  0 0 2105.76 1285.2 ;
    LAYER Metal3 ;
     RECT  0 0 2105.76 1285.2 ;
    LAYER Metal4 ;
     RECT  0 0 2105.76 1285.2 ;
    LAYER Metal5 ;
     RECT  0 0 2105.76 1285.2 ;
  END
END wagtail
END LIBRARY
