u_det/stage_s_i[0]_reg
u_det/stage_s_i[1]_reg
u_det/stage_s_i[2]_reg
u_det/stage_s_i[3]_reg
u_det/stage_s_i[4]_reg
u_det/stage_s_i[5]_reg
u_det/stage_s_i[6]_reg
u_det/stage_s_i[7]_reg
u_det/stage_s_i[8]_reg
u_det/stage_s_i[9]_reg
u_det/stage_s_q[0]_reg
u_det/stage_s_q[1]_reg
u_det/stage_s_q[2]_reg
u_det/stage_s_q[3]_reg
u_det/stage_s_q[4]_reg
u_det/stage_s_q[5]_reg
u_det/stage_s_q[6]_reg
u_det/stage_s_q[7]_reg
u_det/stage_s_q[8]_reg
u_det/stage_s_q[9]_reg
u_det/middle_good_reg
u_det/hold_mid_i[0]_reg
u_det/hold_mid_i[1]_reg
u_det/hold_mid_i[2]_reg
u_det/hold_mid_i[3]_reg
u_det/hold_mid_i[4]_reg
u_det/hold_mid_i[5]_reg
u_det/hold_mid_i[6]_reg
u_det/hold_mid_i[7]_reg
u_det/hold_mid_i[8]_reg
u_det/hold_mid_i[9]_reg
u_det/hold_mid_q[0]_reg
u_det/hold_mid_q[1]_reg
u_det/hold_mid_q[2]_reg
u_det/hold_mid_q[3]_reg
u_det/hold_mid_q[4]_reg
u_det/hold_mid_q[5]_reg
u_det/hold_mid_q[6]_reg
u_det/hold_mid_q[7]_reg
u_det/hold_mid_q[8]_reg
u_det/hold_mid_q[9]_reg
