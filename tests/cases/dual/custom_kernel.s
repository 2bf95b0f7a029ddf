# Kernel of the custom_kernel scenario at two lanes, which drains what the shipped kernel never uses
.loop_extra 1
.lanes 2

# i-particles and parameters
load i0.0
load i0.1
load i0.2
load i1.0
load i1.1
load i1.2
load param
clear

# body, one record per lane
.loop
load j0                                 #  0
load j1                                 #  1
load j2                                 #  2
mul j.vy * 1.0 acc ax age 0             #  3
mul j.vx * 1.0 acc ay age 3             #  4
add j.vx + j.vy nn age 0                #  5
add j.vz - j.m nn age 0                 #  6
mul r28 = j.vx * 3.0                    #  7
mul r27 = j.vy * 0.5                    #  8
add r26 = j.vx + j.vz                   #  9
mul r29 = j.vx * j.vy                   # 10
mul i.vx * j.vy acc pot age 0           # 11
nop                                     # 12
nop                                     # 13
nop                                     # 14
add r31 = r26 + -0.0                    # 15
nop                                     # 16
nop                                     # 17
nop                                     # 18
nop                                     # 19
mul r28 * 1.0 acc az age 0              # 20
mul r27 * 1.0 acc jx age 0              # 21
mul r29 * 1.0 acc jy age 0              # 22
mul r31 * 1.0 acc jz age 0              # 23
nop                                     # 24
nop                                     # 25
nop                                     # 26
nop                                     # 27
nop                                     # 28
nop                                     # 29
nop                                     # 30
nop                                     # 31
nop                                     # 32
nop                                     # 33
nop                                     # 34
nop                                     # 35
nop                                     # 36
nop                                     # 37
nop                                     # 38
nop                                     # 39
nop                                     # 40
nop                                     # 41
nop                                     # 42
nop                                     # 43
nop                                     # 44
nop                                     # 45
nop                                     # 46
nop                                     # 47
.end_loop

# drain
nop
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
