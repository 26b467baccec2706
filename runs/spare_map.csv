group,tile_column,tile_row,cell,master,role,x_um,y_um
spare_x0_y0,0,0,spare_x0_y0_flop,sg13g2_dfrbp_1,flop,483.36,491.40
spare_x0_y0,0,0,spare_x0_y0_mux,sg13g2_mux2_1,mux,496.32,487.62
spare_x0_y0,0,0,spare_x0_y0_nand,sg13g2_nand2_1,nand,500.16,491.40
spare_x0_y0,0,0,spare_x0_y0_nor,sg13g2_nor2_1,nor,503.04,491.40
spare_x0_y0,0,0,spare_x0_y0_aoi,sg13g2_a21oi_1,aoi,505.92,491.40
spare_x0_y0,0,0,spare_x0_y0_tie_0,sg13g2_tielo,tie,477.60,491.40
spare_x0_y0,0,0,spare_x0_y0_tie_1,sg13g2_tielo,tie,480.48,491.40
spare_x0_y1,0,1,spare_x0_y1_flop,sg13g2_dfrbp_1,flop,483.36,687.96
spare_x0_y1,0,1,spare_x0_y1_mux,sg13g2_mux2_1,mux,496.32,684.18
spare_x0_y1,0,1,spare_x0_y1_nand,sg13g2_nand2_1,nand,500.16,687.96
spare_x0_y1,0,1,spare_x0_y1_nor,sg13g2_nor2_1,nor,503.04,687.96
spare_x0_y1,0,1,spare_x0_y1_aoi,sg13g2_a21oi_1,aoi,505.92,687.96
spare_x0_y1,0,1,spare_x0_y1_tie_0,sg13g2_tielo,tie,477.60,687.96
spare_x0_y1,0,1,spare_x0_y1_tie_1,sg13g2_tielo,tie,480.48,687.96
spare_x0_y2,0,2,spare_x0_y2_flop,sg13g2_dfrbp_1,flop,483.36,884.52
spare_x0_y2,0,2,spare_x0_y2_mux,sg13g2_mux2_1,mux,496.32,880.74
spare_x0_y2,0,2,spare_x0_y2_nand,sg13g2_nand2_1,nand,500.16,884.52
spare_x0_y2,0,2,spare_x0_y2_nor,sg13g2_nor2_1,nor,503.04,884.52
spare_x0_y2,0,2,spare_x0_y2_aoi,sg13g2_a21oi_1,aoi,505.92,884.52
spare_x0_y2,0,2,spare_x0_y2_tie_0,sg13g2_tielo,tie,477.60,884.52
spare_x0_y2,0,2,spare_x0_y2_tie_1,sg13g2_tielo,tie,480.48,884.52
spare_x0_y3,0,3,spare_x0_y3_flop,sg13g2_dfrbp_1,flop,483.36,1088.64
spare_x0_y3,0,3,spare_x0_y3_mux,sg13g2_mux2_1,mux,496.32,1084.86
spare_x0_y3,0,3,spare_x0_y3_nand,sg13g2_nand2_1,nand,500.16,1088.64
spare_x0_y3,0,3,spare_x0_y3_nor,sg13g2_nor2_1,nor,503.04,1088.64
spare_x0_y3,0,3,spare_x0_y3_aoi,sg13g2_a21oi_1,aoi,505.92,1088.64
spare_x0_y3,0,3,spare_x0_y3_tie_0,sg13g2_tielo,tie,477.60,1088.64
spare_x0_y3,0,3,spare_x0_y3_tie_1,sg13g2_tielo,tie,480.48,1088.64
spare_x0_y4,0,4,spare_x0_y4_flop,sg13g2_dfrbp_1,flop,482.88,1186.92
spare_x0_y4,0,4,spare_x0_y4_mux,sg13g2_mux2_1,mux,495.84,1183.14
spare_x0_y4,0,4,spare_x0_y4_nand,sg13g2_nand2_1,nand,501.60,1186.92
spare_x0_y4,0,4,spare_x0_y4_nor,sg13g2_nor2_1,nor,504.48,1186.92
spare_x0_y4,0,4,spare_x0_y4_aoi,sg13g2_a21oi_1,aoi,507.36,1186.92
spare_x0_y4,0,4,spare_x0_y4_tie_0,sg13g2_tielo,tie,477.12,1186.92
spare_x0_y4,0,4,spare_x0_y4_tie_1,sg13g2_tielo,tie,480.00,1186.92
spare_x0_y5,0,5,spare_x0_y5_flop,sg13g2_dfrbp_1,flop,481.44,1587.60
spare_x0_y5,0,5,spare_x0_y5_mux,sg13g2_mux2_1,mux,496.32,1587.60
spare_x0_y5,0,5,spare_x0_y5_nand,sg13g2_nand2_1,nand,502.08,1591.38
spare_x0_y5,0,5,spare_x0_y5_nor,sg13g2_nor2_1,nor,503.04,1587.60
spare_x0_y5,0,5,spare_x0_y5_aoi,sg13g2_a21oi_1,aoi,509.28,1587.60
spare_x0_y5,0,5,spare_x0_y5_tie_0,sg13g2_tielo,tie,475.68,1587.60
spare_x0_y5,0,5,spare_x0_y5_tie_1,sg13g2_tielo,tie,478.56,1587.60
spare_x0_y6,0,6,spare_x0_y6_flop,sg13g2_dfrbp_1,flop,483.36,1685.88
spare_x0_y6,0,6,spare_x0_y6_mux,sg13g2_mux2_1,mux,496.32,1682.10
spare_x0_y6,0,6,spare_x0_y6_nand,sg13g2_nand2_1,nand,500.16,1685.88
spare_x0_y6,0,6,spare_x0_y6_nor,sg13g2_nor2_1,nor,503.04,1685.88
spare_x0_y6,0,6,spare_x0_y6_aoi,sg13g2_a21oi_1,aoi,505.92,1685.88
spare_x0_y6,0,6,spare_x0_y6_tie_0,sg13g2_tielo,tie,477.60,1685.88
spare_x0_y6,0,6,spare_x0_y6_tie_1,sg13g2_tielo,tie,480.48,1685.88
spare_x0_y7,0,7,spare_x0_y7_flop,sg13g2_dfrbp_1,flop,478.08,1878.66
spare_x0_y7,0,7,spare_x0_y7_mux,sg13g2_mux2_1,mux,493.92,1886.22
spare_x0_y7,0,7,spare_x0_y7_nand,sg13g2_nand2_1,nand,501.12,1882.44
spare_x0_y7,0,7,spare_x0_y7_nor,sg13g2_nor2_1,nor,504.00,1882.44
spare_x0_y7,0,7,spare_x0_y7_aoi,sg13g2_a21oi_1,aoi,506.88,1882.44
spare_x0_y7,0,7,spare_x0_y7_tie_0,sg13g2_tielo,tie,481.44,1886.22
spare_x0_y7,0,7,spare_x0_y7_tie_1,sg13g2_tielo,tie,477.60,1882.44
spare_x0_y8,0,8,spare_x0_y8_flop,sg13g2_dfrbp_1,flop,483.36,2086.56
spare_x0_y8,0,8,spare_x0_y8_mux,sg13g2_mux2_1,mux,496.32,2082.78
spare_x0_y8,0,8,spare_x0_y8_nand,sg13g2_nand2_1,nand,500.16,2086.56
spare_x0_y8,0,8,spare_x0_y8_nor,sg13g2_nor2_1,nor,503.04,2086.56
spare_x0_y8,0,8,spare_x0_y8_aoi,sg13g2_a21oi_1,aoi,505.92,2086.56
spare_x0_y8,0,8,spare_x0_y8_tie_0,sg13g2_tielo,tie,477.60,2086.56
spare_x0_y8,0,8,spare_x0_y8_tie_1,sg13g2_tielo,tie,480.48,2086.56
spare_x0_y9,0,9,spare_x0_y9_flop,sg13g2_dfrbp_1,flop,485.28,2162.16
spare_x0_y9,0,9,spare_x0_y9_mux,sg13g2_mux2_1,mux,491.52,2158.38
spare_x0_y9,0,9,spare_x0_y9_nand,sg13g2_nand2_1,nand,500.16,2162.16
spare_x0_y9,0,9,spare_x0_y9_nor,sg13g2_nor2_1,nor,503.04,2162.16
spare_x0_y9,0,9,spare_x0_y9_aoi,sg13g2_a21oi_1,aoi,508.80,2162.16
spare_x0_y9,0,9,spare_x0_y9_tie_0,sg13g2_tielo,tie,475.68,2158.38
spare_x0_y9,0,9,spare_x0_y9_tie_1,sg13g2_tielo,tie,482.40,2158.38
spare_x1_y0,1,0,spare_x1_y0_flop,sg13g2_dfrbp_1,flop,683.04,491.40
spare_x1_y0,1,0,spare_x1_y0_mux,sg13g2_mux2_1,mux,696.00,487.62
spare_x1_y0,1,0,spare_x1_y0_nand,sg13g2_nand2_1,nand,699.84,491.40
spare_x1_y0,1,0,spare_x1_y0_nor,sg13g2_nor2_1,nor,702.72,491.40
spare_x1_y0,1,0,spare_x1_y0_aoi,sg13g2_a21oi_1,aoi,705.60,491.40
spare_x1_y0,1,0,spare_x1_y0_tie_0,sg13g2_tielo,tie,677.28,491.40
spare_x1_y0,1,0,spare_x1_y0_tie_1,sg13g2_tielo,tie,680.16,491.40
spare_x1_y1,1,1,spare_x1_y1_flop,sg13g2_dfrbp_1,flop,681.60,687.96
spare_x1_y1,1,1,spare_x1_y1_mux,sg13g2_mux2_1,mux,696.48,687.96
spare_x1_y1,1,1,spare_x1_y1_nand,sg13g2_nand2_1,nand,702.24,687.96
spare_x1_y1,1,1,spare_x1_y1_nor,sg13g2_nor2_1,nor,705.12,687.96
spare_x1_y1,1,1,spare_x1_y1_aoi,sg13g2_a21oi_1,aoi,708.00,687.96
spare_x1_y1,1,1,spare_x1_y1_tie_0,sg13g2_tielo,tie,672.48,687.96
spare_x1_y1,1,1,spare_x1_y1_tie_1,sg13g2_tielo,tie,678.72,687.96
spare_x1_y2,1,2,spare_x1_y2_flop,sg13g2_dfrbp_1,flop,683.52,880.74
spare_x1_y2,1,2,spare_x1_y2_mux,sg13g2_mux2_1,mux,696.48,876.96
spare_x1_y2,1,2,spare_x1_y2_nand,sg13g2_nand2_1,nand,701.28,880.74
spare_x1_y2,1,2,spare_x1_y2_nor,sg13g2_nor2_1,nor,704.16,880.74
spare_x1_y2,1,2,spare_x1_y2_aoi,sg13g2_a21oi_1,aoi,705.60,888.30
spare_x1_y2,1,2,spare_x1_y2_tie_0,sg13g2_tielo,tie,677.28,880.74
spare_x1_y2,1,2,spare_x1_y2_tie_1,sg13g2_tielo,tie,680.16,880.74
spare_x1_y3,1,3,spare_x1_y3_flop,sg13g2_dfrbp_1,flop,683.04,1088.64
spare_x1_y3,1,3,spare_x1_y3_mux,sg13g2_mux2_1,mux,696.00,1084.86
spare_x1_y3,1,3,spare_x1_y3_nand,sg13g2_nand2_1,nand,699.84,1088.64
spare_x1_y3,1,3,spare_x1_y3_nor,sg13g2_nor2_1,nor,702.72,1088.64
spare_x1_y3,1,3,spare_x1_y3_aoi,sg13g2_a21oi_1,aoi,705.60,1088.64
spare_x1_y3,1,3,spare_x1_y3_tie_0,sg13g2_tielo,tie,677.28,1088.64
spare_x1_y3,1,3,spare_x1_y3_tie_1,sg13g2_tielo,tie,680.16,1088.64
spare_x1_y4,1,4,spare_x1_y4_flop,sg13g2_dfrbp_1,flop,681.60,1209.60
spare_x1_y4,1,4,spare_x1_y4_mux,sg13g2_mux2_1,mux,699.36,1209.60
spare_x1_y4,1,4,spare_x1_y4_nand,sg13g2_nand2_1,nand,701.76,1213.38
spare_x1_y4,1,4,spare_x1_y4_nor,sg13g2_nor2_1,nor,704.64,1213.38
spare_x1_y4,1,4,spare_x1_y4_aoi,sg13g2_a21oi_1,aoi,710.40,1213.38
spare_x1_y4,1,4,spare_x1_y4_tie_0,sg13g2_tielo,tie,676.32,1213.38
spare_x1_y4,1,4,spare_x1_y4_tie_1,sg13g2_tielo,tie,675.84,1209.60
spare_x1_y5,1,5,spare_x1_y5_flop,sg13g2_dfrbp_1,flop,678.24,1614.06
spare_x1_y5,1,5,spare_x1_y5_mux,sg13g2_mux2_1,mux,696.48,1614.06
spare_x1_y5,1,5,spare_x1_y5_nand,sg13g2_nand2_1,nand,702.24,1614.06
spare_x1_y5,1,5,spare_x1_y5_nor,sg13g2_nor2_1,nor,705.12,1614.06
spare_x1_y5,1,5,spare_x1_y5_aoi,sg13g2_a21oi_1,aoi,709.44,1614.06
spare_x1_y5,1,5,spare_x1_y5_tie_0,sg13g2_tielo,tie,672.48,1614.06
spare_x1_y5,1,5,spare_x1_y5_tie_1,sg13g2_tielo,tie,675.36,1614.06
spare_x1_y6,1,6,spare_x1_y6_flop,sg13g2_dfrbp_1,flop,681.60,1685.88
spare_x1_y6,1,6,spare_x1_y6_mux,sg13g2_mux2_1,mux,696.00,1689.66
spare_x1_y6,1,6,spare_x1_y6_nand,sg13g2_nand2_1,nand,701.76,1689.66
spare_x1_y6,1,6,spare_x1_y6_nor,sg13g2_nor2_1,nor,704.64,1689.66
spare_x1_y6,1,6,spare_x1_y6_aoi,sg13g2_a21oi_1,aoi,704.64,1678.32
spare_x1_y6,1,6,spare_x1_y6_tie_0,sg13g2_tielo,tie,675.84,1685.88
spare_x1_y6,1,6,spare_x1_y6_tie_1,sg13g2_tielo,tie,678.72,1685.88
spare_x1_y7,1,7,spare_x1_y7_flop,sg13g2_dfrbp_1,flop,679.68,1882.44
spare_x1_y7,1,7,spare_x1_y7_mux,sg13g2_mux2_1,mux,694.56,1882.44
spare_x1_y7,1,7,spare_x1_y7_nand,sg13g2_nand2_1,nand,700.32,1886.22
spare_x1_y7,1,7,spare_x1_y7_nor,sg13g2_nor2_1,nor,703.20,1886.22
spare_x1_y7,1,7,spare_x1_y7_aoi,sg13g2_a21oi_1,aoi,708.00,1882.44
spare_x1_y7,1,7,spare_x1_y7_tie_0,sg13g2_tielo,tie,671.52,1882.44
spare_x1_y7,1,7,spare_x1_y7_tie_1,sg13g2_tielo,tie,674.40,1882.44
spare_x1_y8,1,8,spare_x1_y8_flop,sg13g2_dfrbp_1,flop,678.24,2086.56
spare_x1_y8,1,8,spare_x1_y8_mux,sg13g2_mux2_1,mux,695.52,2082.78
spare_x1_y8,1,8,spare_x1_y8_nand,sg13g2_nand2_1,nand,701.28,2082.78
spare_x1_y8,1,8,spare_x1_y8_nor,sg13g2_nor2_1,nor,704.16,2082.78
spare_x1_y8,1,8,spare_x1_y8_aoi,sg13g2_a21oi_1,aoi,707.04,2082.78
spare_x1_y8,1,8,spare_x1_y8_tie_0,sg13g2_tielo,tie,672.48,2086.56
spare_x1_y8,1,8,spare_x1_y8_tie_1,sg13g2_tielo,tie,675.36,2086.56
spare_x1_y9,1,9,spare_x1_y9_flop,sg13g2_dfrbp_1,flop,682.56,2162.16
spare_x1_y9,1,9,spare_x1_y9_mux,sg13g2_mux2_1,mux,696.48,2165.94
spare_x1_y9,1,9,spare_x1_y9_nand,sg13g2_nand2_1,nand,702.24,2165.94
spare_x1_y9,1,9,spare_x1_y9_nor,sg13g2_nor2_1,nor,705.12,2165.94
spare_x1_y9,1,9,spare_x1_y9_aoi,sg13g2_a21oi_1,aoi,703.20,2158.38
spare_x1_y9,1,9,spare_x1_y9_tie_0,sg13g2_tielo,tie,677.76,2158.38
spare_x1_y9,1,9,spare_x1_y9_tie_1,sg13g2_tielo,tie,680.64,2158.38
spare_x2_y0,2,0,spare_x2_y0_flop,sg13g2_dfrbp_1,flop,775.20,491.40
spare_x2_y0,2,0,spare_x2_y0_mux,sg13g2_mux2_1,mux,788.16,487.62
spare_x2_y0,2,0,spare_x2_y0_nand,sg13g2_nand2_1,nand,793.92,487.62
spare_x2_y0,2,0,spare_x2_y0_nor,sg13g2_nor2_1,nor,793.92,491.40
spare_x2_y0,2,0,spare_x2_y0_aoi,sg13g2_a21oi_1,aoi,796.80,491.40
spare_x2_y0,2,0,spare_x2_y0_tie_0,sg13g2_tielo,tie,769.44,491.40
spare_x2_y0,2,0,spare_x2_y0_tie_1,sg13g2_tielo,tie,772.32,491.40
spare_x2_y1,2,1,spare_x2_y1_flop,sg13g2_dfrbp_1,flop,882.72,687.96
spare_x2_y1,2,1,spare_x2_y1_mux,sg13g2_mux2_1,mux,895.68,684.18
spare_x2_y1,2,1,spare_x2_y1_nand,sg13g2_nand2_1,nand,899.52,687.96
spare_x2_y1,2,1,spare_x2_y1_nor,sg13g2_nor2_1,nor,902.40,687.96
spare_x2_y1,2,1,spare_x2_y1_aoi,sg13g2_a21oi_1,aoi,905.28,687.96
spare_x2_y1,2,1,spare_x2_y1_tie_0,sg13g2_tielo,tie,876.96,687.96
spare_x2_y1,2,1,spare_x2_y1_tie_1,sg13g2_tielo,tie,879.84,687.96
spare_x2_y2,2,2,spare_x2_y2_flop,sg13g2_dfrbp_1,flop,884.64,888.30
spare_x2_y2,2,2,spare_x2_y2_mux,sg13g2_mux2_1,mux,894.24,880.74
spare_x2_y2,2,2,spare_x2_y2_nand,sg13g2_nand2_1,nand,902.88,884.52
spare_x2_y2,2,2,spare_x2_y2_nor,sg13g2_nor2_1,nor,903.36,880.74
spare_x2_y2,2,2,spare_x2_y2_aoi,sg13g2_a21oi_1,aoi,905.76,884.52
spare_x2_y2,2,2,spare_x2_y2_tie_0,sg13g2_tielo,tie,878.88,888.30
spare_x2_y2,2,2,spare_x2_y2_tie_1,sg13g2_tielo,tie,881.76,888.30
spare_x2_y3,2,3,spare_x2_y3_flop,sg13g2_dfrbp_1,flop,881.76,1088.64
spare_x2_y3,2,3,spare_x2_y3_mux,sg13g2_mux2_1,mux,896.64,1088.64
spare_x2_y3,2,3,spare_x2_y3_nand,sg13g2_nand2_1,nand,902.40,1088.64
spare_x2_y3,2,3,spare_x2_y3_nor,sg13g2_nor2_1,nor,903.36,1092.42
spare_x2_y3,2,3,spare_x2_y3_aoi,sg13g2_a21oi_1,aoi,905.28,1088.64
spare_x2_y3,2,3,spare_x2_y3_tie_0,sg13g2_tielo,tie,876.00,1088.64
spare_x2_y3,2,3,spare_x2_y3_tie_1,sg13g2_tielo,tie,878.88,1088.64
spare_x2_y4,2,4,spare_x2_y4_flop,sg13g2_dfrbp_1,flop,881.28,1213.38
spare_x2_y4,2,4,spare_x2_y4_mux,sg13g2_mux2_1,mux,896.16,1213.38
spare_x2_y4,2,4,spare_x2_y4_nand,sg13g2_nand2_1,nand,900.96,1217.16
spare_x2_y4,2,4,spare_x2_y4_nor,sg13g2_nor2_1,nor,902.88,1213.38
spare_x2_y4,2,4,spare_x2_y4_aoi,sg13g2_a21oi_1,aoi,908.64,1213.38
spare_x2_y4,2,4,spare_x2_y4_tie_0,sg13g2_tielo,tie,877.44,1217.16
spare_x2_y4,2,4,spare_x2_y4_tie_1,sg13g2_tielo,tie,875.52,1213.38
spare_x2_y5,2,5,spare_x2_y5_flop,sg13g2_dfrbp_1,flop,879.84,1614.06
spare_x2_y5,2,5,spare_x2_y5_mux,sg13g2_mux2_1,mux,894.72,1614.06
spare_x2_y5,2,5,spare_x2_y5_nand,sg13g2_nand2_1,nand,900.48,1614.06
spare_x2_y5,2,5,spare_x2_y5_nor,sg13g2_nor2_1,nor,903.36,1614.06
spare_x2_y5,2,5,spare_x2_y5_aoi,sg13g2_a21oi_1,aoi,906.24,1614.06
spare_x2_y5,2,5,spare_x2_y5_tie_0,sg13g2_tielo,tie,874.08,1614.06
spare_x2_y5,2,5,spare_x2_y5_tie_1,sg13g2_tielo,tie,876.96,1614.06
spare_x2_y6,2,6,spare_x2_y6_flop,sg13g2_dfrbp_1,flop,882.24,1685.88
spare_x2_y6,2,6,spare_x2_y6_mux,sg13g2_mux2_1,mux,895.20,1689.66
spare_x2_y6,2,6,spare_x2_y6_nand,sg13g2_nand2_1,nand,899.04,1685.88
spare_x2_y6,2,6,spare_x2_y6_nor,sg13g2_nor2_1,nor,901.92,1689.66
spare_x2_y6,2,6,spare_x2_y6_aoi,sg13g2_a21oi_1,aoi,901.92,1685.88
spare_x2_y6,2,6,spare_x2_y6_tie_0,sg13g2_tielo,tie,876.48,1685.88
spare_x2_y6,2,6,spare_x2_y6_tie_1,sg13g2_tielo,tie,879.36,1685.88
spare_x2_y7,2,7,spare_x2_y7_flop,sg13g2_dfrbp_1,flop,882.72,1882.44
spare_x2_y7,2,7,spare_x2_y7_mux,sg13g2_mux2_1,mux,895.68,1878.66
spare_x2_y7,2,7,spare_x2_y7_nand,sg13g2_nand2_1,nand,899.52,1882.44
spare_x2_y7,2,7,spare_x2_y7_nor,sg13g2_nor2_1,nor,902.40,1882.44
spare_x2_y7,2,7,spare_x2_y7_aoi,sg13g2_a21oi_1,aoi,905.28,1882.44
spare_x2_y7,2,7,spare_x2_y7_tie_0,sg13g2_tielo,tie,876.96,1882.44
spare_x2_y7,2,7,spare_x2_y7_tie_1,sg13g2_tielo,tie,879.84,1882.44
spare_x2_y8,2,8,spare_x2_y8_flop,sg13g2_dfrbp_1,flop,882.72,2086.56
spare_x2_y8,2,8,spare_x2_y8_mux,sg13g2_mux2_1,mux,895.68,2082.78
spare_x2_y8,2,8,spare_x2_y8_nand,sg13g2_nand2_1,nand,899.52,2086.56
spare_x2_y8,2,8,spare_x2_y8_nor,sg13g2_nor2_1,nor,902.40,2086.56
spare_x2_y8,2,8,spare_x2_y8_aoi,sg13g2_a21oi_1,aoi,905.28,2086.56
spare_x2_y8,2,8,spare_x2_y8_tie_0,sg13g2_tielo,tie,876.96,2086.56
spare_x2_y8,2,8,spare_x2_y8_tie_1,sg13g2_tielo,tie,879.84,2086.56
spare_x2_y9,2,9,spare_x2_y9_flop,sg13g2_dfrbp_1,flop,884.64,2162.16
spare_x2_y9,2,9,spare_x2_y9_mux,sg13g2_mux2_1,mux,897.60,2165.94
spare_x2_y9,2,9,spare_x2_y9_nand,sg13g2_nand2_1,nand,900.00,2162.16
spare_x2_y9,2,9,spare_x2_y9_nor,sg13g2_nor2_1,nor,903.36,2165.94
spare_x2_y9,2,9,spare_x2_y9_aoi,sg13g2_a21oi_1,aoi,905.76,2162.16
spare_x2_y9,2,9,spare_x2_y9_tie_0,sg13g2_tielo,tie,874.08,2158.38
spare_x2_y9,2,9,spare_x2_y9_tie_1,sg13g2_tielo,tie,876.96,2158.38
spare_x3_y0,3,0,spare_x3_y0_flop,sg13g2_dfrbp_1,flop,1082.88,612.36
spare_x3_y0,3,0,spare_x3_y0_mux,sg13g2_mux2_1,mux,1094.40,616.14
spare_x3_y0,3,0,spare_x3_y0_nand,sg13g2_nand2_1,nand,1102.08,612.36
spare_x3_y0,3,0,spare_x3_y0_nor,sg13g2_nor2_1,nor,1104.96,612.36
spare_x3_y0,3,0,spare_x3_y0_aoi,sg13g2_a21oi_1,aoi,1107.84,612.36
spare_x3_y0,3,0,spare_x3_y0_tie_0,sg13g2_tielo,tie,1073.76,612.36
spare_x3_y0,3,0,spare_x3_y0_tie_1,sg13g2_tielo,tie,1079.52,612.36
spare_x3_y1,3,1,spare_x3_y1_flop,sg13g2_dfrbp_1,flop,1082.40,687.96
spare_x3_y1,3,1,spare_x3_y1_mux,sg13g2_mux2_1,mux,1095.36,684.18
spare_x3_y1,3,1,spare_x3_y1_nand,sg13g2_nand2_1,nand,1099.20,687.96
spare_x3_y1,3,1,spare_x3_y1_nor,sg13g2_nor2_1,nor,1102.08,687.96
spare_x3_y1,3,1,spare_x3_y1_aoi,sg13g2_a21oi_1,aoi,1104.96,687.96
spare_x3_y1,3,1,spare_x3_y1_tie_0,sg13g2_tielo,tie,1076.64,687.96
spare_x3_y1,3,1,spare_x3_y1_tie_1,sg13g2_tielo,tie,1079.52,687.96
spare_x3_y2,3,2,spare_x3_y2_flop,sg13g2_dfrbp_1,flop,1082.40,884.52
spare_x3_y2,3,2,spare_x3_y2_mux,sg13g2_mux2_1,mux,1095.36,880.74
spare_x3_y2,3,2,spare_x3_y2_nand,sg13g2_nand2_1,nand,1099.20,884.52
spare_x3_y2,3,2,spare_x3_y2_nor,sg13g2_nor2_1,nor,1102.08,884.52
spare_x3_y2,3,2,spare_x3_y2_aoi,sg13g2_a21oi_1,aoi,1104.96,884.52
spare_x3_y2,3,2,spare_x3_y2_tie_0,sg13g2_tielo,tie,1076.64,884.52
spare_x3_y2,3,2,spare_x3_y2_tie_1,sg13g2_tielo,tie,1079.52,884.52
spare_x3_y3,3,3,spare_x3_y3_flop,sg13g2_dfrbp_1,flop,1081.92,1088.64
spare_x3_y3,3,3,spare_x3_y3_mux,sg13g2_mux2_1,mux,1093.92,1084.86
spare_x3_y3,3,3,spare_x3_y3_nand,sg13g2_nand2_1,nand,1099.68,1084.86
spare_x3_y3,3,3,spare_x3_y3_nor,sg13g2_nor2_1,nor,1104.96,1084.86
spare_x3_y3,3,3,spare_x3_y3_aoi,sg13g2_a21oi_1,aoi,1104.00,1092.42
spare_x3_y3,3,3,spare_x3_y3_tie_0,sg13g2_tielo,tie,1076.16,1088.64
spare_x3_y3,3,3,spare_x3_y3_tie_1,sg13g2_tielo,tie,1079.04,1088.64
spare_x3_y4,3,4,spare_x3_y4_flop,sg13g2_dfrbp_1,flop,1081.44,1164.24
spare_x3_y4,3,4,spare_x3_y4_mux,sg13g2_mux2_1,mux,1094.40,1160.46
spare_x3_y4,3,4,spare_x3_y4_nand,sg13g2_nand2_1,nand,1103.04,1160.46
spare_x3_y4,3,4,spare_x3_y4_nor,sg13g2_nor2_1,nor,1100.16,1164.24
spare_x3_y4,3,4,spare_x3_y4_aoi,sg13g2_a21oi_1,aoi,1109.28,1164.24
spare_x3_y4,3,4,spare_x3_y4_tie_0,sg13g2_tielo,tie,1079.52,1160.46
spare_x3_y4,3,4,spare_x3_y4_tie_1,sg13g2_tielo,tie,1078.56,1164.24
spare_x3_y5,3,5,spare_x3_y5_flop,sg13g2_dfrbp_1,flop,1080.96,1614.06
spare_x3_y5,3,5,spare_x3_y5_mux,sg13g2_mux2_1,mux,1095.84,1614.06
spare_x3_y5,3,5,spare_x3_y5_nand,sg13g2_nand2_1,nand,1102.08,1617.84
spare_x3_y5,3,5,spare_x3_y5_nor,sg13g2_nor2_1,nor,1105.44,1614.06
spare_x3_y5,3,5,spare_x3_y5_aoi,sg13g2_a21oi_1,aoi,1108.32,1614.06
spare_x3_y5,3,5,spare_x3_y5_tie_0,sg13g2_tielo,tie,1071.84,1614.06
spare_x3_y5,3,5,spare_x3_y5_tie_1,sg13g2_tielo,tie,1078.08,1614.06
spare_x3_y6,3,6,spare_x3_y6_flop,sg13g2_dfrbp_1,flop,1082.40,1685.88
spare_x3_y6,3,6,spare_x3_y6_mux,sg13g2_mux2_1,mux,1095.84,1682.10
spare_x3_y6,3,6,spare_x3_y6_nand,sg13g2_nand2_1,nand,1099.20,1685.88
spare_x3_y6,3,6,spare_x3_y6_nor,sg13g2_nor2_1,nor,1102.08,1685.88
spare_x3_y6,3,6,spare_x3_y6_aoi,sg13g2_a21oi_1,aoi,1104.96,1685.88
spare_x3_y6,3,6,spare_x3_y6_tie_0,sg13g2_tielo,tie,1076.16,1685.88
spare_x3_y6,3,6,spare_x3_y6_tie_1,sg13g2_tielo,tie,1079.04,1685.88
spare_x3_y7,3,7,spare_x3_y7_flop,sg13g2_dfrbp_1,flop,1081.92,1882.44
spare_x3_y7,3,7,spare_x3_y7_mux,sg13g2_mux2_1,mux,1096.80,1882.44
spare_x3_y7,3,7,spare_x3_y7_nand,sg13g2_nand2_1,nand,1100.64,1886.22
spare_x3_y7,3,7,spare_x3_y7_nor,sg13g2_nor2_1,nor,1103.52,1886.22
spare_x3_y7,3,7,spare_x3_y7_aoi,sg13g2_a21oi_1,aoi,1104.96,1882.44
spare_x3_y7,3,7,spare_x3_y7_tie_0,sg13g2_tielo,tie,1073.28,1882.44
spare_x3_y7,3,7,spare_x3_y7_tie_1,sg13g2_tielo,tie,1079.04,1882.44
spare_x3_y8,3,8,spare_x3_y8_flop,sg13g2_dfrbp_1,flop,1082.40,2086.56
spare_x3_y8,3,8,spare_x3_y8_mux,sg13g2_mux2_1,mux,1094.88,2090.34
spare_x3_y8,3,8,spare_x3_y8_nand,sg13g2_nand2_1,nand,1100.64,2090.34
spare_x3_y8,3,8,spare_x3_y8_nor,sg13g2_nor2_1,nor,1098.24,2086.56
spare_x3_y8,3,8,spare_x3_y8_aoi,sg13g2_a21oi_1,aoi,1101.12,2086.56
spare_x3_y8,3,8,spare_x3_y8_tie_0,sg13g2_tielo,tie,1076.16,2082.78
spare_x3_y8,3,8,spare_x3_y8_tie_1,sg13g2_tielo,tie,1079.52,2086.56
spare_x3_y9,3,9,spare_x3_y9_flop,sg13g2_dfrbp_1,flop,1080.48,2162.16
spare_x3_y9,3,9,spare_x3_y9_mux,sg13g2_mux2_1,mux,1095.36,2162.16
spare_x3_y9,3,9,spare_x3_y9_nand,sg13g2_nand2_1,nand,1103.52,2165.94
spare_x3_y9,3,9,spare_x3_y9_nor,sg13g2_nor2_1,nor,1103.52,2162.16
spare_x3_y9,3,9,spare_x3_y9_aoi,sg13g2_a21oi_1,aoi,1106.40,2162.16
spare_x3_y9,3,9,spare_x3_y9_tie_0,sg13g2_tielo,tie,1078.08,2165.94
spare_x3_y9,3,9,spare_x3_y9_tie_1,sg13g2_tielo,tie,1080.96,2165.94
spare_x4_y0,4,0,spare_x4_y0_flop,sg13g2_dfrbp_1,flop,1281.12,612.36
spare_x4_y0,4,0,spare_x4_y0_mux,sg13g2_mux2_1,mux,1294.56,616.14
spare_x4_y0,4,0,spare_x4_y0_nand,sg13g2_nand2_1,nand,1298.88,612.36
spare_x4_y0,4,0,spare_x4_y0_nor,sg13g2_nor2_1,nor,1301.76,612.36
spare_x4_y0,4,0,spare_x4_y0_aoi,sg13g2_a21oi_1,aoi,1304.64,612.36
spare_x4_y0,4,0,spare_x4_y0_tie_0,sg13g2_tielo,tie,1272.48,612.36
spare_x4_y0,4,0,spare_x4_y0_tie_1,sg13g2_tielo,tie,1278.24,612.36
spare_x4_y1,4,1,spare_x4_y1_flop,sg13g2_dfrbp_1,flop,1280.16,687.96
spare_x4_y1,4,1,spare_x4_y1_mux,sg13g2_mux2_1,mux,1296.00,691.74
spare_x4_y1,4,1,spare_x4_y1_nand,sg13g2_nand2_1,nand,1300.80,687.96
spare_x4_y1,4,1,spare_x4_y1_nor,sg13g2_nor2_1,nor,1303.68,687.96
spare_x4_y1,4,1,spare_x4_y1_aoi,sg13g2_a21oi_1,aoi,1306.56,687.96
spare_x4_y1,4,1,spare_x4_y1_tie_0,sg13g2_tielo,tie,1276.32,691.74
spare_x4_y1,4,1,spare_x4_y1_tie_1,sg13g2_tielo,tie,1279.20,691.74
spare_x4_y2,4,2,spare_x4_y2_flop,sg13g2_dfrbp_1,flop,1280.64,884.52
spare_x4_y2,4,2,spare_x4_y2_mux,sg13g2_mux2_1,mux,1295.52,884.52
spare_x4_y2,4,2,spare_x4_y2_nand,sg13g2_nand2_1,nand,1297.92,888.30
spare_x4_y2,4,2,spare_x4_y2_nor,sg13g2_nor2_1,nor,1301.28,884.52
spare_x4_y2,4,2,spare_x4_y2_aoi,sg13g2_a21oi_1,aoi,1304.16,884.52
spare_x4_y2,4,2,spare_x4_y2_tie_0,sg13g2_tielo,tie,1274.88,884.52
spare_x4_y2,4,2,spare_x4_y2_tie_1,sg13g2_tielo,tie,1277.76,884.52
spare_x4_y3,4,3,spare_x4_y3_flop,sg13g2_dfrbp_1,flop,1281.12,1092.42
spare_x4_y3,4,3,spare_x4_y3_mux,sg13g2_mux2_1,mux,1293.12,1088.64
spare_x4_y3,4,3,spare_x4_y3_nand,sg13g2_nand2_1,nand,1301.76,1088.64
spare_x4_y3,4,3,spare_x4_y3_nor,sg13g2_nor2_1,nor,1301.28,1092.42
spare_x4_y3,4,3,spare_x4_y3_aoi,sg13g2_a21oi_1,aoi,1304.64,1088.64
spare_x4_y3,4,3,spare_x4_y3_tie_0,sg13g2_tielo,tie,1277.28,1084.86
spare_x4_y3,4,3,spare_x4_y3_tie_1,sg13g2_tielo,tie,1280.16,1084.86
spare_x4_y4,4,4,spare_x4_y4_flop,sg13g2_dfrbp_1,flop,1282.56,1160.46
spare_x4_y4,4,4,spare_x4_y4_mux,sg13g2_mux2_1,mux,1293.12,1164.24
spare_x4_y4,4,4,spare_x4_y4_nand,sg13g2_nand2_1,nand,1299.84,1160.46
spare_x4_y4,4,4,spare_x4_y4_nor,sg13g2_nor2_1,nor,1305.60,1160.46
spare_x4_y4,4,4,spare_x4_y4_aoi,sg13g2_a21oi_1,aoi,1311.84,1164.24
spare_x4_y4,4,4,spare_x4_y4_tie_0,sg13g2_tielo,tie,1274.40,1164.24
spare_x4_y4,4,4,spare_x4_y4_tie_1,sg13g2_tielo,tie,1274.40,1160.46
spare_x4_y5,4,5,spare_x4_y5_flop,sg13g2_dfrbp_1,flop,1277.28,1614.06
spare_x4_y5,4,5,spare_x4_y5_mux,sg13g2_mux2_1,mux,1296.96,1614.06
spare_x4_y5,4,5,spare_x4_y5_nand,sg13g2_nand2_1,nand,1301.28,1617.84
spare_x4_y5,4,5,spare_x4_y5_nor,sg13g2_nor2_1,nor,1302.72,1614.06
spare_x4_y5,4,5,spare_x4_y5_aoi,sg13g2_a21oi_1,aoi,1305.60,1614.06
spare_x4_y5,4,5,spare_x4_y5_tie_0,sg13g2_tielo,tie,1271.52,1614.06
spare_x4_y5,4,5,spare_x4_y5_tie_1,sg13g2_tielo,tie,1274.40,1614.06
spare_x4_y6,4,6,spare_x4_y6_flop,sg13g2_dfrbp_1,flop,1281.12,1685.88
spare_x4_y6,4,6,spare_x4_y6_mux,sg13g2_mux2_1,mux,1296.00,1685.88
spare_x4_y6,4,6,spare_x4_y6_nand,sg13g2_nand2_1,nand,1299.36,1682.10
spare_x4_y6,4,6,spare_x4_y6_nor,sg13g2_nor2_1,nor,1302.24,1682.10
spare_x4_y6,4,6,spare_x4_y6_aoi,sg13g2_a21oi_1,aoi,1301.76,1685.88
spare_x4_y6,4,6,spare_x4_y6_tie_0,sg13g2_tielo,tie,1275.36,1685.88
spare_x4_y6,4,6,spare_x4_y6_tie_1,sg13g2_tielo,tie,1278.24,1685.88
spare_x4_y7,4,7,spare_x4_y7_flop,sg13g2_dfrbp_1,flop,1280.64,1878.66
spare_x4_y7,4,7,spare_x4_y7_mux,sg13g2_mux2_1,mux,1295.52,1886.22
spare_x4_y7,4,7,spare_x4_y7_nand,sg13g2_nand2_1,nand,1301.76,1882.44
spare_x4_y7,4,7,spare_x4_y7_nor,sg13g2_nor2_1,nor,1302.24,1886.22
spare_x4_y7,4,7,spare_x4_y7_aoi,sg13g2_a21oi_1,aoi,1304.64,1882.44
spare_x4_y7,4,7,spare_x4_y7_tie_0,sg13g2_tielo,tie,1276.80,1886.22
spare_x4_y7,4,7,spare_x4_y7_tie_1,sg13g2_tielo,tie,1277.76,1882.44
spare_x4_y8,4,8,spare_x4_y8_flop,sg13g2_dfrbp_1,flop,1280.16,2090.34
spare_x4_y8,4,8,spare_x4_y8_mux,sg13g2_mux2_1,mux,1295.04,2090.34
spare_x4_y8,4,8,spare_x4_y8_nand,sg13g2_nand2_1,nand,1300.80,2090.34
spare_x4_y8,4,8,spare_x4_y8_nor,sg13g2_nor2_1,nor,1303.68,2090.34
spare_x4_y8,4,8,spare_x4_y8_aoi,sg13g2_a21oi_1,aoi,1306.56,2090.34
spare_x4_y8,4,8,spare_x4_y8_tie_0,sg13g2_tielo,tie,1274.40,2090.34
spare_x4_y8,4,8,spare_x4_y8_tie_1,sg13g2_tielo,tie,1277.28,2090.34
spare_x4_y9,4,9,spare_x4_y9_flop,sg13g2_dfrbp_1,flop,1280.16,2158.38
spare_x4_y9,4,9,spare_x4_y9_mux,sg13g2_mux2_1,mux,1294.56,2165.94
spare_x4_y9,4,9,spare_x4_y9_nand,sg13g2_nand2_1,nand,1294.08,2150.82
spare_x4_y9,4,9,spare_x4_y9_nor,sg13g2_nor2_1,nor,1301.28,2158.38
spare_x4_y9,4,9,spare_x4_y9_aoi,sg13g2_a21oi_1,aoi,1307.52,2158.38
spare_x4_y9,4,9,spare_x4_y9_tie_0,sg13g2_tielo,tie,1277.76,2165.94
spare_x4_y9,4,9,spare_x4_y9_tie_1,sg13g2_tielo,tie,1280.64,2165.94
spare_x5_y0,5,0,spare_x5_y0_flop,sg13g2_dfrbp_1,flop,1478.88,612.36
spare_x5_y0,5,0,spare_x5_y0_mux,sg13g2_mux2_1,mux,1493.76,612.36
spare_x5_y0,5,0,spare_x5_y0_nand,sg13g2_nand2_1,nand,1499.52,612.36
spare_x5_y0,5,0,spare_x5_y0_nor,sg13g2_nor2_1,nor,1502.40,612.36
spare_x5_y0,5,0,spare_x5_y0_aoi,sg13g2_a21oi_1,aoi,1508.16,612.36
spare_x5_y0,5,0,spare_x5_y0_tie_0,sg13g2_tielo,tie,1476.00,612.36
spare_x5_y0,5,0,spare_x5_y0_tie_1,sg13g2_tielo,tie,1479.84,616.14
spare_x5_y1,5,1,spare_x5_y1_flop,sg13g2_dfrbp_1,flop,1479.84,687.96
spare_x5_y1,5,1,spare_x5_y1_mux,sg13g2_mux2_1,mux,1494.72,687.96
spare_x5_y1,5,1,spare_x5_y1_nand,sg13g2_nand2_1,nand,1500.48,687.96
spare_x5_y1,5,1,spare_x5_y1_nor,sg13g2_nor2_1,nor,1503.36,687.96
spare_x5_y1,5,1,spare_x5_y1_aoi,sg13g2_a21oi_1,aoi,1506.24,687.96
spare_x5_y1,5,1,spare_x5_y1_tie_0,sg13g2_tielo,tie,1474.08,687.96
spare_x5_y1,5,1,spare_x5_y1_tie_1,sg13g2_tielo,tie,1476.96,687.96
spare_x5_y2,5,2,spare_x5_y2_flop,sg13g2_dfrbp_1,flop,1481.28,884.52
spare_x5_y2,5,2,spare_x5_y2_mux,sg13g2_mux2_1,mux,1490.88,888.30
spare_x5_y2,5,2,spare_x5_y2_nand,sg13g2_nand2_1,nand,1498.56,884.52
spare_x5_y2,5,2,spare_x5_y2_nor,sg13g2_nor2_1,nor,1501.44,884.52
spare_x5_y2,5,2,spare_x5_y2_aoi,sg13g2_a21oi_1,aoi,1504.32,884.52
spare_x5_y2,5,2,spare_x5_y2_tie_0,sg13g2_tielo,tie,1479.36,888.30
spare_x5_y2,5,2,spare_x5_y2_tie_1,sg13g2_tielo,tie,1482.24,888.30
spare_x5_y3,5,3,spare_x5_y3_flop,sg13g2_dfrbp_1,flop,1481.28,1092.42
spare_x5_y3,5,3,spare_x5_y3_mux,sg13g2_mux2_1,mux,1493.76,1084.86
spare_x5_y3,5,3,spare_x5_y3_nand,sg13g2_nand2_1,nand,1499.52,1084.86
spare_x5_y3,5,3,spare_x5_y3_nor,sg13g2_nor2_1,nor,1502.40,1084.86
spare_x5_y3,5,3,spare_x5_y3_aoi,sg13g2_a21oi_1,aoi,1504.32,1088.64
spare_x5_y3,5,3,spare_x5_y3_tie_0,sg13g2_tielo,tie,1475.52,1084.86
spare_x5_y3,5,3,spare_x5_y3_tie_1,sg13g2_tielo,tie,1478.40,1084.86
spare_x5_y4,5,4,spare_x5_y4_flop,sg13g2_dfrbp_1,flop,1480.32,1160.46
spare_x5_y4,5,4,spare_x5_y4_mux,sg13g2_mux2_1,mux,1495.68,1164.24
spare_x5_y4,5,4,spare_x5_y4_nand,sg13g2_nand2_1,nand,1500.00,1160.46
spare_x5_y4,5,4,spare_x5_y4_nor,sg13g2_nor2_1,nor,1502.88,1160.46
spare_x5_y4,5,4,spare_x5_y4_aoi,sg13g2_a21oi_1,aoi,1501.92,1164.24
spare_x5_y4,5,4,spare_x5_y4_tie_0,sg13g2_tielo,tie,1478.88,1164.24
spare_x5_y4,5,4,spare_x5_y4_tie_1,sg13g2_tielo,tie,1481.76,1164.24
spare_x5_y5,5,5,spare_x5_y5_flop,sg13g2_dfrbp_1,flop,1478.88,1614.06
spare_x5_y5,5,5,spare_x5_y5_mux,sg13g2_mux2_1,mux,1496.64,1614.06
spare_x5_y5,5,5,spare_x5_y5_nand,sg13g2_nand2_1,nand,1502.40,1614.06
spare_x5_y5,5,5,spare_x5_y5_nor,sg13g2_nor2_1,nor,1505.28,1614.06
spare_x5_y5,5,5,spare_x5_y5_aoi,sg13g2_a21oi_1,aoi,1508.16,1614.06
spare_x5_y5,5,5,spare_x5_y5_tie_0,sg13g2_tielo,tie,1473.12,1614.06
spare_x5_y5,5,5,spare_x5_y5_tie_1,sg13g2_tielo,tie,1476.96,1617.84
spare_x5_y6,5,6,spare_x5_y6_flop,sg13g2_dfrbp_1,flop,1480.32,1685.88
spare_x5_y6,5,6,spare_x5_y6_mux,sg13g2_mux2_1,mux,1494.24,1682.10
spare_x5_y6,5,6,spare_x5_y6_nand,sg13g2_nand2_1,nand,1498.08,1685.88
spare_x5_y6,5,6,spare_x5_y6_nor,sg13g2_nor2_1,nor,1500.96,1685.88
spare_x5_y6,5,6,spare_x5_y6_aoi,sg13g2_a21oi_1,aoi,1503.84,1685.88
spare_x5_y6,5,6,spare_x5_y6_tie_0,sg13g2_tielo,tie,1476.96,1682.10
spare_x5_y6,5,6,spare_x5_y6_tie_1,sg13g2_tielo,tie,1477.44,1685.88
spare_x5_y7,5,7,spare_x5_y7_flop,sg13g2_dfrbp_1,flop,1477.92,1886.22
spare_x5_y7,5,7,spare_x5_y7_mux,sg13g2_mux2_1,mux,1491.36,1878.66
spare_x5_y7,5,7,spare_x5_y7_nand,sg13g2_nand2_1,nand,1497.12,1878.66
spare_x5_y7,5,7,spare_x5_y7_nor,sg13g2_nor2_1,nor,1500.00,1878.66
spare_x5_y7,5,7,spare_x5_y7_aoi,sg13g2_a21oi_1,aoi,1504.80,1882.44
spare_x5_y7,5,7,spare_x5_y7_tie_0,sg13g2_tielo,tie,1475.04,1886.22
spare_x5_y7,5,7,spare_x5_y7_tie_1,sg13g2_tielo,tie,1468.80,1878.66
spare_x5_y8,5,8,spare_x5_y8_flop,sg13g2_dfrbp_1,flop,1480.32,2086.56
spare_x5_y8,5,8,spare_x5_y8_mux,sg13g2_mux2_1,mux,1495.20,2086.56
spare_x5_y8,5,8,spare_x5_y8_nand,sg13g2_nand2_1,nand,1499.52,2082.78
spare_x5_y8,5,8,spare_x5_y8_nor,sg13g2_nor2_1,nor,1500.96,2086.56
spare_x5_y8,5,8,spare_x5_y8_aoi,sg13g2_a21oi_1,aoi,1503.84,2086.56
spare_x5_y8,5,8,spare_x5_y8_tie_0,sg13g2_tielo,tie,1476.00,2082.78
spare_x5_y8,5,8,spare_x5_y8_tie_1,sg13g2_tielo,tie,1478.88,2082.78
spare_x5_y9,5,9,spare_x5_y9_flop,sg13g2_dfrbp_1,flop,1475.52,2162.16
spare_x5_y9,5,9,spare_x5_y9_mux,sg13g2_mux2_1,mux,1494.24,2165.94
spare_x5_y9,5,9,spare_x5_y9_nand,sg13g2_nand2_1,nand,1500.48,2154.60
spare_x5_y9,5,9,spare_x5_y9_nor,sg13g2_nor2_1,nor,1502.88,2165.94
spare_x5_y9,5,9,spare_x5_y9_aoi,sg13g2_a21oi_1,aoi,1508.64,2165.94
spare_x5_y9,5,9,spare_x5_y9_tie_0,sg13g2_tielo,tie,1469.76,2162.16
spare_x5_y9,5,9,spare_x5_y9_tie_1,sg13g2_tielo,tie,1472.64,2162.16
spare_x6_y0,6,0,spare_x6_y0_flop,sg13g2_dfrbp_1,flop,1677.12,612.36
spare_x6_y0,6,0,spare_x6_y0_mux,sg13g2_mux2_1,mux,1700.64,619.92
spare_x6_y0,6,0,spare_x6_y0_nand,sg13g2_nand2_1,nand,1694.88,612.36
spare_x6_y0,6,0,spare_x6_y0_nor,sg13g2_nor2_1,nor,1697.76,612.36
spare_x6_y0,6,0,spare_x6_y0_aoi,sg13g2_a21oi_1,aoi,1703.52,612.36
spare_x6_y0,6,0,spare_x6_y0_tie_0,sg13g2_tielo,tie,1673.76,616.14
spare_x6_y0,6,0,spare_x6_y0_tie_1,sg13g2_tielo,tie,1676.64,616.14
spare_x6_y1,6,1,spare_x6_y1_flop,sg13g2_dfrbp_1,flop,1680.96,687.96
spare_x6_y1,6,1,spare_x6_y1_mux,sg13g2_mux2_1,mux,1693.92,684.18
spare_x6_y1,6,1,spare_x6_y1_nand,sg13g2_nand2_1,nand,1697.76,687.96
spare_x6_y1,6,1,spare_x6_y1_nor,sg13g2_nor2_1,nor,1700.64,687.96
spare_x6_y1,6,1,spare_x6_y1_aoi,sg13g2_a21oi_1,aoi,1703.52,687.96
spare_x6_y1,6,1,spare_x6_y1_tie_0,sg13g2_tielo,tie,1675.20,687.96
spare_x6_y1,6,1,spare_x6_y1_tie_1,sg13g2_tielo,tie,1678.08,687.96
spare_x6_y2,6,2,spare_x6_y2_flop,sg13g2_dfrbp_1,flop,1676.64,884.52
spare_x6_y2,6,2,spare_x6_y2_mux,sg13g2_mux2_1,mux,1691.52,876.96
spare_x6_y2,6,2,spare_x6_y2_nand,sg13g2_nand2_1,nand,1698.24,880.74
spare_x6_y2,6,2,spare_x6_y2_nor,sg13g2_nor2_1,nor,1701.12,880.74
spare_x6_y2,6,2,spare_x6_y2_aoi,sg13g2_a21oi_1,aoi,1704.00,880.74
spare_x6_y2,6,2,spare_x6_y2_tie_0,sg13g2_tielo,tie,1677.60,888.30
spare_x6_y2,6,2,spare_x6_y2_tie_1,sg13g2_tielo,tie,1680.48,888.30
spare_x6_y3,6,3,spare_x6_y3_flop,sg13g2_dfrbp_1,flop,1680.48,1088.64
spare_x6_y3,6,3,spare_x6_y3_mux,sg13g2_mux2_1,mux,1693.44,1092.42
spare_x6_y3,6,3,spare_x6_y3_nand,sg13g2_nand2_1,nand,1698.72,1084.86
spare_x6_y3,6,3,spare_x6_y3_nor,sg13g2_nor2_1,nor,1701.60,1084.86
spare_x6_y3,6,3,spare_x6_y3_aoi,sg13g2_a21oi_1,aoi,1702.08,1092.42
spare_x6_y3,6,3,spare_x6_y3_tie_0,sg13g2_tielo,tie,1675.68,1092.42
spare_x6_y3,6,3,spare_x6_y3_tie_1,sg13g2_tielo,tie,1680.96,1092.42
spare_x6_y4,6,4,spare_x6_y4_flop,sg13g2_dfrbp_1,flop,1680.96,1160.46
spare_x6_y4,6,4,spare_x6_y4_mux,sg13g2_mux2_1,mux,1693.44,1156.68
spare_x6_y4,6,4,spare_x6_y4_nand,sg13g2_nand2_1,nand,1699.68,1164.24
spare_x6_y4,6,4,spare_x6_y4_nor,sg13g2_nor2_1,nor,1702.56,1164.24
spare_x6_y4,6,4,spare_x6_y4_aoi,sg13g2_a21oi_1,aoi,1705.44,1160.46
spare_x6_y4,6,4,spare_x6_y4_tie_0,sg13g2_tielo,tie,1673.76,1160.46
spare_x6_y4,6,4,spare_x6_y4_tie_1,sg13g2_tielo,tie,1676.16,1164.24
spare_x6_y5,6,5,spare_x6_y5_flop,sg13g2_dfrbp_1,flop,1680.00,1614.06
spare_x6_y5,6,5,spare_x6_y5_mux,sg13g2_mux2_1,mux,1691.04,1617.84
spare_x6_y5,6,5,spare_x6_y5_nand,sg13g2_nand2_1,nand,1697.76,1614.06
spare_x6_y5,6,5,spare_x6_y5_nor,sg13g2_nor2_1,nor,1700.64,1614.06
spare_x6_y5,6,5,spare_x6_y5_aoi,sg13g2_a21oi_1,aoi,1707.84,1617.84
spare_x6_y5,6,5,spare_x6_y5_tie_0,sg13g2_tielo,tie,1671.36,1614.06
spare_x6_y5,6,5,spare_x6_y5_tie_1,sg13g2_tielo,tie,1674.24,1614.06
spare_x6_y6,6,6,spare_x6_y6_flop,sg13g2_dfrbp_1,flop,1678.56,1685.88
spare_x6_y6,6,6,spare_x6_y6_mux,sg13g2_mux2_1,mux,1693.44,1685.88
spare_x6_y6,6,6,spare_x6_y6_nand,sg13g2_nand2_1,nand,1699.20,1685.88
spare_x6_y6,6,6,spare_x6_y6_nor,sg13g2_nor2_1,nor,1702.08,1685.88
spare_x6_y6,6,6,spare_x6_y6_aoi,sg13g2_a21oi_1,aoi,1704.96,1685.88
spare_x6_y6,6,6,spare_x6_y6_tie_0,sg13g2_tielo,tie,1672.80,1685.88
spare_x6_y6,6,6,spare_x6_y6_tie_1,sg13g2_tielo,tie,1675.68,1685.88
spare_x6_y7,6,7,spare_x6_y7_flop,sg13g2_dfrbp_1,flop,1677.12,1882.44
spare_x6_y7,6,7,spare_x6_y7_mux,sg13g2_mux2_1,mux,1693.44,1878.66
spare_x6_y7,6,7,spare_x6_y7_nand,sg13g2_nand2_1,nand,1696.80,1882.44
spare_x6_y7,6,7,spare_x6_y7_nor,sg13g2_nor2_1,nor,1699.68,1882.44
spare_x6_y7,6,7,spare_x6_y7_aoi,sg13g2_a21oi_1,aoi,1702.56,1882.44
spare_x6_y7,6,7,spare_x6_y7_tie_0,sg13g2_tielo,tie,1673.76,1882.44
spare_x6_y7,6,7,spare_x6_y7_tie_1,sg13g2_tielo,tie,1679.04,1886.22
spare_x6_y8,6,8,spare_x6_y8_flop,sg13g2_dfrbp_1,flop,1680.96,2086.56
spare_x6_y8,6,8,spare_x6_y8_mux,sg13g2_mux2_1,mux,1693.92,2082.78
spare_x6_y8,6,8,spare_x6_y8_nand,sg13g2_nand2_1,nand,1697.76,2086.56
spare_x6_y8,6,8,spare_x6_y8_nor,sg13g2_nor2_1,nor,1700.64,2086.56
spare_x6_y8,6,8,spare_x6_y8_aoi,sg13g2_a21oi_1,aoi,1703.52,2086.56
spare_x6_y8,6,8,spare_x6_y8_tie_0,sg13g2_tielo,tie,1675.20,2086.56
spare_x6_y8,6,8,spare_x6_y8_tie_1,sg13g2_tielo,tie,1678.08,2086.56
spare_x6_y9,6,9,spare_x6_y9_flop,sg13g2_dfrbp_1,flop,1677.12,2158.38
spare_x6_y9,6,9,spare_x6_y9_mux,sg13g2_mux2_1,mux,1693.44,2162.16
spare_x6_y9,6,9,spare_x6_y9_nand,sg13g2_nand2_1,nand,1697.76,2165.94
spare_x6_y9,6,9,spare_x6_y9_nor,sg13g2_nor2_1,nor,1699.20,2162.16
spare_x6_y9,6,9,spare_x6_y9_aoi,sg13g2_a21oi_1,aoi,1704.48,2154.60
spare_x6_y9,6,9,spare_x6_y9_tie_0,sg13g2_tielo,tie,1671.36,2158.38
spare_x6_y9,6,9,spare_x6_y9_tie_1,sg13g2_tielo,tie,1674.24,2158.38
spare_x7_y0,7,0,spare_x7_y0_flop,sg13g2_dfrbp_1,flop,1878.72,612.36
spare_x7_y0,7,0,spare_x7_y0_mux,sg13g2_mux2_1,mux,1891.68,616.14
spare_x7_y0,7,0,spare_x7_y0_nand,sg13g2_nand2_1,nand,1899.84,612.36
spare_x7_y0,7,0,spare_x7_y0_nor,sg13g2_nor2_1,nor,1902.72,612.36
spare_x7_y0,7,0,spare_x7_y0_aoi,sg13g2_a21oi_1,aoi,1905.60,612.36
spare_x7_y0,7,0,spare_x7_y0_tie_0,sg13g2_tielo,tie,1872.96,612.36
spare_x7_y0,7,0,spare_x7_y0_tie_1,sg13g2_tielo,tie,1875.84,612.36
spare_x7_y1,7,1,spare_x7_y1_flop,sg13g2_dfrbp_1,flop,1878.24,691.74
spare_x7_y1,7,1,spare_x7_y1_mux,sg13g2_mux2_1,mux,1893.12,691.74
spare_x7_y1,7,1,spare_x7_y1_nand,sg13g2_nand2_1,nand,1898.88,691.74
spare_x7_y1,7,1,spare_x7_y1_nor,sg13g2_nor2_1,nor,1901.76,691.74
spare_x7_y1,7,1,spare_x7_y1_aoi,sg13g2_a21oi_1,aoi,1905.60,684.18
spare_x7_y1,7,1,spare_x7_y1_tie_0,sg13g2_tielo,tie,1875.36,684.18
spare_x7_y1,7,1,spare_x7_y1_tie_1,sg13g2_tielo,tie,1878.24,684.18
spare_x7_y2,7,2,spare_x7_y2_flop,sg13g2_dfrbp_1,flop,1879.20,884.52
spare_x7_y2,7,2,spare_x7_y2_mux,sg13g2_mux2_1,mux,1894.08,884.52
spare_x7_y2,7,2,spare_x7_y2_nand,sg13g2_nand2_1,nand,1899.84,884.52
spare_x7_y2,7,2,spare_x7_y2_nor,sg13g2_nor2_1,nor,1902.72,880.74
spare_x7_y2,7,2,spare_x7_y2_aoi,sg13g2_a21oi_1,aoi,1902.72,884.52
spare_x7_y2,7,2,spare_x7_y2_tie_0,sg13g2_tielo,tie,1879.20,888.30
spare_x7_y2,7,2,spare_x7_y2_tie_1,sg13g2_tielo,tie,1877.76,880.74
spare_x7_y3,7,3,spare_x7_y3_flop,sg13g2_dfrbp_1,flop,1880.64,1088.64
spare_x7_y3,7,3,spare_x7_y3_mux,sg13g2_mux2_1,mux,1893.60,1084.86
spare_x7_y3,7,3,spare_x7_y3_nand,sg13g2_nand2_1,nand,1897.44,1088.64
spare_x7_y3,7,3,spare_x7_y3_nor,sg13g2_nor2_1,nor,1900.32,1088.64
spare_x7_y3,7,3,spare_x7_y3_aoi,sg13g2_a21oi_1,aoi,1903.20,1088.64
spare_x7_y3,7,3,spare_x7_y3_tie_0,sg13g2_tielo,tie,1874.88,1088.64
spare_x7_y3,7,3,spare_x7_y3_tie_1,sg13g2_tielo,tie,1877.76,1088.64
spare_x7_y4,7,4,spare_x7_y4_flop,sg13g2_dfrbp_1,flop,1879.68,1160.46
spare_x7_y4,7,4,spare_x7_y4_mux,sg13g2_mux2_1,mux,1898.88,1156.68
spare_x7_y4,7,4,spare_x7_y4_nand,sg13g2_nand2_1,nand,1900.32,1164.24
spare_x7_y4,7,4,spare_x7_y4_nor,sg13g2_nor2_1,nor,1903.20,1164.24
spare_x7_y4,7,4,spare_x7_y4_aoi,sg13g2_a21oi_1,aoi,1906.08,1164.24
spare_x7_y4,7,4,spare_x7_y4_tie_0,sg13g2_tielo,tie,1873.92,1164.24
spare_x7_y4,7,4,spare_x7_y4_tie_1,sg13g2_tielo,tie,1876.80,1164.24
spare_x7_y5,7,5,spare_x7_y5_flop,sg13g2_dfrbp_1,flop,1884.00,1557.36
spare_x7_y5,7,5,spare_x7_y5_mux,sg13g2_mux2_1,mux,1898.40,1561.14
spare_x7_y5,7,5,spare_x7_y5_nand,sg13g2_nand2_1,nand,1907.04,1561.14
spare_x7_y5,7,5,spare_x7_y5_nor,sg13g2_nor2_1,nor,1901.76,1557.36
spare_x7_y5,7,5,spare_x7_y5_aoi,sg13g2_a21oi_1,aoi,1910.40,1557.36
spare_x7_y5,7,5,spare_x7_y5_tie_0,sg13g2_tielo,tie,1868.16,1561.14
spare_x7_y5,7,5,spare_x7_y5_tie_1,sg13g2_tielo,tie,1872.00,1557.36
spare_x7_y6,7,6,spare_x7_y6_flop,sg13g2_dfrbp_1,flop,1879.20,1685.88
spare_x7_y6,7,6,spare_x7_y6_mux,sg13g2_mux2_1,mux,1891.20,1689.66
spare_x7_y6,7,6,spare_x7_y6_nand,sg13g2_nand2_1,nand,1900.32,1689.66
spare_x7_y6,7,6,spare_x7_y6_nor,sg13g2_nor2_1,nor,1903.20,1689.66
spare_x7_y6,7,6,spare_x7_y6_aoi,sg13g2_a21oi_1,aoi,1896.96,1689.66
spare_x7_y6,7,6,spare_x7_y6_tie_0,sg13g2_tielo,tie,1874.40,1689.66
spare_x7_y6,7,6,spare_x7_y6_tie_1,sg13g2_tielo,tie,1877.28,1689.66
spare_x7_y7,7,7,spare_x7_y7_flop,sg13g2_dfrbp_1,flop,1876.80,1886.22
spare_x7_y7,7,7,spare_x7_y7_mux,sg13g2_mux2_1,mux,1891.68,1886.22
spare_x7_y7,7,7,spare_x7_y7_nand,sg13g2_nand2_1,nand,1900.80,1882.44
spare_x7_y7,7,7,spare_x7_y7_nor,sg13g2_nor2_1,nor,1901.76,1878.66
spare_x7_y7,7,7,spare_x7_y7_aoi,sg13g2_a21oi_1,aoi,1903.68,1882.44
spare_x7_y7,7,7,spare_x7_y7_tie_0,sg13g2_tielo,tie,1874.88,1878.66
spare_x7_y7,7,7,spare_x7_y7_tie_1,sg13g2_tielo,tie,1877.76,1878.66
spare_x7_y8,7,8,spare_x7_y8_flop,sg13g2_dfrbp_1,flop,1879.68,2086.56
spare_x7_y8,7,8,spare_x7_y8_mux,sg13g2_mux2_1,mux,1894.56,2090.34
spare_x7_y8,7,8,spare_x7_y8_nand,sg13g2_nand2_1,nand,1898.40,2086.56
spare_x7_y8,7,8,spare_x7_y8_nor,sg13g2_nor2_1,nor,1901.28,2086.56
spare_x7_y8,7,8,spare_x7_y8_aoi,sg13g2_a21oi_1,aoi,1904.16,2086.56
spare_x7_y8,7,8,spare_x7_y8_tie_0,sg13g2_tielo,tie,1873.92,2086.56
spare_x7_y8,7,8,spare_x7_y8_tie_1,sg13g2_tielo,tie,1876.80,2086.56
spare_x7_y9,7,9,spare_x7_y9_flop,sg13g2_dfrbp_1,flop,1986.72,2283.12
spare_x7_y9,7,9,spare_x7_y9_mux,sg13g2_mux2_1,mux,2000.64,2279.34
spare_x7_y9,7,9,spare_x7_y9_nand,sg13g2_nand2_1,nand,2004.48,2283.12
spare_x7_y9,7,9,spare_x7_y9_nor,sg13g2_nor2_1,nor,2007.36,2283.12
spare_x7_y9,7,9,spare_x7_y9_aoi,sg13g2_a21oi_1,aoi,2010.24,2283.12
spare_x7_y9,7,9,spare_x7_y9_tie_0,sg13g2_tielo,tie,1982.88,2279.34
spare_x7_y9,7,9,spare_x7_y9_tie_1,sg13g2_tielo,tie,1983.84,2283.12
spare_x8_y0,8,0,spare_x8_y0_flop,sg13g2_dfrbp_1,flop,2075.04,612.36
spare_x8_y0,8,0,spare_x8_y0_mux,sg13g2_mux2_1,mux,2092.80,612.36
spare_x8_y0,8,0,spare_x8_y0_nand,sg13g2_nand2_1,nand,2101.92,612.36
spare_x8_y0,8,0,spare_x8_y0_nor,sg13g2_nor2_1,nor,2103.84,616.14
spare_x8_y0,8,0,spare_x8_y0_aoi,sg13g2_a21oi_1,aoi,2106.72,616.14
spare_x8_y0,8,0,spare_x8_y0_tie_0,sg13g2_tielo,tie,2074.08,616.14
spare_x8_y0,8,0,spare_x8_y0_tie_1,sg13g2_tielo,tie,2072.16,612.36
spare_x8_y1,8,1,spare_x8_y1_flop,sg13g2_dfrbp_1,flop,2080.32,687.96
spare_x8_y1,8,1,spare_x8_y1_mux,sg13g2_mux2_1,mux,2093.28,684.18
spare_x8_y1,8,1,spare_x8_y1_nand,sg13g2_nand2_1,nand,2097.12,687.96
spare_x8_y1,8,1,spare_x8_y1_nor,sg13g2_nor2_1,nor,2100.00,687.96
spare_x8_y1,8,1,spare_x8_y1_aoi,sg13g2_a21oi_1,aoi,2102.88,687.96
spare_x8_y1,8,1,spare_x8_y1_tie_0,sg13g2_tielo,tie,2074.56,687.96
spare_x8_y1,8,1,spare_x8_y1_tie_1,sg13g2_tielo,tie,2077.44,687.96
spare_x8_y2,8,2,spare_x8_y2_flop,sg13g2_dfrbp_1,flop,2078.40,884.52
spare_x8_y2,8,2,spare_x8_y2_mux,sg13g2_mux2_1,mux,2093.28,884.52
spare_x8_y2,8,2,spare_x8_y2_nand,sg13g2_nand2_1,nand,2099.04,884.52
spare_x8_y2,8,2,spare_x8_y2_nor,sg13g2_nor2_1,nor,2101.92,884.52
spare_x8_y2,8,2,spare_x8_y2_aoi,sg13g2_a21oi_1,aoi,2104.80,884.52
spare_x8_y2,8,2,spare_x8_y2_tie_0,sg13g2_tielo,tie,2072.64,884.52
spare_x8_y2,8,2,spare_x8_y2_tie_1,sg13g2_tielo,tie,2075.52,884.52
spare_x8_y3,8,3,spare_x8_y3_flop,sg13g2_dfrbp_1,flop,2082.24,1088.64
spare_x8_y3,8,3,spare_x8_y3_mux,sg13g2_mux2_1,mux,2093.28,1084.86
spare_x8_y3,8,3,spare_x8_y3_nand,sg13g2_nand2_1,nand,2097.12,1088.64
spare_x8_y3,8,3,spare_x8_y3_nor,sg13g2_nor2_1,nor,2100.00,1088.64
spare_x8_y3,8,3,spare_x8_y3_aoi,sg13g2_a21oi_1,aoi,2102.88,1088.64
spare_x8_y3,8,3,spare_x8_y3_tie_0,sg13g2_tielo,tie,2074.08,1088.64
spare_x8_y3,8,3,spare_x8_y3_tie_1,sg13g2_tielo,tie,2076.96,1088.64
spare_x8_y4,8,4,spare_x8_y4_flop,sg13g2_dfrbp_1,flop,2075.52,1164.24
spare_x8_y4,8,4,spare_x8_y4_mux,sg13g2_mux2_1,mux,2095.20,1160.46
spare_x8_y4,8,4,spare_x8_y4_nand,sg13g2_nand2_1,nand,2100.00,1164.24
spare_x8_y4,8,4,spare_x8_y4_nor,sg13g2_nor2_1,nor,2102.88,1164.24
spare_x8_y4,8,4,spare_x8_y4_aoi,sg13g2_a21oi_1,aoi,2105.76,1164.24
spare_x8_y4,8,4,spare_x8_y4_tie_0,sg13g2_tielo,tie,2072.64,1164.24
spare_x8_y4,8,4,spare_x8_y4_tie_1,sg13g2_tielo,tie,2077.44,1160.46
spare_x8_y5,8,5,spare_x8_y5_flop,sg13g2_dfrbp_1,flop,2077.92,1557.36
spare_x8_y5,8,5,spare_x8_y5_mux,sg13g2_mux2_1,mux,2090.40,1561.14
spare_x8_y5,8,5,spare_x8_y5_nand,sg13g2_nand2_1,nand,2099.04,1561.14
spare_x8_y5,8,5,spare_x8_y5_nor,sg13g2_nor2_1,nor,2099.52,1557.36
spare_x8_y5,8,5,spare_x8_y5_aoi,sg13g2_a21oi_1,aoi,2105.28,1557.36
spare_x8_y5,8,5,spare_x8_y5_tie_0,sg13g2_tielo,tie,2072.16,1557.36
spare_x8_y5,8,5,spare_x8_y5_tie_1,sg13g2_tielo,tie,2073.60,1561.14
spare_x8_y6,8,6,spare_x8_y6_flop,sg13g2_dfrbp_1,flop,2080.32,1685.88
spare_x8_y6,8,6,spare_x8_y6_mux,sg13g2_mux2_1,mux,2093.76,1682.10
spare_x8_y6,8,6,spare_x8_y6_nand,sg13g2_nand2_1,nand,2098.56,1685.88
spare_x8_y6,8,6,spare_x8_y6_nor,sg13g2_nor2_1,nor,2101.44,1685.88
spare_x8_y6,8,6,spare_x8_y6_aoi,sg13g2_a21oi_1,aoi,2104.32,1685.88
spare_x8_y6,8,6,spare_x8_y6_tie_0,sg13g2_tielo,tie,2074.56,1685.88
spare_x8_y6,8,6,spare_x8_y6_tie_1,sg13g2_tielo,tie,2077.44,1685.88
spare_x8_y7,8,7,spare_x8_y7_flop,sg13g2_dfrbp_1,flop,2074.56,1878.66
spare_x8_y7,8,7,spare_x8_y7_mux,sg13g2_mux2_1,mux,2093.28,1886.22
spare_x8_y7,8,7,spare_x8_y7_nand,sg13g2_nand2_1,nand,2101.92,1878.66
spare_x8_y7,8,7,spare_x8_y7_nor,sg13g2_nor2_1,nor,2100.48,1886.22
spare_x8_y7,8,7,spare_x8_y7_aoi,sg13g2_a21oi_1,aoi,2108.16,1878.66
spare_x8_y7,8,7,spare_x8_y7_tie_0,sg13g2_tielo,tie,2076.00,1882.44
spare_x8_y7,8,7,spare_x8_y7_tie_1,sg13g2_tielo,tie,2071.68,1878.66
spare_x8_y8,8,8,spare_x8_y8_flop,sg13g2_dfrbp_1,flop,2076.48,2086.56
spare_x8_y8,8,8,spare_x8_y8_mux,sg13g2_mux2_1,mux,2091.84,2090.34
spare_x8_y8,8,8,spare_x8_y8_nand,sg13g2_nand2_1,nand,2099.52,2079.00
spare_x8_y8,8,8,spare_x8_y8_nor,sg13g2_nor2_1,nor,2103.84,2090.34
spare_x8_y8,8,8,spare_x8_y8_aoi,sg13g2_a21oi_1,aoi,2112.96,2086.56
spare_x8_y8,8,8,spare_x8_y8_tie_0,sg13g2_tielo,tie,2064.48,2086.56
spare_x8_y8,8,8,spare_x8_y8_tie_1,sg13g2_tielo,tie,2075.52,2075.22
spare_x8_y9,8,9,spare_x8_y9_flop,sg13g2_dfrbp_1,flop,2080.32,2283.12
spare_x8_y9,8,9,spare_x8_y9_mux,sg13g2_mux2_1,mux,2093.28,2279.34
spare_x8_y9,8,9,spare_x8_y9_nand,sg13g2_nand2_1,nand,2097.12,2283.12
spare_x8_y9,8,9,spare_x8_y9_nor,sg13g2_nor2_1,nor,2100.00,2283.12
spare_x8_y9,8,9,spare_x8_y9_aoi,sg13g2_a21oi_1,aoi,2102.88,2283.12
spare_x8_y9,8,9,spare_x8_y9_tie_0,sg13g2_tielo,tie,2074.56,2283.12
spare_x8_y9,8,9,spare_x8_y9_tie_1,sg13g2_tielo,tie,2077.44,2283.12
spare_x9_y0,9,0,spare_x9_y0_flop,sg13g2_dfrbp_1,flop,2285.28,612.36
spare_x9_y0,9,0,spare_x9_y0_mux,sg13g2_mux2_1,mux,2296.32,619.92
spare_x9_y0,9,0,spare_x9_y0_nand,sg13g2_nand2_1,nand,2294.40,616.14
spare_x9_y0,9,0,spare_x9_y0_nor,sg13g2_nor2_1,nor,2303.04,612.36
spare_x9_y0,9,0,spare_x9_y0_aoi,sg13g2_a21oi_1,aoi,2305.92,612.36
spare_x9_y0,9,0,spare_x9_y0_tie_0,sg13g2_tielo,tie,2268.96,616.14
spare_x9_y0,9,0,spare_x9_y0_tie_1,sg13g2_tielo,tie,2280.48,616.14
spare_x9_y1,9,1,spare_x9_y1_flop,sg13g2_dfrbp_1,flop,2280.00,687.96
spare_x9_y1,9,1,spare_x9_y1_mux,sg13g2_mux2_1,mux,2292.96,684.18
spare_x9_y1,9,1,spare_x9_y1_nand,sg13g2_nand2_1,nand,2296.80,687.96
spare_x9_y1,9,1,spare_x9_y1_nor,sg13g2_nor2_1,nor,2299.68,687.96
spare_x9_y1,9,1,spare_x9_y1_aoi,sg13g2_a21oi_1,aoi,2302.56,687.96
spare_x9_y1,9,1,spare_x9_y1_tie_0,sg13g2_tielo,tie,2274.24,687.96
spare_x9_y1,9,1,spare_x9_y1_tie_1,sg13g2_tielo,tie,2277.12,687.96
spare_x9_y2,9,2,spare_x9_y2_flop,sg13g2_dfrbp_1,flop,2280.00,884.52
spare_x9_y2,9,2,spare_x9_y2_mux,sg13g2_mux2_1,mux,2292.96,880.74
spare_x9_y2,9,2,spare_x9_y2_nand,sg13g2_nand2_1,nand,2296.80,884.52
spare_x9_y2,9,2,spare_x9_y2_nor,sg13g2_nor2_1,nor,2299.68,884.52
spare_x9_y2,9,2,spare_x9_y2_aoi,sg13g2_a21oi_1,aoi,2302.56,884.52
spare_x9_y2,9,2,spare_x9_y2_tie_0,sg13g2_tielo,tie,2274.24,884.52
spare_x9_y2,9,2,spare_x9_y2_tie_1,sg13g2_tielo,tie,2277.12,884.52
spare_x9_y3,9,3,spare_x9_y3_flop,sg13g2_dfrbp_1,flop,2280.00,1088.64
spare_x9_y3,9,3,spare_x9_y3_mux,sg13g2_mux2_1,mux,2292.96,1084.86
spare_x9_y3,9,3,spare_x9_y3_nand,sg13g2_nand2_1,nand,2296.80,1088.64
spare_x9_y3,9,3,spare_x9_y3_nor,sg13g2_nor2_1,nor,2299.68,1088.64
spare_x9_y3,9,3,spare_x9_y3_aoi,sg13g2_a21oi_1,aoi,2302.56,1088.64
spare_x9_y3,9,3,spare_x9_y3_tie_0,sg13g2_tielo,tie,2274.24,1088.64
spare_x9_y3,9,3,spare_x9_y3_tie_1,sg13g2_tielo,tie,2277.12,1088.64
spare_x9_y4,9,4,spare_x9_y4_flop,sg13g2_dfrbp_1,flop,2264.16,1285.20
spare_x9_y4,9,4,spare_x9_y4_mux,sg13g2_mux2_1,mux,2273.28,1281.42
spare_x9_y4,9,4,spare_x9_y4_nand,sg13g2_nand2_1,nand,2277.60,1288.98
spare_x9_y4,9,4,spare_x9_y4_nor,sg13g2_nor2_1,nor,2279.52,1285.20
spare_x9_y4,9,4,spare_x9_y4_aoi,sg13g2_a21oi_1,aoi,2282.40,1285.20
spare_x9_y4,9,4,spare_x9_y4_tie_0,sg13g2_tielo,tie,2258.40,1285.20
spare_x9_y4,9,4,spare_x9_y4_tie_1,sg13g2_tielo,tie,2261.28,1285.20
spare_x9_y5,9,5,spare_x9_y5_flop,sg13g2_dfrbp_1,flop,2263.20,1489.32
spare_x9_y5,9,5,spare_x9_y5_mux,sg13g2_mux2_1,mux,2277.12,1493.10
spare_x9_y5,9,5,spare_x9_y5_nand,sg13g2_nand2_1,nand,2280.00,1485.54
spare_x9_y5,9,5,spare_x9_y5_nor,sg13g2_nor2_1,nor,2282.88,1485.54
spare_x9_y5,9,5,spare_x9_y5_aoi,sg13g2_a21oi_1,aoi,2285.76,1489.32
spare_x9_y5,9,5,spare_x9_y5_tie_0,sg13g2_tielo,tie,2257.44,1489.32
spare_x9_y5,9,5,spare_x9_y5_tie_1,sg13g2_tielo,tie,2260.32,1489.32
spare_x9_y6,9,6,spare_x9_y6_flop,sg13g2_dfrbp_1,flop,2280.00,1685.88
spare_x9_y6,9,6,spare_x9_y6_mux,sg13g2_mux2_1,mux,2292.96,1682.10
spare_x9_y6,9,6,spare_x9_y6_nand,sg13g2_nand2_1,nand,2296.80,1685.88
spare_x9_y6,9,6,spare_x9_y6_nor,sg13g2_nor2_1,nor,2299.68,1685.88
spare_x9_y6,9,6,spare_x9_y6_aoi,sg13g2_a21oi_1,aoi,2302.56,1685.88
spare_x9_y6,9,6,spare_x9_y6_tie_0,sg13g2_tielo,tie,2274.24,1685.88
spare_x9_y6,9,6,spare_x9_y6_tie_1,sg13g2_tielo,tie,2277.12,1685.88
spare_x9_y7,9,7,spare_x9_y7_flop,sg13g2_dfrbp_1,flop,2280.00,1882.44
spare_x9_y7,9,7,spare_x9_y7_mux,sg13g2_mux2_1,mux,2292.96,1878.66
spare_x9_y7,9,7,spare_x9_y7_nand,sg13g2_nand2_1,nand,2296.80,1882.44
spare_x9_y7,9,7,spare_x9_y7_nor,sg13g2_nor2_1,nor,2299.68,1882.44
spare_x9_y7,9,7,spare_x9_y7_aoi,sg13g2_a21oi_1,aoi,2302.56,1882.44
spare_x9_y7,9,7,spare_x9_y7_tie_0,sg13g2_tielo,tie,2274.24,1882.44
spare_x9_y7,9,7,spare_x9_y7_tie_1,sg13g2_tielo,tie,2277.12,1882.44
spare_x9_y8,9,8,spare_x9_y8_flop,sg13g2_dfrbp_1,flop,2276.16,2086.56
spare_x9_y8,9,8,spare_x9_y8_mux,sg13g2_mux2_1,mux,2291.04,2082.78
spare_x9_y8,9,8,spare_x9_y8_nand,sg13g2_nand2_1,nand,2296.80,2082.78
spare_x9_y8,9,8,spare_x9_y8_nor,sg13g2_nor2_1,nor,2299.20,2079.00
spare_x9_y8,9,8,spare_x9_y8_aoi,sg13g2_a21oi_1,aoi,2299.68,2082.78
spare_x9_y8,9,8,spare_x9_y8_tie_0,sg13g2_tielo,tie,2273.28,2086.56
spare_x9_y8,9,8,spare_x9_y8_tie_1,sg13g2_tielo,tie,2268.00,2082.78
spare_x9_y9,9,9,spare_x9_y9_flop,sg13g2_dfrbp_1,flop,2280.00,2283.12
spare_x9_y9,9,9,spare_x9_y9_mux,sg13g2_mux2_1,mux,2292.96,2279.34
spare_x9_y9,9,9,spare_x9_y9_nand,sg13g2_nand2_1,nand,2296.80,2283.12
spare_x9_y9,9,9,spare_x9_y9_nor,sg13g2_nor2_1,nor,2299.68,2283.12
spare_x9_y9,9,9,spare_x9_y9_aoi,sg13g2_a21oi_1,aoi,2302.56,2283.12
spare_x9_y9,9,9,spare_x9_y9_tie_0,sg13g2_tielo,tie,2274.24,2283.12
spare_x9_y9,9,9,spare_x9_y9_tie_1,sg13g2_tielo,tie,2277.12,2283.12
