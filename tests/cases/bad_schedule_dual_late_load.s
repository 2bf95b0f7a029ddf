# Two-lane kernel that loads lane 1's i-position after the loop, too late for the pass that reads it
.loop_extra 2
.lanes 2

# i-particles and parameters
load i0.0
load i0.1
load i0.2
load i1.1
load i1.2
load param
clear

# body, one record per lane; a note value/k belongs to the record of k iterations back
.loop
load j0 ; mul r20 = r5 * r1                            #  0 ld_j0 p2/1
fe y ; load j1 ; mul r21 = r19 * r10                   #  1 fe_y ld_j1 t2/1
add r4 = r5 + -0.0                                     #  2 ry_c/1
mul r23 = r13 * r18                                    #  3 a1/2
mul r16 = r16 * r18                                    #  4 mr3/2
mul r19 = fe * fe                                      #  5 y2
add r5 = fe + -0.0 ; fe z                              #  6 ry_m fe_z
add r22 = 1.5 - r21                                    #  7 t3/1
add r13 = r3 + -0.0                                    #  8 rz_c/1
mul r21 = r23 * 3.0                                    #  9 alpha/2
mul r18 = fe * fe                                      # 10 z2
add r3 = fe + -0.0 ; fe x ; mul r16 * r6 acc ax age 1  # 11 rz_m fe_x ax/2
add r15 = r15 + r20                                    # 12 q1/1
mul r17 = r17 * r22                                    # 13 y1/1
mul r16 * r12 acc az age 1                             # 14 az/2
mul r20 = fe * fe                                      # 15 x2
mul r22 = r21 * r6                                     # 16 bx/2
mul r23 = r21 * r14                                    # 17 by/2
mul r21 = r21 * r12                                    # 18 bz/2
mul r12 = r17 * r17 ; add r7 + -0.0 nn age 0           # 19 u1/1 r2_nn/1
add r6 = r8 + -0.0                                     # 20 rx_c/1
add r7 = r20 + r19                                     # 21 s1
add r8 = r9 - r22                                      # 22 cx/2
add r11 = r11 - r23                                    # 23 cy/2
add r19 = r2 - r21                                     # 24 cz/2
mul r9 = r12 * r10                                     # 25 u2/1
add r2 = j.vz - i.vz ; mul r16 * r14 acc ay age 1      # 26 dvz/1 ay/2
add r7 = r7 + r18                                      # 27 r2
mul r16 * r8 acc jx age 1                              # 28 jx/2
add r14 = j.m + -0.0 ; mul r16 * r11 acc jy age 1      # 29 m_m/1 jy/2
add r8 = fe + -0.0 ; mul r16 * r19 acc jz age 1        # 30 rx_m jz/2
add r11 = 1.5 - r9                                     # 31 u3/1
mul r18 = r13 * r2                                     # 32 p3/1
add r10 = r7 + eps2                                    # 33 r2e
add r9 = r0 + -0.0                                     # 34 dvx_c/1
add r0 = j.vx - i.vx                                   # 35 dvx
add r12 = r13 + -0.0                                   # 36 rz_d/1
mul r16 = r17 * r11                                    # 37 rinv/1
add r13 = r15 + r18                                    # 38 rv/1
mul r10 = r10 * 0.5 ; fe seed r10                      # 39 h fe_seed
add r11 = r1 + -0.0                                    # 40 dvy_c/1
mul r15 = r8 * r0                                      # 41 p1
add r1 = j.vy - i.vy                                   # 42 dvy
mul r19 = fe * fe                                      # 43 t1
add r17 = fe + -0.0                                    # 44 y0_m
mul r18 = r16 * r16                                    # 45 rinv2/1
mul r16 = r14 * r16 acc pot age 0                      # 46 mr/1
load j2 ; add r14 = r4 + -0.0                          # 47 ld_j2 ry_d/1
.end_loop

# drain
load i1.0
nop
nop
nop
nop
nop
drain sum 0.0
drain sum 0.1
drain sum 0.2
drain sum 0.3
drain sum 0.4
drain sum 0.5
drain sum 0.6
drain min 0.7
drain sum 1.0
drain sum 1.1
drain sum 1.2
drain sum 1.3
drain sum 1.4
drain sum 1.5
drain sum 1.6
drain min 1.7
drain or ; last
