# written by flow/scripts/eco_a1.tcl (make a1) as build/a1/lbm_part/spares_used.csv; locations in um, function as net = cell (inputs)
instance,cell,x_um,y_um,function
spare_80_inv0,INVx1_ASAP7_75t_R,231.606,82.620,eco_a1_pend4 = INV (u_addr_gen/_1376_)
spare_80_and20,AND2x2_ASAP7_75t_R,231.390,82.080,eco_a1_sel1 = AND2 (u_addr_gen/_1375_ u_addr_gen/_1377_)
spare_80_or20,OR2x2_ASAP7_75t_R,233.118,82.890,eco_a1_o23 = OR2 (u_addr_gen/_1380_ u_addr_gen/_1377_)
spare_80_nor20,NOR2x1_ASAP7_75t_R,232.416,83.430,eco_a1_sel2 = NOR2 (eco_a1_o23 u_addr_gen/_1376_)
spare_80_nor21,NOR2x1_ASAP7_75t_R,232.794,82.890,eco_a1_sel3 = NOR2 (eco_a1_o23 eco_a1_pend4)
spare_91_ao220,AO22x1_ASAP7_75t_R,232.632,97.470,eco_a1_qa = AO22 (u_addr_gen/_1380_ u_addr_gen/u_resolver/_0552_ eco_a1_sel1 u_addr_gen/u_resolver/_0551_)
spare_91_ao221,AO22x1_ASAP7_75t_R,233.010,97.740,eco_a1_qb = AO22 (eco_a1_sel2 u_addr_gen/u_resolver/_0550_ eco_a1_sel3 u_addr_gen/u_resolver/_0610_)
spare_91_or20,OR2x2_ASAP7_75t_R,232.686,97.740,eco_a1_nq = OR2 (eco_a1_qa eco_a1_qb)
spare_91_nor20,NOR2x1_ASAP7_75t_R,232.794,97.200,eco_a1_q = NOR2 (eco_a1_qa eco_a1_qb)
spare_90_ao221,AO22x1_ASAP7_75t_R,217.620,96.390,eco_a1_ha = AO22 (u_addr_gen/_1380_ u_addr_gen/u_resolver/_0561_ eco_a1_sel1 u_addr_gen/u_resolver/_0560_)
spare_80_ao221,AO22x1_ASAP7_75t_R,233.388,82.350,eco_a1_hb = AO22 (eco_a1_sel2 u_addr_gen/u_resolver/_0559_ eco_a1_sel3 u_addr_gen/u_resolver/_0607_)
spare_91_or21,OR2x2_ASAP7_75t_R,233.172,97.200,eco_a1_nh = OR2 (eco_a1_ha eco_a1_hb)
spare_91_nor21,NOR2x1_ASAP7_75t_R,231.012,97.740,eco_a1_h = NOR2 (eco_a1_ha eco_a1_hb)
spare_90_ao220,AO22x1_ASAP7_75t_R,217.674,96.660,eco_a1_la = AO22 (u_addr_gen/_1380_ u_addr_gen/u_resolver/_0555_ eco_a1_sel1 u_addr_gen/u_resolver/_0554_)
spare_80_ao220,AO22x1_ASAP7_75t_R,232.902,82.350,eco_a1_lb = AO22 (eco_a1_sel2 u_addr_gen/u_resolver/_0553_ eco_a1_sel3 u_addr_gen/u_resolver/_0608_)
spare_90_or21,OR2x2_ASAP7_75t_R,216.810,96.120,eco_a1_nl = OR2 (eco_a1_la eco_a1_lb)
spare_90_nor20,NOR2x1_ASAP7_75t_R,217.350,96.930,eco_a1_l = NOR2 (eco_a1_la eco_a1_lb)
spare_90_or20,OR2x2_ASAP7_75t_R,216.486,96.120,eco_a1_ne_x = OR2 (eco_a1_h eco_a1_l)
spare_91_nand21,NAND2x1_ASAP7_75t_R,231.390,96.930,eco_a1_ne_y = NAND2 (eco_a1_nh eco_a1_l)
spare_90_nand21,NAND2x1_ASAP7_75t_R,217.350,97.740,eco_a1_ne_z = NAND2 (eco_a1_h eco_a1_nl)
spare_91_and21,AND2x2_ASAP7_75t_R,231.930,96.930,eco_a1_mx = AND2 (eco_a1_q eco_a1_ne_x)
spare_91_and20,AND2x2_ASAP7_75t_R,233.118,97.470,eco_a1_my = AND2 (eco_a1_q eco_a1_ne_y)
spare_90_and20,AND2x2_ASAP7_75t_R,216.648,97.200,eco_a1_mz = AND2 (eco_a1_q eco_a1_ne_z)
spare_91_xor21,XOR2x1_ASAP7_75t_R,230.742,96.930,eco_a1_keep_x = XOR2 (u_addr_gen/u_resolver/_1078_ eco_a1_mx)
spare_91_xor20,XOR2x1_ASAP7_75t_R,231.066,96.660,eco_a1_keep_xn = XOR2 (u_addr_gen/_1370_ eco_a1_mx)
spare_90_xor20,XOR2x1_ASAP7_75t_R,216.702,96.930,eco_a1_keep_y = XOR2 (u_addr_gen/u_resolver/_1078_ eco_a1_my)
spare_90_xor21,XOR2x1_ASAP7_75t_R,216.000,97.200,eco_a1_keep_z = XOR2 (u_addr_gen/u_resolver/_1078_ eco_a1_mz)
spare_90_nor21,NOR2x1_ASAP7_75t_R,217.242,97.200,eco_a1_cx = NOR2 (eco_a1_nq eco_a1_ne_x)
spare_102_nor21,NOR2x1_ASAP7_75t_R,232.740,112.050,eco_a1_cy = NOR2 (eco_a1_nq eco_a1_ne_y)
spare_101_nor20,NOR2x1_ASAP7_75t_R,218.052,112.320,eco_a1_cz = NOR2 (eco_a1_nq eco_a1_ne_z)
spare_91_nand20,NAND2x1_ASAP7_75t_R,231.822,96.660,eco_a1_ne_3 = NAND2 (eco_a1_h eco_a1_l)
spare_102_nor20,NOR2x1_ASAP7_75t_R,233.334,113.940,eco_a1_c3 = NOR2 (eco_a1_nq eco_a1_ne_3)
spare_79_and21,AND2x2_ASAP7_75t_R,216.702,82.890,eco_a1_nzx_ab = AND2 (net6804 u_addr_gen/u_resolver/_1580_)
spare_79_and20,AND2x2_ASAP7_75t_R,217.728,81.270,eco_a1_nzx = AND2 (eco_a1_nzx_ab u_addr_gen/u_resolver/_1581_)
spare_79_or21,OR2x2_ASAP7_75t_R,217.566,82.080,eco_a1_nzy = OR2 (u_addr_gen/u_resolver/_1582_ u_addr_gen/u_resolver/_1588_)
spare_79_inv0,INVx1_ASAP7_75t_R,217.890,82.080,eco_a1_zx_n = INV (eco_a1_nzx)
spare_79_inv1,INVx1_ASAP7_75t_R,216.756,81.270,eco_a1_zz_n = INV (u_addr_gen/u_resolver/_1531_)
spare_79_nor21,NOR2x1_ASAP7_75t_R,217.566,81.810,eco_a1_nyz_n = NOR2 (eco_a1_nzy u_addr_gen/u_resolver/_1531_)
spare_79_nor20,NOR2x1_ASAP7_75t_R,216.648,81.810,eco_a1_nxz_n = NOR2 (eco_a1_nzx u_addr_gen/u_resolver/_1531_)
spare_78_nor21,NOR2x1_ASAP7_75t_R,203.094,81.540,eco_a1_nxy_n = NOR2 (eco_a1_nzx eco_a1_nzy)
spare_63_and21,AND2x2_ASAP7_75t_R,217.296,68.310,eco_a1_pl_xy = AND2 (eco_a1_nzx eco_a1_nzy)
spare_80_and21,AND2x2_ASAP7_75t_R,231.930,81.810,eco_a1_pl_yz = AND2 (eco_a1_nzy u_addr_gen/u_resolver/_1531_)
spare_63_nor20,NOR2x1_ASAP7_75t_R,216.324,67.770,eco_a1_pl_x2 = NOR2 (eco_a1_zx_n eco_a1_nyz_n)
spare_78_nor20,NOR2x1_ASAP7_75t_R,202.068,82.620,eco_a1_pl_z2 = NOR2 (eco_a1_zz_n eco_a1_nxy_n)
spare_63_nor21,NOR2x1_ASAP7_75t_R,215.838,67.770,eco_a1_zx = NOR2 (eco_a1_nzx eco_a1_nyz_n)
spare_62_nor21,NOR2x1_ASAP7_75t_R,203.580,67.230,eco_a1_zy = NOR2 (eco_a1_nzy eco_a1_nxz_n)
spare_89_nor20,NOR2x1_ASAP7_75t_R,203.688,98.550,eco_a1_zz = NOR2 (u_addr_gen/u_resolver/_1531_ eco_a1_nxy_n)
spare_79_nand20,NAND2x1_ASAP7_75t_R,216.378,82.890,eco_a1_valid = NAND2 (eco_a1_nxy_n eco_a1_zz_n)
spare_79_ao220,AO22x1_ASAP7_75t_R,217.026,82.890,eco_a1_m10 = AO22 (eco_a1_cx eco_a1_pl_x2 eco_a1_cy eco_a1_pl_yz)
spare_79_ao221,AO22x1_ASAP7_75t_R,217.566,81.540,eco_a1_m11 = AO22 (eco_a1_cy eco_a1_pl_xy eco_a1_cz eco_a1_pl_z2)
spare_79_aoi22,AOI22x1_ASAP7_75t_R,216.918,81.270,eco_a1_m01a_n = AOI22 (eco_a1_cx eco_a1_zx eco_a1_cy eco_a1_zy)
spare_90_aoi22,AOI22x1_ASAP7_75t_R,216.162,97.470,eco_a1_m01b_n = AOI22 (eco_a1_cz eco_a1_zz eco_a1_c3 eco_a1_valid)
spare_90_nand20,NAND2x1_ASAP7_75t_R,216.486,96.390,eco_a1_m01 = NAND2 (eco_a1_m01a_n eco_a1_m01b_n)
spare_79_or20,OR2x2_ASAP7_75t_R,217.188,81.540,eco_a1_flip0 = OR2 (eco_a1_m01 eco_a1_m11)
spare_89_or20,OR2x2_ASAP7_75t_R,203.634,96.660,eco_a1_flip1 = OR2 (eco_a1_m01 eco_a1_m10)
spare_79_xor20,XOR2x1_ASAP7_75t_R,217.350,82.620,u_addr_gen/target_array\[0\] = XOR2 (eco_a1_array_a0_0 eco_a1_flip0)
spare_79_xor21,XOR2x1_ASAP7_75t_R,215.946,82.350,u_addr_gen/target_array\[1\] = XOR2 (eco_a1_array_a0_1 eco_a1_flip1)
spare_90_and21,AND2x2_ASAP7_75t_R,216.756,96.660,eco_a1_w = AND2 (eco_a1_array_a0_1 eco_a1_array_a0_0)
spare_101_nor21,NOR2x1_ASAP7_75t_R,216.108,111.780,eco_a1_b00 = NOR2 (eco_a1_array_a0_1 eco_a1_array_a0_0)
spare_90_inv1,INVx1_ASAP7_75t_R,216.972,97.200,eco_a1_nt0 = INV (eco_a1_array_a0_0)
spare_80_inv1,INVx1_ASAP7_75t_R,232.146,82.080,eco_a1_nt1 = INV (eco_a1_array_a0_1)
spare_89_nor21,NOR2x1_ASAP7_75t_R,201.096,96.930,eco_a1_b01 = NOR2 (eco_a1_nt0 eco_a1_array_a0_1)
spare_64_nor21,NOR2x1_ASAP7_75t_R,232.902,67.770,eco_a1_b10 = NOR2 (eco_a1_nt1 eco_a1_array_a0_0)
spare_101_or20,OR2x2_ASAP7_75t_R,216.108,112.050,eco_a1_p01 = OR2 (eco_a1_w eco_a1_b00)
spare_89_or21,OR2x2_ASAP7_75t_R,203.040,98.550,eco_a1_p10 = OR2 (eco_a1_w eco_a1_b01)
spare_80_or21,OR2x2_ASAP7_75t_R,233.982,82.620,eco_a1_p11 = OR2 (eco_a1_w eco_a1_b10)
spare_90_inv0,INVx1_ASAP7_75t_R,216.702,97.470,eco_a1_nt2 = INV (eco_a1_array_a0_2)
spare_101_ao220,AO22x1_ASAP7_75t_R,217.944,111.780,eco_a1_q01 = AO22 (eco_a1_w eco_a1_array_a0_2 eco_a1_b00 eco_a1_nt2)
spare_89_ao221,AO22x1_ASAP7_75t_R,202.986,96.390,eco_a1_q10 = AO22 (eco_a1_w eco_a1_array_a0_2 eco_a1_b01 eco_a1_nt2)
spare_78_ao221,AO22x1_ASAP7_75t_R,202.878,82.080,eco_a1_q11 = AO22 (eco_a1_w eco_a1_array_a0_2 eco_a1_b10 eco_a1_nt2)
spare_78_and21,AND2x2_ASAP7_75t_R,202.932,82.890,eco_a1_t23 = AND2 (eco_a1_array_a0_2 eco_a1_array_a0_3)
spare_89_and20,AND2x2_ASAP7_75t_R,202.716,97.740,eco_a1_w23 = AND2 (eco_a1_w eco_a1_t23)
spare_64_nor20,NOR2x1_ASAP7_75t_R,232.578,66.960,eco_a1_nt23 = NOR2 (eco_a1_array_a0_2 eco_a1_array_a0_3)
spare_78_and20,AND2x2_ASAP7_75t_R,202.284,82.350,eco_a1_r00b = AND2 (eco_a1_b00 eco_a1_nt23)
spare_63_and20,AND2x2_ASAP7_75t_R,216.108,66.960,eco_a1_r01b = AND2 (eco_a1_b01 eco_a1_nt23)
spare_64_and20,AND2x2_ASAP7_75t_R,233.226,67.770,eco_a1_r10b = AND2 (eco_a1_b10 eco_a1_nt23)
spare_78_or21,OR2x2_ASAP7_75t_R,202.122,81.810,eco_a1_r01 = OR2 (eco_a1_w23 eco_a1_r00b)
spare_78_or20,OR2x2_ASAP7_75t_R,201.528,81.540,eco_a1_r10 = OR2 (eco_a1_w23 eco_a1_r01b)
spare_63_or21,OR2x2_ASAP7_75t_R,217.566,67.770,eco_a1_r11 = OR2 (eco_a1_w23 eco_a1_r10b)
spare_89_aoi22,AOI22x1_ASAP7_75t_R,200.556,96.930,eco_a1_f2a_n = AOI22 (eco_a1_m01 eco_a1_p01 eco_a1_m10 eco_a1_p10)
spare_80_nand20,NAND2x1_ASAP7_75t_R,231.606,81.810,eco_a1_f2b_n = NAND2 (eco_a1_m11 eco_a1_p11)
spare_79_nand21,NAND2x1_ASAP7_75t_R,217.890,82.890,eco_a1_f2 = NAND2 (eco_a1_f2a_n eco_a1_f2b_n)
spare_80_xor20,XOR2x1_ASAP7_75t_R,231.012,82.350,u_addr_gen/target_array\[2\] = XOR2 (eco_a1_array_a0_2 eco_a1_f2)
spare_101_aoi22,AOI22x1_ASAP7_75t_R,216.054,112.320,eco_a1_f3a_n = AOI22 (eco_a1_m01 eco_a1_q01 eco_a1_m10 eco_a1_q10)
spare_78_nand21,NAND2x1_ASAP7_75t_R,202.446,81.810,eco_a1_f3b_n = NAND2 (eco_a1_m11 eco_a1_q11)
spare_89_nand21,NAND2x1_ASAP7_75t_R,203.148,96.120,eco_a1_f3 = NAND2 (eco_a1_f3a_n eco_a1_f3b_n)
spare_78_xor20,XOR2x1_ASAP7_75t_R,202.662,82.350,u_addr_gen/target_array\[3\] = XOR2 (eco_a1_array_a0_3 eco_a1_f3)
spare_78_aoi22,AOI22x1_ASAP7_75t_R,201.474,82.350,eco_a1_f4a_n = AOI22 (eco_a1_m01 eco_a1_r01 eco_a1_m10 eco_a1_r10)
spare_63_nand20,NAND2x1_ASAP7_75t_R,216.270,67.500,eco_a1_f4b_n = NAND2 (eco_a1_m11 eco_a1_r11)
spare_62_nand21,NAND2x1_ASAP7_75t_R,203.256,67.230,eco_a1_f4 = NAND2 (eco_a1_f4a_n eco_a1_f4b_n)
spare_63_xor20,XOR2x1_ASAP7_75t_R,215.406,67.230,u_addr_gen/target_array\[4\] = XOR2 (eco_a1_array_a0_4 eco_a1_f4)
spare_91_flop1,SDFHx1_ASAP7_75t_R,230.688,97.470,spare_91_flop1_qn = not seq_status[3] (D eco_a1_sat_d)
spare_102_and20,AND2x2_ASAP7_75t_R,233.064,111.510,eco_a1_sat_clear = AND2 (u_addr_gen/net7937 u_addr_gen/_0090_)
spare_100_nor21,NOR2x1_ASAP7_75t_R,202.176,111.780,eco_a1_sat_hold = NOR2 (spare_91_flop1_qn eco_a1_sat_clear)
spare_100_or20,OR2x2_ASAP7_75t_R,202.230,112.860,eco_a1_sat_set = OR2 (lane_ovf eco_a1_sat_hold)
spare_89_and21,AND2x2_ASAP7_75t_R,201.420,96.930,eco_a1_sat_d = AND2 (walker_reset_n eco_a1_sat_set)
spare_91_inv1,INVx1_ASAP7_75t_R,233.928,96.930,eco_a1_sat_q = INV (spare_91_flop1_qn)
