group,tile_column,tile_row,cell,master,role,x_um,y_um
spare_x0_y0,0,0,spare_x0_y0_flop,sg13g2_dfrbp_1,flop,494.40,498.96
spare_x0_y0,0,0,spare_x0_y0_mux,sg13g2_mux2_1,mux,507.36,495.18
spare_x0_y0,0,0,spare_x0_y0_nand,sg13g2_nand2_1,nand,511.20,498.96
spare_x0_y0,0,0,spare_x0_y0_nor,sg13g2_nor2_1,nor,514.08,498.96
spare_x0_y0,0,0,spare_x0_y0_aoi,sg13g2_a21oi_1,aoi,516.96,498.96
spare_x0_y0,0,0,spare_x0_y0_tie_0,sg13g2_tielo,tie,488.64,498.96
spare_x0_y0,0,0,spare_x0_y0_tie_1,sg13g2_tielo,tie,491.52,498.96
spare_x0_y1,0,1,spare_x0_y1_flop,sg13g2_dfrbp_1,flop,491.04,721.98
spare_x0_y1,0,1,spare_x0_y1_mux,sg13g2_mux2_1,mux,506.88,714.42
spare_x0_y1,0,1,spare_x0_y1_nand,sg13g2_nand2_1,nand,510.72,718.20
spare_x0_y1,0,1,spare_x0_y1_nor,sg13g2_nor2_1,nor,516.48,714.42
spare_x0_y1,0,1,spare_x0_y1_aoi,sg13g2_a21oi_1,aoi,519.36,714.42
spare_x0_y1,0,1,spare_x0_y1_tie_0,sg13g2_tielo,tie,487.20,718.20
spare_x0_y1,0,1,spare_x0_y1_tie_1,sg13g2_tielo,tie,488.16,721.98
spare_x0_y2,0,2,spare_x0_y2_flop,sg13g2_dfrbp_1,flop,494.40,945.00
spare_x0_y2,0,2,spare_x0_y2_mux,sg13g2_mux2_1,mux,507.36,941.22
spare_x0_y2,0,2,spare_x0_y2_nand,sg13g2_nand2_1,nand,511.20,945.00
spare_x0_y2,0,2,spare_x0_y2_nor,sg13g2_nor2_1,nor,514.08,945.00
spare_x0_y2,0,2,spare_x0_y2_aoi,sg13g2_a21oi_1,aoi,516.96,945.00
spare_x0_y2,0,2,spare_x0_y2_tie_0,sg13g2_tielo,tie,488.64,945.00
spare_x0_y2,0,2,spare_x0_y2_tie_1,sg13g2_tielo,tie,491.52,945.00
spare_x0_y3,0,3,spare_x0_y3_flop,sg13g2_dfrbp_1,flop,494.40,1164.24
spare_x0_y3,0,3,spare_x0_y3_mux,sg13g2_mux2_1,mux,507.36,1168.02
spare_x0_y3,0,3,spare_x0_y3_nand,sg13g2_nand2_1,nand,511.20,1164.24
spare_x0_y3,0,3,spare_x0_y3_nor,sg13g2_nor2_1,nor,514.08,1164.24
spare_x0_y3,0,3,spare_x0_y3_aoi,sg13g2_a21oi_1,aoi,516.96,1164.24
spare_x0_y3,0,3,spare_x0_y3_tie_0,sg13g2_tielo,tie,488.64,1164.24
spare_x0_y3,0,3,spare_x0_y3_tie_1,sg13g2_tielo,tie,491.52,1164.24
spare_x0_y4,0,4,spare_x0_y4_flop,sg13g2_dfrbp_1,flop,494.40,1383.48
spare_x0_y4,0,4,spare_x0_y4_mux,sg13g2_mux2_1,mux,507.36,1379.70
spare_x0_y4,0,4,spare_x0_y4_nand,sg13g2_nand2_1,nand,511.20,1383.48
spare_x0_y4,0,4,spare_x0_y4_nor,sg13g2_nor2_1,nor,514.08,1383.48
spare_x0_y4,0,4,spare_x0_y4_aoi,sg13g2_a21oi_1,aoi,516.96,1383.48
spare_x0_y4,0,4,spare_x0_y4_tie_0,sg13g2_tielo,tie,488.64,1383.48
spare_x0_y4,0,4,spare_x0_y4_tie_1,sg13g2_tielo,tie,491.52,1383.48
spare_x0_y5,0,5,spare_x0_y5_flop,sg13g2_dfrbp_1,flop,494.40,1610.28
spare_x0_y5,0,5,spare_x0_y5_mux,sg13g2_mux2_1,mux,507.36,1614.06
spare_x0_y5,0,5,spare_x0_y5_nand,sg13g2_nand2_1,nand,511.20,1610.28
spare_x0_y5,0,5,spare_x0_y5_nor,sg13g2_nor2_1,nor,514.08,1610.28
spare_x0_y5,0,5,spare_x0_y5_aoi,sg13g2_a21oi_1,aoi,516.96,1610.28
spare_x0_y5,0,5,spare_x0_y5_tie_0,sg13g2_tielo,tie,488.64,1610.28
spare_x0_y5,0,5,spare_x0_y5_tie_1,sg13g2_tielo,tie,491.52,1610.28
spare_x0_y6,0,6,spare_x0_y6_flop,sg13g2_dfrbp_1,flop,494.40,1829.52
spare_x0_y6,0,6,spare_x0_y6_mux,sg13g2_mux2_1,mux,507.36,1833.30
spare_x0_y6,0,6,spare_x0_y6_nand,sg13g2_nand2_1,nand,511.20,1829.52
spare_x0_y6,0,6,spare_x0_y6_nor,sg13g2_nor2_1,nor,514.08,1829.52
spare_x0_y6,0,6,spare_x0_y6_aoi,sg13g2_a21oi_1,aoi,516.96,1829.52
spare_x0_y6,0,6,spare_x0_y6_tie_0,sg13g2_tielo,tie,488.64,1829.52
spare_x0_y6,0,6,spare_x0_y6_tie_1,sg13g2_tielo,tie,491.52,1829.52
spare_x0_y7,0,7,spare_x0_y7_flop,sg13g2_dfrbp_1,flop,494.40,2048.76
spare_x0_y7,0,7,spare_x0_y7_mux,sg13g2_mux2_1,mux,507.36,2044.98
spare_x0_y7,0,7,spare_x0_y7_nand,sg13g2_nand2_1,nand,511.20,2048.76
spare_x0_y7,0,7,spare_x0_y7_nor,sg13g2_nor2_1,nor,514.08,2048.76
spare_x0_y7,0,7,spare_x0_y7_aoi,sg13g2_a21oi_1,aoi,516.96,2048.76
spare_x0_y7,0,7,spare_x0_y7_tie_0,sg13g2_tielo,tie,488.64,2048.76
spare_x0_y7,0,7,spare_x0_y7_tie_1,sg13g2_tielo,tie,491.52,2048.76
spare_x0_y8,0,8,spare_x0_y8_flop,sg13g2_dfrbp_1,flop,493.92,2143.26
spare_x0_y8,0,8,spare_x0_y8_mux,sg13g2_mux2_1,mux,517.92,2150.82
spare_x0_y8,0,8,spare_x0_y8_nand,sg13g2_nand2_1,nand,506.88,2158.38
spare_x0_y8,0,8,spare_x0_y8_nor,sg13g2_nor2_1,nor,507.84,2165.94
spare_x0_y8,0,8,spare_x0_y8_aoi,sg13g2_a21oi_1,aoi,524.16,2165.94
spare_x0_y8,0,8,spare_x0_y8_tie_0,sg13g2_tielo,tie,484.32,2154.60
spare_x0_y8,0,8,spare_x0_y8_tie_1,sg13g2_tielo,tie,495.84,2150.82
spare_x1_y0,1,0,spare_x1_y0_flop,sg13g2_dfrbp_1,flop,716.16,498.96
spare_x1_y0,1,0,spare_x1_y0_mux,sg13g2_mux2_1,mux,729.12,495.18
spare_x1_y0,1,0,spare_x1_y0_nand,sg13g2_nand2_1,nand,732.96,498.96
spare_x1_y0,1,0,spare_x1_y0_nor,sg13g2_nor2_1,nor,735.84,498.96
spare_x1_y0,1,0,spare_x1_y0_aoi,sg13g2_a21oi_1,aoi,738.72,498.96
spare_x1_y0,1,0,spare_x1_y0_tie_0,sg13g2_tielo,tie,710.40,498.96
spare_x1_y0,1,0,spare_x1_y0_tie_1,sg13g2_tielo,tie,713.28,498.96
spare_x1_y1,1,1,spare_x1_y1_flop,sg13g2_dfrbp_1,flop,715.20,718.20
spare_x1_y1,1,1,spare_x1_y1_mux,sg13g2_mux2_1,mux,730.08,718.20
spare_x1_y1,1,1,spare_x1_y1_nand,sg13g2_nand2_1,nand,733.44,721.98
spare_x1_y1,1,1,spare_x1_y1_nor,sg13g2_nor2_1,nor,735.84,718.20
spare_x1_y1,1,1,spare_x1_y1_aoi,sg13g2_a21oi_1,aoi,738.72,718.20
spare_x1_y1,1,1,spare_x1_y1_tie_0,sg13g2_tielo,tie,709.44,718.20
spare_x1_y1,1,1,spare_x1_y1_tie_1,sg13g2_tielo,tie,712.32,718.20
spare_x1_y2,1,2,spare_x1_y2_flop,sg13g2_dfrbp_1,flop,716.16,952.56
spare_x1_y2,1,2,spare_x1_y2_mux,sg13g2_mux2_1,mux,729.12,941.22
spare_x1_y2,1,2,spare_x1_y2_nand,sg13g2_nand2_1,nand,734.88,941.22
spare_x1_y2,1,2,spare_x1_y2_nor,sg13g2_nor2_1,nor,737.76,941.22
spare_x1_y2,1,2,spare_x1_y2_aoi,sg13g2_a21oi_1,aoi,740.64,941.22
spare_x1_y2,1,2,spare_x1_y2_tie_0,sg13g2_tielo,tie,704.64,945.00
spare_x1_y2,1,2,spare_x1_y2_tie_1,sg13g2_tielo,tie,712.32,945.00
spare_x1_y3,1,3,spare_x1_y3_flop,sg13g2_dfrbp_1,flop,713.28,1168.02
spare_x1_y3,1,3,spare_x1_y3_mux,sg13g2_mux2_1,mux,728.16,1168.02
spare_x1_y3,1,3,spare_x1_y3_nand,sg13g2_nand2_1,nand,733.92,1168.02
spare_x1_y3,1,3,spare_x1_y3_nor,sg13g2_nor2_1,nor,736.80,1168.02
spare_x1_y3,1,3,spare_x1_y3_aoi,sg13g2_a21oi_1,aoi,739.68,1168.02
spare_x1_y3,1,3,spare_x1_y3_tie_0,sg13g2_tielo,tie,710.40,1160.46
spare_x1_y3,1,3,spare_x1_y3_tie_1,sg13g2_tielo,tie,713.28,1160.46
spare_x1_y4,1,4,spare_x1_y4_flop,sg13g2_dfrbp_1,flop,716.16,1213.38
spare_x1_y4,1,4,spare_x1_y4_mux,sg13g2_mux2_1,mux,731.04,1213.38
spare_x1_y4,1,4,spare_x1_y4_nand,sg13g2_nand2_1,nand,733.92,1217.16
spare_x1_y4,1,4,spare_x1_y4_nor,sg13g2_nor2_1,nor,736.80,1217.16
spare_x1_y4,1,4,spare_x1_y4_aoi,sg13g2_a21oi_1,aoi,739.68,1217.16
spare_x1_y4,1,4,spare_x1_y4_tie_0,sg13g2_tielo,tie,707.52,1213.38
spare_x1_y4,1,4,spare_x1_y4_tie_1,sg13g2_tielo,tie,713.28,1213.38
spare_x1_y5,1,5,spare_x1_y5_flop,sg13g2_dfrbp_1,flop,710.40,1614.06
spare_x1_y5,1,5,spare_x1_y5_mux,sg13g2_mux2_1,mux,728.16,1614.06
spare_x1_y5,1,5,spare_x1_y5_nand,sg13g2_nand2_1,nand,733.92,1614.06
spare_x1_y5,1,5,spare_x1_y5_nor,sg13g2_nor2_1,nor,732.96,1617.84
spare_x1_y5,1,5,spare_x1_y5_aoi,sg13g2_a21oi_1,aoi,748.80,1614.06
spare_x1_y5,1,5,spare_x1_y5_tie_0,sg13g2_tielo,tie,704.64,1614.06
spare_x1_y5,1,5,spare_x1_y5_tie_1,sg13g2_tielo,tie,707.52,1614.06
spare_x1_y6,1,6,spare_x1_y6_flop,sg13g2_dfrbp_1,flop,716.16,1829.52
spare_x1_y6,1,6,spare_x1_y6_mux,sg13g2_mux2_1,mux,727.68,1825.74
spare_x1_y6,1,6,spare_x1_y6_nand,sg13g2_nand2_1,nand,736.32,1829.52
spare_x1_y6,1,6,spare_x1_y6_nor,sg13g2_nor2_1,nor,739.20,1829.52
spare_x1_y6,1,6,spare_x1_y6_aoi,sg13g2_a21oi_1,aoi,742.08,1829.52
spare_x1_y6,1,6,spare_x1_y6_tie_0,sg13g2_tielo,tie,709.92,1833.30
spare_x1_y6,1,6,spare_x1_y6_tie_1,sg13g2_tielo,tie,712.80,1833.30
spare_x1_y7,1,7,spare_x1_y7_flop,sg13g2_dfrbp_1,flop,714.24,2048.76
spare_x1_y7,1,7,spare_x1_y7_mux,sg13g2_mux2_1,mux,730.08,2052.54
spare_x1_y7,1,7,spare_x1_y7_nand,sg13g2_nand2_1,nand,733.92,2048.76
spare_x1_y7,1,7,spare_x1_y7_nor,sg13g2_nor2_1,nor,736.80,2048.76
spare_x1_y7,1,7,spare_x1_y7_aoi,sg13g2_a21oi_1,aoi,739.68,2048.76
spare_x1_y7,1,7,spare_x1_y7_tie_0,sg13g2_tielo,tie,709.92,2052.54
spare_x1_y7,1,7,spare_x1_y7_tie_1,sg13g2_tielo,tie,712.80,2052.54
spare_x1_y8,1,8,spare_x1_y8_flop,sg13g2_dfrbp_1,flop,715.68,2158.38
spare_x1_y8,1,8,spare_x1_y8_mux,sg13g2_mux2_1,mux,722.40,2162.16
spare_x1_y8,1,8,spare_x1_y8_nand,sg13g2_nand2_1,nand,731.04,2165.94
spare_x1_y8,1,8,spare_x1_y8_nor,sg13g2_nor2_1,nor,736.32,2165.94
spare_x1_y8,1,8,spare_x1_y8_aoi,sg13g2_a21oi_1,aoi,739.20,2165.94
spare_x1_y8,1,8,spare_x1_y8_tie_0,sg13g2_tielo,tie,701.76,2162.16
spare_x1_y8,1,8,spare_x1_y8_tie_1,sg13g2_tielo,tie,712.80,2158.38
spare_x2_y0,2,0,spare_x2_y0_flop,sg13g2_dfrbp_1,flop,942.24,619.92
spare_x2_y0,2,0,spare_x2_y0_mux,sg13g2_mux2_1,mux,957.12,619.92
spare_x2_y0,2,0,spare_x2_y0_nand,sg13g2_nand2_1,nand,958.08,612.36
spare_x2_y0,2,0,spare_x2_y0_nor,sg13g2_nor2_1,nor,960.96,612.36
spare_x2_y0,2,0,spare_x2_y0_aoi,sg13g2_a21oi_1,aoi,963.84,612.36
spare_x2_y0,2,0,spare_x2_y0_tie_0,sg13g2_tielo,tie,931.20,612.36
spare_x2_y0,2,0,spare_x2_y0_tie_1,sg13g2_tielo,tie,934.08,612.36
spare_x2_y1,2,1,spare_x2_y1_flop,sg13g2_dfrbp_1,flop,937.92,718.20
spare_x2_y1,2,1,spare_x2_y1_mux,sg13g2_mux2_1,mux,950.88,714.42
spare_x2_y1,2,1,spare_x2_y1_nand,sg13g2_nand2_1,nand,954.72,718.20
spare_x2_y1,2,1,spare_x2_y1_nor,sg13g2_nor2_1,nor,957.60,718.20
spare_x2_y1,2,1,spare_x2_y1_aoi,sg13g2_a21oi_1,aoi,960.48,718.20
spare_x2_y1,2,1,spare_x2_y1_tie_0,sg13g2_tielo,tie,932.16,718.20
spare_x2_y1,2,1,spare_x2_y1_tie_1,sg13g2_tielo,tie,935.04,718.20
spare_x2_y2,2,2,spare_x2_y2_flop,sg13g2_dfrbp_1,flop,941.28,945.00
spare_x2_y2,2,2,spare_x2_y2_mux,sg13g2_mux2_1,mux,953.76,941.22
spare_x2_y2,2,2,spare_x2_y2_nand,sg13g2_nand2_1,nand,959.52,941.22
spare_x2_y2,2,2,spare_x2_y2_nor,sg13g2_nor2_1,nor,957.60,945.00
spare_x2_y2,2,2,spare_x2_y2_aoi,sg13g2_a21oi_1,aoi,960.48,945.00
spare_x2_y2,2,2,spare_x2_y2_tie_0,sg13g2_tielo,tie,931.20,937.44
spare_x2_y2,2,2,spare_x2_y2_tie_1,sg13g2_tielo,tie,943.68,941.22
spare_x2_y3,2,3,spare_x2_y3_flop,sg13g2_dfrbp_1,flop,936.00,1160.46
spare_x2_y3,2,3,spare_x2_y3_mux,sg13g2_mux2_1,mux,952.32,1168.02
spare_x2_y3,2,3,spare_x2_y3_nand,sg13g2_nand2_1,nand,954.72,1164.24
spare_x2_y3,2,3,spare_x2_y3_nor,sg13g2_nor2_1,nor,957.60,1164.24
spare_x2_y3,2,3,spare_x2_y3_aoi,sg13g2_a21oi_1,aoi,960.48,1164.24
spare_x2_y3,2,3,spare_x2_y3_tie_0,sg13g2_tielo,tie,930.24,1160.46
spare_x2_y3,2,3,spare_x2_y3_tie_1,sg13g2_tielo,tie,933.12,1160.46
spare_x2_y4,2,4,spare_x2_y4_flop,sg13g2_dfrbp_1,flop,933.12,1213.38
spare_x2_y4,2,4,spare_x2_y4_mux,sg13g2_mux2_1,mux,945.12,1205.82
spare_x2_y4,2,4,spare_x2_y4_nand,sg13g2_nand2_1,nand,955.20,1213.38
spare_x2_y4,2,4,spare_x2_y4_nor,sg13g2_nor2_1,nor,958.08,1213.38
spare_x2_y4,2,4,spare_x2_y4_aoi,sg13g2_a21oi_1,aoi,966.24,1209.60
spare_x2_y4,2,4,spare_x2_y4_tie_0,sg13g2_tielo,tie,927.84,1209.60
spare_x2_y4,2,4,spare_x2_y4_tie_1,sg13g2_tielo,tie,930.72,1209.60
spare_x2_y5,2,5,spare_x2_y5_flop,sg13g2_dfrbp_1,flop,935.52,1614.06
spare_x2_y5,2,5,spare_x2_y5_mux,sg13g2_mux2_1,mux,951.36,1617.84
spare_x2_y5,2,5,spare_x2_y5_nand,sg13g2_nand2_1,nand,960.00,1617.84
spare_x2_y5,2,5,spare_x2_y5_nor,sg13g2_nor2_1,nor,959.52,1614.06
spare_x2_y5,2,5,spare_x2_y5_aoi,sg13g2_a21oi_1,aoi,962.40,1614.06
spare_x2_y5,2,5,spare_x2_y5_tie_0,sg13g2_tielo,tie,929.76,1614.06
spare_x2_y5,2,5,spare_x2_y5_tie_1,sg13g2_tielo,tie,932.64,1614.06
spare_x2_y6,2,6,spare_x2_y6_flop,sg13g2_dfrbp_1,flop,936.96,1829.52
spare_x2_y6,2,6,spare_x2_y6_mux,sg13g2_mux2_1,mux,949.92,1833.30
spare_x2_y6,2,6,spare_x2_y6_nand,sg13g2_nand2_1,nand,955.68,1825.74
spare_x2_y6,2,6,spare_x2_y6_nor,sg13g2_nor2_1,nor,955.68,1829.52
spare_x2_y6,2,6,spare_x2_y6_aoi,sg13g2_a21oi_1,aoi,958.56,1829.52
spare_x2_y6,2,6,spare_x2_y6_tie_0,sg13g2_tielo,tie,934.08,1829.52
spare_x2_y6,2,6,spare_x2_y6_tie_1,sg13g2_tielo,tie,935.04,1825.74
spare_x2_y7,2,7,spare_x2_y7_flop,sg13g2_dfrbp_1,flop,932.64,2044.98
spare_x2_y7,2,7,spare_x2_y7_mux,sg13g2_mux2_1,mux,949.92,2044.98
spare_x2_y7,2,7,spare_x2_y7_nand,sg13g2_nand2_1,nand,955.68,2041.20
spare_x2_y7,2,7,spare_x2_y7_nor,sg13g2_nor2_1,nor,960.48,2048.76
spare_x2_y7,2,7,spare_x2_y7_aoi,sg13g2_a21oi_1,aoi,963.36,2048.76
spare_x2_y7,2,7,spare_x2_y7_tie_0,sg13g2_tielo,tie,932.16,2052.54
spare_x2_y7,2,7,spare_x2_y7_tie_1,sg13g2_tielo,tie,935.04,2052.54
spare_x2_y8,2,8,spare_x2_y8_flop,sg13g2_dfrbp_1,flop,946.56,2162.16
spare_x2_y8,2,8,spare_x2_y8_mux,sg13g2_mux2_1,mux,947.52,2165.94
spare_x2_y8,2,8,spare_x2_y8_nand,sg13g2_nand2_1,nand,956.16,2165.94
spare_x2_y8,2,8,spare_x2_y8_nor,sg13g2_nor2_1,nor,959.04,2165.94
spare_x2_y8,2,8,spare_x2_y8_aoi,sg13g2_a21oi_1,aoi,961.92,2165.94
spare_x2_y8,2,8,spare_x2_y8_tie_0,sg13g2_tielo,tie,931.20,2154.60
spare_x2_y8,2,8,spare_x2_y8_tie_1,sg13g2_tielo,tie,934.08,2154.60
spare_x3_y0,3,0,spare_x3_y0_flop,sg13g2_dfrbp_1,flop,1158.72,612.36
spare_x3_y0,3,0,spare_x3_y0_mux,sg13g2_mux2_1,mux,1173.60,612.36
spare_x3_y0,3,0,spare_x3_y0_nand,sg13g2_nand2_1,nand,1185.60,616.14
spare_x3_y0,3,0,spare_x3_y0_nor,sg13g2_nor2_1,nor,1179.36,612.36
spare_x3_y0,3,0,spare_x3_y0_aoi,sg13g2_a21oi_1,aoi,1181.76,619.92
spare_x3_y0,3,0,spare_x3_y0_tie_0,sg13g2_tielo,tie,1144.80,612.36
spare_x3_y0,3,0,spare_x3_y0_tie_1,sg13g2_tielo,tie,1155.84,612.36
spare_x3_y1,3,1,spare_x3_y1_flop,sg13g2_dfrbp_1,flop,1160.16,718.20
spare_x3_y1,3,1,spare_x3_y1_mux,sg13g2_mux2_1,mux,1172.64,721.98
spare_x3_y1,3,1,spare_x3_y1_nand,sg13g2_nand2_1,nand,1177.92,718.20
spare_x3_y1,3,1,spare_x3_y1_nor,sg13g2_nor2_1,nor,1184.16,718.20
spare_x3_y1,3,1,spare_x3_y1_aoi,sg13g2_a21oi_1,aoi,1187.04,718.20
spare_x3_y1,3,1,spare_x3_y1_tie_0,sg13g2_tielo,tie,1154.88,721.98
spare_x3_y1,3,1,spare_x3_y1_tie_1,sg13g2_tielo,tie,1155.36,718.20
spare_x3_y2,3,2,spare_x3_y2_flop,sg13g2_dfrbp_1,flop,1158.24,941.22
spare_x3_y2,3,2,spare_x3_y2_mux,sg13g2_mux2_1,mux,1173.12,945.00
spare_x3_y2,3,2,spare_x3_y2_nand,sg13g2_nand2_1,nand,1178.88,945.00
spare_x3_y2,3,2,spare_x3_y2_nor,sg13g2_nor2_1,nor,1181.76,945.00
spare_x3_y2,3,2,spare_x3_y2_aoi,sg13g2_a21oi_1,aoi,1184.64,945.00
spare_x3_y2,3,2,spare_x3_y2_tie_0,sg13g2_tielo,tie,1149.60,945.00
spare_x3_y2,3,2,spare_x3_y2_tie_1,sg13g2_tielo,tie,1152.48,945.00
spare_x3_y3,3,3,spare_x3_y3_flop,sg13g2_dfrbp_1,flop,1155.84,1160.46
spare_x3_y3,3,3,spare_x3_y3_mux,sg13g2_mux2_1,mux,1178.88,1164.24
spare_x3_y3,3,3,spare_x3_y3_nand,sg13g2_nand2_1,nand,1184.64,1164.24
spare_x3_y3,3,3,spare_x3_y3_nor,sg13g2_nor2_1,nor,1181.76,1160.46
spare_x3_y3,3,3,spare_x3_y3_aoi,sg13g2_a21oi_1,aoi,1187.52,1164.24
spare_x3_y3,3,3,spare_x3_y3_tie_0,sg13g2_tielo,tie,1148.16,1164.24
spare_x3_y3,3,3,spare_x3_y3_tie_1,sg13g2_tielo,tie,1153.92,1164.24
spare_x3_y4,3,4,spare_x3_y4_flop,sg13g2_dfrbp_1,flop,1155.84,1152.90
spare_x3_y4,3,4,spare_x3_y4_mux,sg13g2_mux2_1,mux,1164.48,1149.12
spare_x3_y4,3,4,spare_x3_y4_nand,sg13g2_nand2_1,nand,1175.04,1149.12
spare_x3_y4,3,4,spare_x3_y4_nor,sg13g2_nor2_1,nor,1185.12,1149.12
spare_x3_y4,3,4,spare_x3_y4_aoi,sg13g2_a21oi_1,aoi,1188.00,1149.12
spare_x3_y4,3,4,spare_x3_y4_tie_0,sg13g2_tielo,tie,1149.60,1152.90
spare_x3_y4,3,4,spare_x3_y4_tie_1,sg13g2_tielo,tie,1152.48,1152.90
spare_x3_y5,3,5,spare_x3_y5_flop,sg13g2_dfrbp_1,flop,1158.24,1614.06
spare_x3_y5,3,5,spare_x3_y5_mux,sg13g2_mux2_1,mux,1170.72,1617.84
spare_x3_y5,3,5,spare_x3_y5_nand,sg13g2_nand2_1,nand,1180.80,1614.06
spare_x3_y5,3,5,spare_x3_y5_nor,sg13g2_nor2_1,nor,1183.68,1614.06
spare_x3_y5,3,5,spare_x3_y5_aoi,sg13g2_a21oi_1,aoi,1186.56,1614.06
spare_x3_y5,3,5,spare_x3_y5_tie_0,sg13g2_tielo,tie,1152.48,1614.06
spare_x3_y5,3,5,spare_x3_y5_tie_1,sg13g2_tielo,tie,1155.36,1614.06
spare_x3_y6,3,6,spare_x3_y6_flop,sg13g2_dfrbp_1,flop,1159.20,1829.52
spare_x3_y6,3,6,spare_x3_y6_mux,sg13g2_mux2_1,mux,1173.12,1833.30
spare_x3_y6,3,6,spare_x3_y6_nand,sg13g2_nand2_1,nand,1174.08,1829.52
spare_x3_y6,3,6,spare_x3_y6_nor,sg13g2_nor2_1,nor,1176.96,1829.52
spare_x3_y6,3,6,spare_x3_y6_aoi,sg13g2_a21oi_1,aoi,1179.84,1829.52
spare_x3_y6,3,6,spare_x3_y6_tie_0,sg13g2_tielo,tie,1153.44,1829.52
spare_x3_y6,3,6,spare_x3_y6_tie_1,sg13g2_tielo,tie,1156.32,1829.52
spare_x3_y7,3,7,spare_x3_y7_flop,sg13g2_dfrbp_1,flop,1159.68,2048.76
spare_x3_y7,3,7,spare_x3_y7_mux,sg13g2_mux2_1,mux,1172.64,2052.54
spare_x3_y7,3,7,spare_x3_y7_nand,sg13g2_nand2_1,nand,1175.52,2048.76
spare_x3_y7,3,7,spare_x3_y7_nor,sg13g2_nor2_1,nor,1178.40,2048.76
spare_x3_y7,3,7,spare_x3_y7_aoi,sg13g2_a21oi_1,aoi,1181.28,2048.76
spare_x3_y7,3,7,spare_x3_y7_tie_0,sg13g2_tielo,tie,1153.92,2048.76
spare_x3_y7,3,7,spare_x3_y7_tie_1,sg13g2_tielo,tie,1156.80,2048.76
spare_x3_y8,3,8,spare_x3_y8_flop,sg13g2_dfrbp_1,flop,1155.84,2162.16
spare_x3_y8,3,8,spare_x3_y8_mux,sg13g2_mux2_1,mux,1174.08,2165.94
spare_x3_y8,3,8,spare_x3_y8_nand,sg13g2_nand2_1,nand,1179.84,2165.94
spare_x3_y8,3,8,spare_x3_y8_nor,sg13g2_nor2_1,nor,1188.96,2158.38
spare_x3_y8,3,8,spare_x3_y8_aoi,sg13g2_a21oi_1,aoi,1182.72,2165.94
spare_x3_y8,3,8,spare_x3_y8_tie_0,sg13g2_tielo,tie,1153.44,2165.94
spare_x3_y8,3,8,spare_x3_y8_tie_1,sg13g2_tielo,tie,1159.20,2165.94
spare_x4_y0,4,0,spare_x4_y0_flop,sg13g2_dfrbp_1,flop,1380.96,616.14
spare_x4_y0,4,0,spare_x4_y0_mux,sg13g2_mux2_1,mux,1392.00,612.36
spare_x4_y0,4,0,spare_x4_y0_nand,sg13g2_nand2_1,nand,1397.76,612.36
spare_x4_y0,4,0,spare_x4_y0_nor,sg13g2_nor2_1,nor,1400.64,612.36
spare_x4_y0,4,0,spare_x4_y0_aoi,sg13g2_a21oi_1,aoi,1412.16,612.36
spare_x4_y0,4,0,spare_x4_y0_tie_0,sg13g2_tielo,tie,1373.28,612.36
spare_x4_y0,4,0,spare_x4_y0_tie_1,sg13g2_tielo,tie,1380.00,612.36
spare_x4_y1,4,1,spare_x4_y1_flop,sg13g2_dfrbp_1,flop,1375.68,718.20
spare_x4_y1,4,1,spare_x4_y1_mux,sg13g2_mux2_1,mux,1391.52,714.42
spare_x4_y1,4,1,spare_x4_y1_nand,sg13g2_nand2_1,nand,1402.08,714.42
spare_x4_y1,4,1,spare_x4_y1_nor,sg13g2_nor2_1,nor,1404.96,714.42
spare_x4_y1,4,1,spare_x4_y1_aoi,sg13g2_a21oi_1,aoi,1408.32,718.20
spare_x4_y1,4,1,spare_x4_y1_tie_0,sg13g2_tielo,tie,1372.80,718.20
spare_x4_y1,4,1,spare_x4_y1_tie_1,sg13g2_tielo,tie,1379.04,714.42
spare_x4_y2,4,2,spare_x4_y2_flop,sg13g2_dfrbp_1,flop,1379.52,945.00
spare_x4_y2,4,2,spare_x4_y2_mux,sg13g2_mux2_1,mux,1394.40,945.00
spare_x4_y2,4,2,spare_x4_y2_nand,sg13g2_nand2_1,nand,1400.16,945.00
spare_x4_y2,4,2,spare_x4_y2_nor,sg13g2_nor2_1,nor,1403.04,945.00
spare_x4_y2,4,2,spare_x4_y2_aoi,sg13g2_a21oi_1,aoi,1405.92,945.00
spare_x4_y2,4,2,spare_x4_y2_tie_0,sg13g2_tielo,tie,1373.76,945.00
spare_x4_y2,4,2,spare_x4_y2_tie_1,sg13g2_tielo,tie,1376.64,945.00
spare_x4_y3,4,3,spare_x4_y3_flop,sg13g2_dfrbp_1,flop,1374.72,1164.24
spare_x4_y3,4,3,spare_x4_y3_mux,sg13g2_mux2_1,mux,1395.84,1164.24
spare_x4_y3,4,3,spare_x4_y3_nand,sg13g2_nand2_1,nand,1401.60,1164.24
spare_x4_y3,4,3,spare_x4_y3_nor,sg13g2_nor2_1,nor,1404.48,1164.24
spare_x4_y3,4,3,spare_x4_y3_aoi,sg13g2_a21oi_1,aoi,1407.36,1164.24
spare_x4_y3,4,3,spare_x4_y3_tie_0,sg13g2_tielo,tie,1368.96,1164.24
spare_x4_y3,4,3,spare_x4_y3_tie_1,sg13g2_tielo,tie,1371.84,1164.24
spare_x4_y4,4,4,spare_x4_y4_flop,sg13g2_dfrbp_1,flop,1380.00,1152.90
spare_x4_y4,4,4,spare_x4_y4_mux,sg13g2_mux2_1,mux,1394.88,1152.90
spare_x4_y4,4,4,spare_x4_y4_nand,sg13g2_nand2_1,nand,1400.16,1149.12
spare_x4_y4,4,4,spare_x4_y4_nor,sg13g2_nor2_1,nor,1406.88,1152.90
spare_x4_y4,4,4,spare_x4_y4_aoi,sg13g2_a21oi_1,aoi,1401.60,1156.68
spare_x4_y4,4,4,spare_x4_y4_tie_0,sg13g2_tielo,tie,1374.24,1152.90
spare_x4_y4,4,4,spare_x4_y4_tie_1,sg13g2_tielo,tie,1377.12,1152.90
spare_x4_y5,4,5,spare_x4_y5_flop,sg13g2_dfrbp_1,flop,1379.52,1614.06
spare_x4_y5,4,5,spare_x4_y5_mux,sg13g2_mux2_1,mux,1394.40,1614.06
spare_x4_y5,4,5,spare_x4_y5_nand,sg13g2_nand2_1,nand,1397.28,1617.84
spare_x4_y5,4,5,spare_x4_y5_nor,sg13g2_nor2_1,nor,1402.56,1614.06
spare_x4_y5,4,5,spare_x4_y5_aoi,sg13g2_a21oi_1,aoi,1405.44,1614.06
spare_x4_y5,4,5,spare_x4_y5_tie_0,sg13g2_tielo,tie,1370.40,1614.06
spare_x4_y5,4,5,spare_x4_y5_tie_1,sg13g2_tielo,tie,1373.28,1614.06
spare_x4_y6,4,6,spare_x4_y6_flop,sg13g2_dfrbp_1,flop,1373.76,1825.74
spare_x4_y6,4,6,spare_x4_y6_mux,sg13g2_mux2_1,mux,1394.88,1833.30
spare_x4_y6,4,6,spare_x4_y6_nand,sg13g2_nand2_1,nand,1400.64,1833.30
spare_x4_y6,4,6,spare_x4_y6_nor,sg13g2_nor2_1,nor,1404.48,1829.52
spare_x4_y6,4,6,spare_x4_y6_aoi,sg13g2_a21oi_1,aoi,1407.36,1829.52
spare_x4_y6,4,6,spare_x4_y6_tie_0,sg13g2_tielo,tie,1375.68,1829.52
spare_x4_y6,4,6,spare_x4_y6_tie_1,sg13g2_tielo,tie,1378.56,1829.52
spare_x4_y7,4,7,spare_x4_y7_flop,sg13g2_dfrbp_1,flop,1381.44,2048.76
spare_x4_y7,4,7,spare_x4_y7_mux,sg13g2_mux2_1,mux,1392.00,2044.98
spare_x4_y7,4,7,spare_x4_y7_nand,sg13g2_nand2_1,nand,1398.24,2048.76
spare_x4_y7,4,7,spare_x4_y7_nor,sg13g2_nor2_1,nor,1401.12,2048.76
spare_x4_y7,4,7,spare_x4_y7_aoi,sg13g2_a21oi_1,aoi,1404.00,2048.76
spare_x4_y7,4,7,spare_x4_y7_tie_0,sg13g2_tielo,tie,1375.68,2048.76
spare_x4_y7,4,7,spare_x4_y7_tie_1,sg13g2_tielo,tie,1378.56,2048.76
spare_x4_y8,4,8,spare_x4_y8_flop,sg13g2_dfrbp_1,flop,1379.52,2165.94
spare_x4_y8,4,8,spare_x4_y8_mux,sg13g2_mux2_1,mux,1393.44,2162.16
spare_x4_y8,4,8,spare_x4_y8_nand,sg13g2_nand2_1,nand,1399.20,2162.16
spare_x4_y8,4,8,spare_x4_y8_nor,sg13g2_nor2_1,nor,1402.08,2162.16
spare_x4_y8,4,8,spare_x4_y8_aoi,sg13g2_a21oi_1,aoi,1404.96,2162.16
spare_x4_y8,4,8,spare_x4_y8_tie_0,sg13g2_tielo,tie,1374.72,2158.38
spare_x4_y8,4,8,spare_x4_y8_tie_1,sg13g2_tielo,tie,1377.60,2158.38
spare_x5_y0,5,0,spare_x5_y0_flop,sg13g2_dfrbp_1,flop,1595.52,612.36
spare_x5_y0,5,0,spare_x5_y0_mux,sg13g2_mux2_1,mux,1616.16,612.36
spare_x5_y0,5,0,spare_x5_y0_nand,sg13g2_nand2_1,nand,1621.92,612.36
spare_x5_y0,5,0,spare_x5_y0_nor,sg13g2_nor2_1,nor,1624.80,612.36
spare_x5_y0,5,0,spare_x5_y0_aoi,sg13g2_a21oi_1,aoi,1630.56,612.36
spare_x5_y0,5,0,spare_x5_y0_tie_0,sg13g2_tielo,tie,1601.28,616.14
spare_x5_y0,5,0,spare_x5_y0_tie_1,sg13g2_tielo,tie,1592.64,612.36
spare_x5_y1,5,1,spare_x5_y1_flop,sg13g2_dfrbp_1,flop,1605.60,718.20
spare_x5_y1,5,1,spare_x5_y1_mux,sg13g2_mux2_1,mux,1614.24,721.98
spare_x5_y1,5,1,spare_x5_y1_nand,sg13g2_nand2_1,nand,1620.48,718.20
spare_x5_y1,5,1,spare_x5_y1_nor,sg13g2_nor2_1,nor,1623.36,718.20
spare_x5_y1,5,1,spare_x5_y1_aoi,sg13g2_a21oi_1,aoi,1626.24,718.20
spare_x5_y1,5,1,spare_x5_y1_tie_0,sg13g2_tielo,tie,1597.92,721.98
spare_x5_y1,5,1,spare_x5_y1_tie_1,sg13g2_tielo,tie,1600.80,721.98
spare_x5_y2,5,2,spare_x5_y2_flop,sg13g2_dfrbp_1,flop,1606.56,948.78
spare_x5_y2,5,2,spare_x5_y2_mux,sg13g2_mux2_1,mux,1617.12,941.22
spare_x5_y2,5,2,spare_x5_y2_nand,sg13g2_nand2_1,nand,1620.00,945.00
spare_x5_y2,5,2,spare_x5_y2_nor,sg13g2_nor2_1,nor,1622.88,945.00
spare_x5_y2,5,2,spare_x5_y2_aoi,sg13g2_a21oi_1,aoi,1625.76,945.00
spare_x5_y2,5,2,spare_x5_y2_tie_0,sg13g2_tielo,tie,1596.00,948.78
spare_x5_y2,5,2,spare_x5_y2_tie_1,sg13g2_tielo,tie,1598.88,948.78
spare_x5_y3,5,3,spare_x5_y3_flop,sg13g2_dfrbp_1,flop,1603.68,1164.24
spare_x5_y3,5,3,spare_x5_y3_mux,sg13g2_mux2_1,mux,1618.56,1160.46
spare_x5_y3,5,3,spare_x5_y3_nand,sg13g2_nand2_1,nand,1624.32,1160.46
spare_x5_y3,5,3,spare_x5_y3_nor,sg13g2_nor2_1,nor,1627.20,1160.46
spare_x5_y3,5,3,spare_x5_y3_aoi,sg13g2_a21oi_1,aoi,1630.56,1164.24
spare_x5_y3,5,3,spare_x5_y3_tie_0,sg13g2_tielo,tie,1594.56,1164.24
spare_x5_y3,5,3,spare_x5_y3_tie_1,sg13g2_tielo,tie,1597.44,1164.24
spare_x5_y4,5,4,spare_x5_y4_flop,sg13g2_dfrbp_1,flop,1598.88,1152.90
spare_x5_y4,5,4,spare_x5_y4_mux,sg13g2_mux2_1,mux,1608.00,1156.68
spare_x5_y4,5,4,spare_x5_y4_nand,sg13g2_nand2_1,nand,1621.92,1152.90
spare_x5_y4,5,4,spare_x5_y4_nor,sg13g2_nor2_1,nor,1624.80,1145.34
spare_x5_y4,5,4,spare_x5_y4_aoi,sg13g2_a21oi_1,aoi,1627.20,1152.90
spare_x5_y4,5,4,spare_x5_y4_tie_0,sg13g2_tielo,tie,1596.00,1152.90
spare_x5_y4,5,4,spare_x5_y4_tie_1,sg13g2_tielo,tie,1596.48,1160.46
spare_x5_y5,5,5,spare_x5_y5_flop,sg13g2_dfrbp_1,flop,1601.76,1614.06
spare_x5_y5,5,5,spare_x5_y5_mux,sg13g2_mux2_1,mux,1616.16,1617.84
spare_x5_y5,5,5,spare_x5_y5_nand,sg13g2_nand2_1,nand,1624.32,1614.06
spare_x5_y5,5,5,spare_x5_y5_nor,sg13g2_nor2_1,nor,1627.20,1617.84
spare_x5_y5,5,5,spare_x5_y5_aoi,sg13g2_a21oi_1,aoi,1630.56,1614.06
spare_x5_y5,5,5,spare_x5_y5_tie_0,sg13g2_tielo,tie,1587.36,1614.06
spare_x5_y5,5,5,spare_x5_y5_tie_1,sg13g2_tielo,tie,1604.64,1617.84
spare_x5_y6,5,6,spare_x5_y6_flop,sg13g2_dfrbp_1,flop,1602.24,1829.52
spare_x5_y6,5,6,spare_x5_y6_mux,sg13g2_mux2_1,mux,1615.68,1833.30
spare_x5_y6,5,6,spare_x5_y6_nand,sg13g2_nand2_1,nand,1620.48,1829.52
spare_x5_y6,5,6,spare_x5_y6_nor,sg13g2_nor2_1,nor,1623.36,1829.52
spare_x5_y6,5,6,spare_x5_y6_aoi,sg13g2_a21oi_1,aoi,1626.24,1829.52
spare_x5_y6,5,6,spare_x5_y6_tie_0,sg13g2_tielo,tie,1596.48,1829.52
spare_x5_y6,5,6,spare_x5_y6_tie_1,sg13g2_tielo,tie,1599.36,1829.52
spare_x5_y7,5,7,spare_x5_y7_flop,sg13g2_dfrbp_1,flop,1604.16,2048.76
spare_x5_y7,5,7,spare_x5_y7_mux,sg13g2_mux2_1,mux,1616.16,2052.54
spare_x5_y7,5,7,spare_x5_y7_nand,sg13g2_nand2_1,nand,1620.00,2048.76
spare_x5_y7,5,7,spare_x5_y7_nor,sg13g2_nor2_1,nor,1622.88,2048.76
spare_x5_y7,5,7,spare_x5_y7_aoi,sg13g2_a21oi_1,aoi,1625.76,2048.76
spare_x5_y7,5,7,spare_x5_y7_tie_0,sg13g2_tielo,tie,1594.56,2048.76
spare_x5_y7,5,7,spare_x5_y7_tie_1,sg13g2_tielo,tie,1597.44,2048.76
spare_x5_y8,5,8,spare_x5_y8_flop,sg13g2_dfrbp_1,flop,1592.64,2162.16
spare_x5_y8,5,8,spare_x5_y8_mux,sg13g2_mux2_1,mux,1615.20,2158.38
spare_x5_y8,5,8,spare_x5_y8_nand,sg13g2_nand2_1,nand,1624.80,2158.38
spare_x5_y8,5,8,spare_x5_y8_nor,sg13g2_nor2_1,nor,1627.68,2158.38
spare_x5_y8,5,8,spare_x5_y8_aoi,sg13g2_a21oi_1,aoi,1630.56,2158.38
spare_x5_y8,5,8,spare_x5_y8_tie_0,sg13g2_tielo,tie,1598.40,2158.38
spare_x5_y8,5,8,spare_x5_y8_tie_1,sg13g2_tielo,tie,1601.28,2158.38
spare_x6_y0,6,0,spare_x6_y0_flop,sg13g2_dfrbp_1,flop,1821.12,612.36
spare_x6_y0,6,0,spare_x6_y0_mux,sg13g2_mux2_1,mux,1837.92,616.14
spare_x6_y0,6,0,spare_x6_y0_nand,sg13g2_nand2_1,nand,1842.72,612.36
spare_x6_y0,6,0,spare_x6_y0_nor,sg13g2_nor2_1,nor,1845.60,612.36
spare_x6_y0,6,0,spare_x6_y0_aoi,sg13g2_a21oi_1,aoi,1848.48,612.36
spare_x6_y0,6,0,spare_x6_y0_tie_0,sg13g2_tielo,tie,1818.24,612.36
spare_x6_y0,6,0,spare_x6_y0_tie_1,sg13g2_tielo,tie,1824.96,616.14
spare_x6_y1,6,1,spare_x6_y1_flop,sg13g2_dfrbp_1,flop,1823.52,718.20
spare_x6_y1,6,1,spare_x6_y1_mux,sg13g2_mux2_1,mux,1841.76,714.42
spare_x6_y1,6,1,spare_x6_y1_nand,sg13g2_nand2_1,nand,1838.88,718.20
spare_x6_y1,6,1,spare_x6_y1_nor,sg13g2_nor2_1,nor,1845.12,721.98
spare_x6_y1,6,1,spare_x6_y1_aoi,sg13g2_a21oi_1,aoi,1848.00,721.98
spare_x6_y1,6,1,spare_x6_y1_tie_0,sg13g2_tielo,tie,1817.28,718.20
spare_x6_y1,6,1,spare_x6_y1_tie_1,sg13g2_tielo,tie,1822.56,721.98
spare_x6_y2,6,2,spare_x6_y2_flop,sg13g2_dfrbp_1,flop,1824.00,945.00
spare_x6_y2,6,2,spare_x6_y2_mux,sg13g2_mux2_1,mux,1838.88,945.00
spare_x6_y2,6,2,spare_x6_y2_nand,sg13g2_nand2_1,nand,1835.04,948.78
spare_x6_y2,6,2,spare_x6_y2_nor,sg13g2_nor2_1,nor,1847.52,948.78
spare_x6_y2,6,2,spare_x6_y2_aoi,sg13g2_a21oi_1,aoi,1852.80,948.78
spare_x6_y2,6,2,spare_x6_y2_tie_0,sg13g2_tielo,tie,1821.12,945.00
spare_x6_y2,6,2,spare_x6_y2_tie_1,sg13g2_tielo,tie,1822.08,948.78
spare_x6_y3,6,3,spare_x6_y3_flop,sg13g2_dfrbp_1,flop,1820.64,1164.24
spare_x6_y3,6,3,spare_x6_y3_mux,sg13g2_mux2_1,mux,1838.88,1160.46
spare_x6_y3,6,3,spare_x6_y3_nand,sg13g2_nand2_1,nand,1844.64,1164.24
spare_x6_y3,6,3,spare_x6_y3_nor,sg13g2_nor2_1,nor,1845.60,1160.46
spare_x6_y3,6,3,spare_x6_y3_aoi,sg13g2_a21oi_1,aoi,1848.48,1160.46
spare_x6_y3,6,3,spare_x6_y3_tie_0,sg13g2_tielo,tie,1817.28,1160.46
spare_x6_y3,6,3,spare_x6_y3_tie_1,sg13g2_tielo,tie,1820.16,1160.46
spare_x6_y4,6,4,spare_x6_y4_flop,sg13g2_dfrbp_1,flop,1820.16,1557.36
spare_x6_y4,6,4,spare_x6_y4_mux,sg13g2_mux2_1,mux,1839.36,1561.14
spare_x6_y4,6,4,spare_x6_y4_nand,sg13g2_nand2_1,nand,1842.72,1557.36
spare_x6_y4,6,4,spare_x6_y4_nor,sg13g2_nor2_1,nor,1843.68,1564.92
spare_x6_y4,6,4,spare_x6_y4_aoi,sg13g2_a21oi_1,aoi,1848.00,1561.14
spare_x6_y4,6,4,spare_x6_y4_tie_0,sg13g2_tielo,tie,1813.44,1564.92
spare_x6_y4,6,4,spare_x6_y4_tie_1,sg13g2_tielo,tie,1819.68,1561.14
spare_x6_y5,6,5,spare_x6_y5_flop,sg13g2_dfrbp_1,flop,1822.56,1610.28
spare_x6_y5,6,5,spare_x6_y5_mux,sg13g2_mux2_1,mux,1837.44,1610.28
spare_x6_y5,6,5,spare_x6_y5_nand,sg13g2_nand2_1,nand,1843.20,1610.28
spare_x6_y5,6,5,spare_x6_y5_nor,sg13g2_nor2_1,nor,1846.08,1610.28
spare_x6_y5,6,5,spare_x6_y5_aoi,sg13g2_a21oi_1,aoi,1852.32,1610.28
spare_x6_y5,6,5,spare_x6_y5_tie_0,sg13g2_tielo,tie,1816.80,1610.28
spare_x6_y5,6,5,spare_x6_y5_tie_1,sg13g2_tielo,tie,1819.68,1610.28
spare_x6_y6,6,6,spare_x6_y6_flop,sg13g2_dfrbp_1,flop,1824.00,1829.52
spare_x6_y6,6,6,spare_x6_y6_mux,sg13g2_mux2_1,mux,1838.88,1829.52
spare_x6_y6,6,6,spare_x6_y6_nand,sg13g2_nand2_1,nand,1842.72,1825.74
spare_x6_y6,6,6,spare_x6_y6_nor,sg13g2_nor2_1,nor,1844.64,1829.52
spare_x6_y6,6,6,spare_x6_y6_aoi,sg13g2_a21oi_1,aoi,1847.52,1829.52
spare_x6_y6,6,6,spare_x6_y6_tie_0,sg13g2_tielo,tie,1818.24,1829.52
spare_x6_y6,6,6,spare_x6_y6_tie_1,sg13g2_tielo,tie,1821.12,1829.52
spare_x6_y7,6,7,spare_x6_y7_flop,sg13g2_dfrbp_1,flop,1823.04,2052.54
spare_x6_y7,6,7,spare_x6_y7_mux,sg13g2_mux2_1,mux,1837.92,2052.54
spare_x6_y7,6,7,spare_x6_y7_nand,sg13g2_nand2_1,nand,1843.68,2052.54
spare_x6_y7,6,7,spare_x6_y7_nor,sg13g2_nor2_1,nor,1846.56,2052.54
spare_x6_y7,6,7,spare_x6_y7_aoi,sg13g2_a21oi_1,aoi,1849.44,2052.54
spare_x6_y7,6,7,spare_x6_y7_tie_0,sg13g2_tielo,tie,1819.20,2044.98
spare_x6_y7,6,7,spare_x6_y7_tie_1,sg13g2_tielo,tie,1824.48,2048.76
spare_x6_y8,6,8,spare_x6_y8_flop,sg13g2_dfrbp_1,flop,1823.04,2165.94
spare_x6_y8,6,8,spare_x6_y8_mux,sg13g2_mux2_1,mux,1838.88,2158.38
spare_x6_y8,6,8,spare_x6_y8_nand,sg13g2_nand2_1,nand,1844.64,2158.38
spare_x6_y8,6,8,spare_x6_y8_nor,sg13g2_nor2_1,nor,1847.52,2158.38
spare_x6_y8,6,8,spare_x6_y8_aoi,sg13g2_a21oi_1,aoi,1850.40,2158.38
spare_x6_y8,6,8,spare_x6_y8_tie_0,sg13g2_tielo,tie,1820.64,2158.38
spare_x6_y8,6,8,spare_x6_y8_tie_1,sg13g2_tielo,tie,1824.00,2162.16
spare_x7_y0,7,0,spare_x7_y0_flop,sg13g2_dfrbp_1,flop,2043.36,616.14
spare_x7_y0,7,0,spare_x7_y0_mux,sg13g2_mux2_1,mux,2058.24,619.92
spare_x7_y0,7,0,spare_x7_y0_nand,sg13g2_nand2_1,nand,2063.52,616.14
spare_x7_y0,7,0,spare_x7_y0_nor,sg13g2_nor2_1,nor,2068.80,619.92
spare_x7_y0,7,0,spare_x7_y0_aoi,sg13g2_a21oi_1,aoi,2066.40,616.14
spare_x7_y0,7,0,spare_x7_y0_tie_0,sg13g2_tielo,tie,2041.44,612.36
spare_x7_y0,7,0,spare_x7_y0_tie_1,sg13g2_tielo,tie,2044.32,612.36
spare_x7_y1,7,1,spare_x7_y1_flop,sg13g2_dfrbp_1,flop,2046.72,718.20
spare_x7_y1,7,1,spare_x7_y1_mux,sg13g2_mux2_1,mux,2057.76,714.42
spare_x7_y1,7,1,spare_x7_y1_nand,sg13g2_nand2_1,nand,2062.56,718.20
spare_x7_y1,7,1,spare_x7_y1_nor,sg13g2_nor2_1,nor,2065.92,714.42
spare_x7_y1,7,1,spare_x7_y1_aoi,sg13g2_a21oi_1,aoi,2069.28,714.42
spare_x7_y1,7,1,spare_x7_y1_tie_0,sg13g2_tielo,tie,2040.96,718.20
spare_x7_y1,7,1,spare_x7_y1_tie_1,sg13g2_tielo,tie,2043.84,718.20
spare_x7_y2,7,2,spare_x7_y2_flop,sg13g2_dfrbp_1,flop,2045.76,945.00
spare_x7_y2,7,2,spare_x7_y2_mux,sg13g2_mux2_1,mux,2060.64,945.00
spare_x7_y2,7,2,spare_x7_y2_nand,sg13g2_nand2_1,nand,2064.48,948.78
spare_x7_y2,7,2,spare_x7_y2_nor,sg13g2_nor2_1,nor,2066.40,945.00
spare_x7_y2,7,2,spare_x7_y2_aoi,sg13g2_a21oi_1,aoi,2069.28,945.00
spare_x7_y2,7,2,spare_x7_y2_tie_0,sg13g2_tielo,tie,2040.00,945.00
spare_x7_y2,7,2,spare_x7_y2_tie_1,sg13g2_tielo,tie,2042.88,945.00
spare_x7_y3,7,3,spare_x7_y3_flop,sg13g2_dfrbp_1,flop,2046.72,1160.46
spare_x7_y3,7,3,spare_x7_y3_mux,sg13g2_mux2_1,mux,2060.16,1164.24
spare_x7_y3,7,3,spare_x7_y3_nand,sg13g2_nand2_1,nand,2065.44,1160.46
spare_x7_y3,7,3,spare_x7_y3_nor,sg13g2_nor2_1,nor,2071.20,1160.46
spare_x7_y3,7,3,spare_x7_y3_aoi,sg13g2_a21oi_1,aoi,2068.80,1164.24
spare_x7_y3,7,3,spare_x7_y3_tie_0,sg13g2_tielo,tie,2037.12,1164.24
spare_x7_y3,7,3,spare_x7_y3_tie_1,sg13g2_tielo,tie,2042.88,1164.24
spare_x7_y4,7,4,spare_x7_y4_flop,sg13g2_dfrbp_1,flop,2045.76,1557.36
spare_x7_y4,7,4,spare_x7_y4_mux,sg13g2_mux2_1,mux,2060.64,1557.36
spare_x7_y4,7,4,spare_x7_y4_nand,sg13g2_nand2_1,nand,2063.04,1561.14
spare_x7_y4,7,4,spare_x7_y4_nor,sg13g2_nor2_1,nor,2065.92,1561.14
spare_x7_y4,7,4,spare_x7_y4_aoi,sg13g2_a21oi_1,aoi,2068.80,1557.36
spare_x7_y4,7,4,spare_x7_y4_tie_0,sg13g2_tielo,tie,2042.88,1557.36
spare_x7_y4,7,4,spare_x7_y4_tie_1,sg13g2_tielo,tie,2044.32,1561.14
spare_x7_y5,7,5,spare_x7_y5_flop,sg13g2_dfrbp_1,flop,2046.72,1610.28
spare_x7_y5,7,5,spare_x7_y5_mux,sg13g2_mux2_1,mux,2059.68,1614.06
spare_x7_y5,7,5,spare_x7_y5_nand,sg13g2_nand2_1,nand,2063.52,1610.28
spare_x7_y5,7,5,spare_x7_y5_nor,sg13g2_nor2_1,nor,2066.40,1610.28
spare_x7_y5,7,5,spare_x7_y5_aoi,sg13g2_a21oi_1,aoi,2069.28,1610.28
spare_x7_y5,7,5,spare_x7_y5_tie_0,sg13g2_tielo,tie,2040.96,1610.28
spare_x7_y5,7,5,spare_x7_y5_tie_1,sg13g2_tielo,tie,2043.84,1610.28
spare_x7_y6,7,6,spare_x7_y6_flop,sg13g2_dfrbp_1,flop,2046.72,1833.30
spare_x7_y6,7,6,spare_x7_y6_mux,sg13g2_mux2_1,mux,2061.60,1833.30
spare_x7_y6,7,6,spare_x7_y6_nand,sg13g2_nand2_1,nand,2064.48,1825.74
spare_x7_y6,7,6,spare_x7_y6_nor,sg13g2_nor2_1,nor,2067.36,1825.74
spare_x7_y6,7,6,spare_x7_y6_aoi,sg13g2_a21oi_1,aoi,2070.24,1825.74
spare_x7_y6,7,6,spare_x7_y6_tie_0,sg13g2_tielo,tie,2040.48,1829.52
spare_x7_y6,7,6,spare_x7_y6_tie_1,sg13g2_tielo,tie,2043.36,1825.74
spare_x7_y7,7,7,spare_x7_y7_flop,sg13g2_dfrbp_1,flop,2044.32,2048.76
spare_x7_y7,7,7,spare_x7_y7_mux,sg13g2_mux2_1,mux,2059.20,2048.76
spare_x7_y7,7,7,spare_x7_y7_nand,sg13g2_nand2_1,nand,2064.96,2048.76
spare_x7_y7,7,7,spare_x7_y7_nor,sg13g2_nor2_1,nor,2065.92,2044.98
spare_x7_y7,7,7,spare_x7_y7_aoi,sg13g2_a21oi_1,aoi,2068.80,2044.98
spare_x7_y7,7,7,spare_x7_y7_tie_0,sg13g2_tielo,tie,2041.44,2048.76
spare_x7_y7,7,7,spare_x7_y7_tie_1,sg13g2_tielo,tie,2043.84,2052.54
spare_x7_y8,7,8,spare_x7_y8_flop,sg13g2_dfrbp_1,flop,2045.76,2275.56
spare_x7_y8,7,8,spare_x7_y8_mux,sg13g2_mux2_1,mux,2060.64,2275.56
spare_x7_y8,7,8,spare_x7_y8_nand,sg13g2_nand2_1,nand,2064.48,2271.78
spare_x7_y8,7,8,spare_x7_y8_nor,sg13g2_nor2_1,nor,2066.40,2275.56
spare_x7_y8,7,8,spare_x7_y8_aoi,sg13g2_a21oi_1,aoi,2069.28,2275.56
spare_x7_y8,7,8,spare_x7_y8_tie_0,sg13g2_tielo,tie,2040.00,2275.56
spare_x7_y8,7,8,spare_x7_y8_tie_1,sg13g2_tielo,tie,2042.88,2275.56
spare_x8_y0,8,0,spare_x8_y0_flop,sg13g2_dfrbp_1,flop,2267.52,623.70
spare_x8_y0,8,0,spare_x8_y0_mux,sg13g2_mux2_1,mux,2276.64,616.14
spare_x8_y0,8,0,spare_x8_y0_nand,sg13g2_nand2_1,nand,2286.24,616.14
spare_x8_y0,8,0,spare_x8_y0_nor,sg13g2_nor2_1,nor,2291.52,612.36
spare_x8_y0,8,0,spare_x8_y0_aoi,sg13g2_a21oi_1,aoi,2294.40,612.36
spare_x8_y0,8,0,spare_x8_y0_tie_0,sg13g2_tielo,tie,2261.28,623.70
spare_x8_y0,8,0,spare_x8_y0_tie_1,sg13g2_tielo,tie,2266.56,616.14
spare_x8_y1,8,1,spare_x8_y1_flop,sg13g2_dfrbp_1,flop,2268.48,718.20
spare_x8_y1,8,1,spare_x8_y1_mux,sg13g2_mux2_1,mux,2281.44,714.42
spare_x8_y1,8,1,spare_x8_y1_nand,sg13g2_nand2_1,nand,2285.28,718.20
spare_x8_y1,8,1,spare_x8_y1_nor,sg13g2_nor2_1,nor,2288.16,718.20
spare_x8_y1,8,1,spare_x8_y1_aoi,sg13g2_a21oi_1,aoi,2291.04,718.20
spare_x8_y1,8,1,spare_x8_y1_tie_0,sg13g2_tielo,tie,2262.72,718.20
spare_x8_y1,8,1,spare_x8_y1_tie_1,sg13g2_tielo,tie,2265.60,718.20
spare_x8_y2,8,2,spare_x8_y2_flop,sg13g2_dfrbp_1,flop,2267.04,941.22
spare_x8_y2,8,2,spare_x8_y2_mux,sg13g2_mux2_1,mux,2281.92,941.22
spare_x8_y2,8,2,spare_x8_y2_nand,sg13g2_nand2_1,nand,2287.68,941.22
spare_x8_y2,8,2,spare_x8_y2_nor,sg13g2_nor2_1,nor,2289.12,945.00
spare_x8_y2,8,2,spare_x8_y2_aoi,sg13g2_a21oi_1,aoi,2292.00,945.00
spare_x8_y2,8,2,spare_x8_y2_tie_0,sg13g2_tielo,tie,2261.28,941.22
spare_x8_y2,8,2,spare_x8_y2_tie_1,sg13g2_tielo,tie,2264.16,941.22
spare_x8_y3,8,3,spare_x8_y3_flop,sg13g2_dfrbp_1,flop,2268.48,1164.24
spare_x8_y3,8,3,spare_x8_y3_mux,sg13g2_mux2_1,mux,2281.44,1168.02
spare_x8_y3,8,3,spare_x8_y3_nand,sg13g2_nand2_1,nand,2285.28,1164.24
spare_x8_y3,8,3,spare_x8_y3_nor,sg13g2_nor2_1,nor,2288.16,1164.24
spare_x8_y3,8,3,spare_x8_y3_aoi,sg13g2_a21oi_1,aoi,2291.04,1164.24
spare_x8_y3,8,3,spare_x8_y3_tie_0,sg13g2_tielo,tie,2262.72,1164.24
spare_x8_y3,8,3,spare_x8_y3_tie_1,sg13g2_tielo,tie,2265.60,1164.24
spare_x8_y4,8,4,spare_x8_y4_flop,sg13g2_dfrbp_1,flop,2268.48,1383.48
spare_x8_y4,8,4,spare_x8_y4_mux,sg13g2_mux2_1,mux,2281.44,1379.70
spare_x8_y4,8,4,spare_x8_y4_nand,sg13g2_nand2_1,nand,2285.28,1383.48
spare_x8_y4,8,4,spare_x8_y4_nor,sg13g2_nor2_1,nor,2288.16,1383.48
spare_x8_y4,8,4,spare_x8_y4_aoi,sg13g2_a21oi_1,aoi,2291.04,1383.48
spare_x8_y4,8,4,spare_x8_y4_tie_0,sg13g2_tielo,tie,2262.72,1383.48
spare_x8_y4,8,4,spare_x8_y4_tie_1,sg13g2_tielo,tie,2265.60,1383.48
spare_x8_y5,8,5,spare_x8_y5_flop,sg13g2_dfrbp_1,flop,2268.48,1610.28
spare_x8_y5,8,5,spare_x8_y5_mux,sg13g2_mux2_1,mux,2281.44,1606.50
spare_x8_y5,8,5,spare_x8_y5_nand,sg13g2_nand2_1,nand,2285.28,1610.28
spare_x8_y5,8,5,spare_x8_y5_nor,sg13g2_nor2_1,nor,2288.16,1610.28
spare_x8_y5,8,5,spare_x8_y5_aoi,sg13g2_a21oi_1,aoi,2291.04,1610.28
spare_x8_y5,8,5,spare_x8_y5_tie_0,sg13g2_tielo,tie,2262.72,1610.28
spare_x8_y5,8,5,spare_x8_y5_tie_1,sg13g2_tielo,tie,2265.60,1610.28
spare_x8_y6,8,6,spare_x8_y6_flop,sg13g2_dfrbp_1,flop,2268.48,1829.52
spare_x8_y6,8,6,spare_x8_y6_mux,sg13g2_mux2_1,mux,2281.44,1825.74
spare_x8_y6,8,6,spare_x8_y6_nand,sg13g2_nand2_1,nand,2285.28,1829.52
spare_x8_y6,8,6,spare_x8_y6_nor,sg13g2_nor2_1,nor,2288.16,1829.52
spare_x8_y6,8,6,spare_x8_y6_aoi,sg13g2_a21oi_1,aoi,2291.04,1829.52
spare_x8_y6,8,6,spare_x8_y6_tie_0,sg13g2_tielo,tie,2262.72,1829.52
spare_x8_y6,8,6,spare_x8_y6_tie_1,sg13g2_tielo,tie,2265.60,1829.52
spare_x8_y7,8,7,spare_x8_y7_flop,sg13g2_dfrbp_1,flop,2268.48,2048.76
spare_x8_y7,8,7,spare_x8_y7_mux,sg13g2_mux2_1,mux,2281.44,2044.98
spare_x8_y7,8,7,spare_x8_y7_nand,sg13g2_nand2_1,nand,2285.28,2048.76
spare_x8_y7,8,7,spare_x8_y7_nor,sg13g2_nor2_1,nor,2288.16,2048.76
spare_x8_y7,8,7,spare_x8_y7_aoi,sg13g2_a21oi_1,aoi,2291.04,2048.76
spare_x8_y7,8,7,spare_x8_y7_tie_0,sg13g2_tielo,tie,2262.72,2048.76
spare_x8_y7,8,7,spare_x8_y7_tie_1,sg13g2_tielo,tie,2265.60,2048.76
spare_x8_y8,8,8,spare_x8_y8_flop,sg13g2_dfrbp_1,flop,2268.48,2275.56
spare_x8_y8,8,8,spare_x8_y8_mux,sg13g2_mux2_1,mux,2281.44,2271.78
spare_x8_y8,8,8,spare_x8_y8_nand,sg13g2_nand2_1,nand,2285.28,2275.56
spare_x8_y8,8,8,spare_x8_y8_nor,sg13g2_nor2_1,nor,2288.16,2275.56
spare_x8_y8,8,8,spare_x8_y8_aoi,sg13g2_a21oi_1,aoi,2291.04,2275.56
spare_x8_y8,8,8,spare_x8_y8_tie_0,sg13g2_tielo,tie,2262.72,2275.56
spare_x8_y8,8,8,spare_x8_y8_tie_1,sg13g2_tielo,tie,2265.60,2275.56
