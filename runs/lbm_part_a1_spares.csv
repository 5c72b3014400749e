# written by flow/scripts/eco_a1.tcl (make a1) as build/a1/lbm_part/spares_used.csv; locations in um, function as net = cell (inputs)
instance,cell,x_um,y_um,function
spare_79_and20,AND2x2_ASAP7_75t_R,218.430,83.430,eco_a1_pend1 = AND2 (u_addr_gen/_0059_ u_addr_gen/redirect\[1\])
spare_90_inv0,INVx1_ASAP7_75t_R,216.270,97.470,eco_a1_pend4 = INV (u_addr_gen/_1379_)
spare_79_and21,AND2x2_ASAP7_75t_R,218.862,83.160,eco_a1_sel1 = AND2 (u_addr_gen/_1378_ eco_a1_pend1)
spare_79_or20,OR2x2_ASAP7_75t_R,217.890,82.890,eco_a1_o23 = OR2 (u_addr_gen/_2584_ eco_a1_pend1)
spare_79_nor20,NOR2x1_ASAP7_75t_R,216.324,82.080,eco_a1_sel2 = NOR2 (eco_a1_o23 u_addr_gen/_1379_)
spare_90_nor20,NOR2x1_ASAP7_75t_R,218.268,96.930,eco_a1_sel3 = NOR2 (eco_a1_o23 eco_a1_pend4)
spare_90_ao221,AO22x1_ASAP7_75t_R,218.430,97.740,eco_a1_qa = AO22 (u_addr_gen/_2584_ u_addr_gen/u_resolver/_0552_ eco_a1_sel1 u_addr_gen/u_resolver/_0551_)
spare_90_ao220,AO22x1_ASAP7_75t_R,216.108,96.660,eco_a1_qb = AO22 (eco_a1_sel2 u_addr_gen/u_resolver/_0550_ eco_a1_sel3 u_addr_gen/u_resolver/_0610_)
spare_90_or21,OR2x2_ASAP7_75t_R,217.836,97.200,eco_a1_nq = OR2 (eco_a1_qa eco_a1_qb)
spare_90_nor21,NOR2x1_ASAP7_75t_R,217.998,97.740,eco_a1_q = NOR2 (eco_a1_qa eco_a1_qb)
spare_91_ao221,AO22x1_ASAP7_75t_R,233.550,97.200,eco_a1_ha = AO22 (u_addr_gen/_2584_ u_addr_gen/u_resolver/_0561_ eco_a1_sel1 u_addr_gen/u_resolver/_0560_)
spare_91_ao220,AO22x1_ASAP7_75t_R,233.550,97.470,eco_a1_hb = AO22 (eco_a1_sel2 u_addr_gen/u_resolver/_0559_ eco_a1_sel3 u_addr_gen/u_resolver/_0607_)
spare_91_or21,OR2x2_ASAP7_75t_R,233.550,96.660,eco_a1_nh = OR2 (eco_a1_ha eco_a1_hb)
spare_91_nor20,NOR2x1_ASAP7_75t_R,233.550,96.120,eco_a1_h = NOR2 (eco_a1_ha eco_a1_hb)
spare_79_ao221,AO22x1_ASAP7_75t_R,218.268,82.890,eco_a1_la = AO22 (u_addr_gen/_2584_ u_addr_gen/u_resolver/_0555_ eco_a1_sel1 u_addr_gen/u_resolver/_0554_)
spare_80_ao220,AO22x1_ASAP7_75t_R,232.470,82.890,eco_a1_lb = AO22 (eco_a1_sel2 u_addr_gen/u_resolver/_0553_ eco_a1_sel3 u_addr_gen/u_resolver/_0608_)
spare_79_or21,OR2x2_ASAP7_75t_R,219.186,81.810,eco_a1_nl = OR2 (eco_a1_la eco_a1_lb)
spare_80_nor21,NOR2x1_ASAP7_75t_R,232.956,82.350,eco_a1_l = NOR2 (eco_a1_la eco_a1_lb)
spare_80_or20,OR2x2_ASAP7_75t_R,233.496,82.890,eco_a1_ne_x = OR2 (eco_a1_h eco_a1_l)
spare_91_nand21,NAND2x1_ASAP7_75t_R,233.226,97.200,eco_a1_ne_y = NAND2 (eco_a1_nh eco_a1_l)
spare_80_nand20,NAND2x1_ASAP7_75t_R,232.146,82.080,eco_a1_ne_z = NAND2 (eco_a1_h eco_a1_nl)
spare_91_and20,AND2x2_ASAP7_75t_R,232.470,97.470,eco_a1_mx = AND2 (eco_a1_q eco_a1_ne_x)
spare_90_and20,AND2x2_ASAP7_75t_R,218.430,97.470,eco_a1_my = AND2 (eco_a1_q eco_a1_ne_y)
spare_90_and21,AND2x2_ASAP7_75t_R,218.268,97.200,eco_a1_mz = AND2 (eco_a1_q eco_a1_ne_z)
spare_90_xor21,XOR2x1_ASAP7_75t_R,217.350,96.930,eco_a1_keep_x = XOR2 (u_addr_gen/u_resolver/_1078_ eco_a1_mx)
spare_90_xor20,XOR2x1_ASAP7_75t_R,215.838,97.740,eco_a1_keep_xn = XOR2 (u_addr_gen/_1373_ eco_a1_mx)
spare_101_xor20,XOR2x1_ASAP7_75t_R,215.676,111.240,eco_a1_keep_y = XOR2 (u_addr_gen/u_resolver/_1078_ eco_a1_my)
spare_89_xor21,XOR2x1_ASAP7_75t_R,201.474,97.200,eco_a1_keep_z = XOR2 (u_addr_gen/u_resolver/_1078_ eco_a1_mz)
spare_91_nor21,NOR2x1_ASAP7_75t_R,232.092,98.280,eco_a1_cx = NOR2 (eco_a1_nq eco_a1_ne_x)
spare_102_nor21,NOR2x1_ASAP7_75t_R,232.524,111.510,eco_a1_cy = NOR2 (eco_a1_nq eco_a1_ne_y)
spare_79_nor21,NOR2x1_ASAP7_75t_R,217.890,82.620,eco_a1_cz = NOR2 (eco_a1_nq eco_a1_ne_z)
spare_80_nand21,NAND2x1_ASAP7_75t_R,232.470,82.080,eco_a1_ne_3 = NAND2 (eco_a1_h eco_a1_l)
spare_80_nor20,NOR2x1_ASAP7_75t_R,233.334,82.080,eco_a1_c3 = NOR2 (eco_a1_nq eco_a1_ne_3)
spare_89_and21,AND2x2_ASAP7_75t_R,203.364,97.470,eco_a1_nzx_ab = AND2 (u_addr_gen/u_resolver/_0605_ u_addr_gen/u_resolver/_1581_)
spare_89_and20,AND2x2_ASAP7_75t_R,202.716,97.470,eco_a1_nzx = AND2 (eco_a1_nzx_ab u_addr_gen/u_resolver/_1582_)
spare_89_or21,OR2x2_ASAP7_75t_R,203.364,97.200,eco_a1_nzy = OR2 (u_addr_gen/u_resolver/_1583_ u_addr_gen/u_resolver/_1589_)
spare_89_inv0,INVx1_ASAP7_75t_R,202.014,97.740,eco_a1_zx_n = INV (eco_a1_nzx)
spare_89_inv1,INVx1_ASAP7_75t_R,202.122,97.200,eco_a1_zz_n = INV (u_addr_gen/u_resolver/_1532_)
spare_89_nor21,NOR2x1_ASAP7_75t_R,202.500,97.740,eco_a1_nyz_n = NOR2 (eco_a1_nzy u_addr_gen/u_resolver/_1532_)
spare_89_nor20,NOR2x1_ASAP7_75t_R,202.176,97.740,eco_a1_nxz_n = NOR2 (eco_a1_nzx u_addr_gen/u_resolver/_1532_)
spare_100_nor21,NOR2x1_ASAP7_75t_R,203.526,112.050,eco_a1_nxy_n = NOR2 (eco_a1_nzx eco_a1_nzy)
spare_100_and21,AND2x2_ASAP7_75t_R,203.526,112.860,eco_a1_pl_xy = AND2 (eco_a1_nzx eco_a1_nzy)
spare_100_and20,AND2x2_ASAP7_75t_R,202.446,112.860,eco_a1_pl_yz = AND2 (eco_a1_nzy u_addr_gen/u_resolver/_1532_)
spare_100_nor20,NOR2x1_ASAP7_75t_R,202.824,112.320,eco_a1_pl_x2 = NOR2 (eco_a1_zx_n eco_a1_nyz_n)
spare_101_nor21,NOR2x1_ASAP7_75t_R,216.810,112.050,eco_a1_pl_z2 = NOR2 (eco_a1_zz_n eco_a1_nxy_n)
spare_78_nor20,NOR2x1_ASAP7_75t_R,202.716,82.350,eco_a1_zx = NOR2 (eco_a1_nzx eco_a1_nyz_n)
spare_78_nor21,NOR2x1_ASAP7_75t_R,200.124,83.700,eco_a1_zy = NOR2 (eco_a1_nzy eco_a1_nxz_n)
spare_101_nor20,NOR2x1_ASAP7_75t_R,216.594,113.130,eco_a1_zz = NOR2 (u_addr_gen/u_resolver/_1532_ eco_a1_nxy_n)
spare_100_nand21,NAND2x1_ASAP7_75t_R,202.662,111.510,eco_a1_valid = NAND2 (eco_a1_nxy_n eco_a1_zz_n)
spare_101_ao221,AO22x1_ASAP7_75t_R,217.998,111.240,eco_a1_m10 = AO22 (eco_a1_cx eco_a1_pl_x2 eco_a1_cy eco_a1_pl_yz)
spare_101_ao220,AO22x1_ASAP7_75t_R,217.512,113.130,eco_a1_m11 = AO22 (eco_a1_cy eco_a1_pl_xy eco_a1_cz eco_a1_pl_z2)
spare_90_aoi22,AOI22x1_ASAP7_75t_R,216.702,97.200,eco_a1_m01a_n = AOI22 (eco_a1_cx eco_a1_zx eco_a1_cy eco_a1_zy)
spare_91_aoi22,AOI22x1_ASAP7_75t_R,231.768,96.390,eco_a1_m01b_n = AOI22 (eco_a1_cz eco_a1_zz eco_a1_c3 eco_a1_valid)
spare_90_nand20,NAND2x1_ASAP7_75t_R,217.404,97.200,eco_a1_m01 = NAND2 (eco_a1_m01a_n eco_a1_m01b_n)
spare_101_or21,OR2x2_ASAP7_75t_R,217.674,111.510,eco_a1_flip0 = OR2 (eco_a1_m01 eco_a1_m11)
spare_101_or20,OR2x2_ASAP7_75t_R,217.782,111.780,eco_a1_flip1 = OR2 (eco_a1_m01 eco_a1_m10)
spare_89_xor20,XOR2x1_ASAP7_75t_R,201.366,98.010,u_addr_gen/target_array\[0\] = XOR2 (eco_a1_array_a0_0 eco_a1_flip0)
spare_100_xor20,XOR2x1_ASAP7_75t_R,203.310,111.240,u_addr_gen/target_array\[1\] = XOR2 (eco_a1_array_a0_1 eco_a1_flip1)
spare_78_and20,AND2x2_ASAP7_75t_R,201.690,82.080,eco_a1_w = AND2 (eco_a1_array_a0_1 eco_a1_array_a0_0)
spare_88_nor20,NOR2x1_ASAP7_75t_R,186.300,96.390,eco_a1_b00 = NOR2 (eco_a1_array_a0_1 eco_a1_array_a0_0)
spare_90_inv1,INVx1_ASAP7_75t_R,216.756,98.010,eco_a1_nt0 = INV (eco_a1_array_a0_0)
spare_100_inv1,INVx1_ASAP7_75t_R,203.148,111.240,eco_a1_nt1 = INV (eco_a1_array_a0_1)
spare_88_nor21,NOR2x1_ASAP7_75t_R,186.516,96.930,eco_a1_b01 = NOR2 (eco_a1_nt0 eco_a1_array_a0_1)
spare_99_nor21,NOR2x1_ASAP7_75t_R,187.542,112.590,eco_a1_b10 = NOR2 (eco_a1_nt1 eco_a1_array_a0_0)
spare_77_or21,OR2x2_ASAP7_75t_R,188.028,82.620,eco_a1_p01 = OR2 (eco_a1_w eco_a1_b00)
spare_77_or20,OR2x2_ASAP7_75t_R,188.352,82.080,eco_a1_p10 = OR2 (eco_a1_w eco_a1_b01)
spare_88_or20,OR2x2_ASAP7_75t_R,188.406,97.470,eco_a1_p11 = OR2 (eco_a1_w eco_a1_b10)
spare_100_inv0,INVx1_ASAP7_75t_R,202.446,111.240,eco_a1_nt2 = INV (eco_a1_array_a0_2)
spare_89_ao220,AO22x1_ASAP7_75t_R,200.664,96.930,eco_a1_q01 = AO22 (eco_a1_w eco_a1_array_a0_2 eco_a1_b00 eco_a1_nt2)
spare_89_ao221,AO22x1_ASAP7_75t_R,202.284,97.200,eco_a1_q10 = AO22 (eco_a1_w eco_a1_array_a0_2 eco_a1_b01 eco_a1_nt2)
spare_100_ao221,AO22x1_ASAP7_75t_R,202.608,111.240,eco_a1_q11 = AO22 (eco_a1_w eco_a1_array_a0_2 eco_a1_b10 eco_a1_nt2)
spare_88_and20,AND2x2_ASAP7_75t_R,185.868,97.470,eco_a1_t23 = AND2 (eco_a1_array_a0_2 eco_a1_array_a0_3)
spare_77_and20,AND2x2_ASAP7_75t_R,188.082,81.810,eco_a1_w23 = AND2 (eco_a1_w eco_a1_t23)
spare_87_nor21,NOR2x1_ASAP7_75t_R,173.664,98.280,eco_a1_nt23 = NOR2 (eco_a1_array_a0_2 eco_a1_array_a0_3)
spare_88_and21,AND2x2_ASAP7_75t_R,186.192,96.930,eco_a1_r00b = AND2 (eco_a1_b00 eco_a1_nt23)
spare_87_and20,AND2x2_ASAP7_75t_R,172.368,97.740,eco_a1_r01b = AND2 (eco_a1_b01 eco_a1_nt23)
spare_99_and20,AND2x2_ASAP7_75t_R,185.868,112.050,eco_a1_r10b = AND2 (eco_a1_b10 eco_a1_nt23)
spare_88_or21,OR2x2_ASAP7_75t_R,186.948,96.930,eco_a1_r01 = OR2 (eco_a1_w23 eco_a1_r00b)
spare_87_or20,OR2x2_ASAP7_75t_R,173.016,96.660,eco_a1_r10 = OR2 (eco_a1_w23 eco_a1_r01b)
spare_87_or21,OR2x2_ASAP7_75t_R,172.962,98.010,eco_a1_r11 = OR2 (eco_a1_w23 eco_a1_r10b)
spare_89_aoi22,AOI22x1_ASAP7_75t_R,202.824,97.200,eco_a1_f2a_n = AOI22 (eco_a1_m01 eco_a1_p01 eco_a1_m10 eco_a1_p10)
spare_100_nand20,NAND2x1_ASAP7_75t_R,203.148,111.780,eco_a1_f2b_n = NAND2 (eco_a1_m11 eco_a1_p11)
spare_89_nand21,NAND2x1_ASAP7_75t_R,203.202,97.740,eco_a1_f2 = NAND2 (eco_a1_f2a_n eco_a1_f2b_n)
spare_78_xor21,XOR2x1_ASAP7_75t_R,202.284,83.700,u_addr_gen/target_array\[2\] = XOR2 (eco_a1_array_a0_2 eco_a1_f2)
spare_101_aoi22,AOI22x1_ASAP7_75t_R,216.324,111.510,eco_a1_f3a_n = AOI22 (eco_a1_m01 eco_a1_q01 eco_a1_m10 eco_a1_q10)
spare_101_nand21,NAND2x1_ASAP7_75t_R,216.486,112.590,eco_a1_f3b_n = NAND2 (eco_a1_m11 eco_a1_q11)
spare_101_nand20,NAND2x1_ASAP7_75t_R,216.810,111.780,eco_a1_f3 = NAND2 (eco_a1_f3a_n eco_a1_f3b_n)
spare_100_xor21,XOR2x1_ASAP7_75t_R,201.744,111.240,u_addr_gen/target_array\[3\] = XOR2 (eco_a1_array_a0_3 eco_a1_f3)
spare_100_aoi22,AOI22x1_ASAP7_75t_R,201.150,111.240,eco_a1_f4a_n = AOI22 (eco_a1_m01 eco_a1_r01 eco_a1_m10 eco_a1_r10)
spare_99_nand21,NAND2x1_ASAP7_75t_R,187.434,111.510,eco_a1_f4b_n = NAND2 (eco_a1_m11 eco_a1_r11)
spare_99_nand20,NAND2x1_ASAP7_75t_R,186.192,111.510,eco_a1_f4 = NAND2 (eco_a1_f4a_n eco_a1_f4b_n)
spare_88_xor21,XOR2x1_ASAP7_75t_R,187.812,96.930,u_addr_gen/target_array\[4\] = XOR2 (eco_a1_array_a0_4 eco_a1_f4)
spare_90_flop0,SDFHx1_ASAP7_75t_R,216.000,96.930,spare_90_flop0_qn = not seq_status[3] (D eco_a1_sat_d)
spare_101_and21,AND2x2_ASAP7_75t_R,217.458,112.050,eco_a1_sat_clear = AND2 (u_addr_gen/net7953 u_addr_gen/_0090_)
spare_102_nor20,NOR2x1_ASAP7_75t_R,233.334,112.320,eco_a1_sat_hold = NOR2 (spare_90_flop0_qn eco_a1_sat_clear)
spare_90_or20,OR2x2_ASAP7_75t_R,218.592,96.930,eco_a1_sat_set = OR2 (lane_ovf eco_a1_sat_hold)
spare_101_and20,AND2x2_ASAP7_75t_R,215.838,111.510,eco_a1_sat_d = AND2 (walker_reset_n eco_a1_sat_set)
spare_91_inv0,INVx1_ASAP7_75t_R,233.010,98.280,eco_a1_sat_q = INV (spare_90_flop0_qn)
