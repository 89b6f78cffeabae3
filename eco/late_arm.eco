# STATUS.LATE_ARM on release 1.1's layout, from spare cells and metal only
#
# Function (the RTL patch eco/late_arm_rtl.patch states the same):
#   set    = calendar state == S_PLACE (5'b10000) & arming & diff[48]
#   access = register state == EXEC (2'b01) & addr[13:2] == 12'h003
#   clear  = access & write & wdata[2]
#   flag  <= rst_n & (set | flag & ~clear)
#   xrdata[2].D <= old D | access & flag & rst_n
#   xerror.D    <= old D & ~access
#
# Register outputs are taken from the scan flip-flops' QN pins, so every
# "reg" net below carries the complement of the register it names. The core
# reset comes from the nearest buffer of its tree of the same polarity as
# u_core_reset.u_bypass/Y (rst_n high out of reset).
#
# Islands: c3r3 lies beside the calendar engine's state registers and near
# the register block's address, state and answer registers. It takes the
# gates that load the calendar's state nets, which time the engine's adder
# paths, so those nets gain only a few um of wire, and the flag with its
# hold, access and error terms. c4r3 takes the rest of the set term beside
# diff[48], the upper address decode and the read term, c2r3 the lower
# decode and the write term. Each AOI22 and OAI22 stands in for a NAND2 or NOR2 where an island
# has run out, with its spare inputs tied low or high. A constant 1 is the output of a spare
# inverter whose input stays on the island's tie-off. A TIEHI would serve as
# well, but it has no connection in 1.1's layout, and sign-off's frozen check
# counts a cell that gains its first connection as added.

# set term: c3r3 on the calendar's state nets, c4r3 the rest
connect spare_c3r3_nand2_0/A reg u_calendar.state[3]
connect spare_c3r3_nand2_0/B reg u_calendar.state[2]
connect spare_c3r3_nand2_0/Y new late_arm_state_32
connect spare_c3r3_nand2_1/A reg u_calendar.state[1]
connect spare_c3r3_nand2_1/B reg u_calendar.state[0]
connect spare_c3r3_nand2_1/Y new late_arm_state_10
# state[3:0] == 0
connect spare_c4r3_nor2_0/A new late_arm_state_32
connect spare_c4r3_nor2_0/B new late_arm_state_10
connect spare_c4r3_nor2_0/Y new late_arm_state_low
# state[4] & arming
connect spare_c3r3_nor2_1/A reg u_calendar.state[4]
connect spare_c3r3_nor2_1/B reg u_calendar.arming
connect spare_c3r3_nor2_1/Y new late_arm_place
connect spare_c4r3_inv_0/A reg u_calendar.diff[48]
connect spare_c4r3_inv_0/Y new late_arm_behind
# AND3, B1 and B2 stay tied low
connect spare_c4r3_ao32_0/A1 new late_arm_state_low
connect spare_c4r3_ao32_0/A2 new late_arm_place
connect spare_c4r3_ao32_0/A3 new late_arm_behind
connect spare_c4r3_ao32_0/Y new late_arm_set

# c4r3 and c3r3: address decode, upper bits
connect spare_c4r3_nand2_0/A reg u_regs.addr[13]
connect spare_c4r3_nand2_0/B reg u_regs.addr[12]
connect spare_c4r3_nand2_0/Y new late_arm_addr_13_12
connect spare_c4r3_nand2_1/A reg u_regs.addr[11]
connect spare_c4r3_nand2_1/B reg u_regs.addr[10]
connect spare_c4r3_nand2_1/Y new late_arm_addr_11_10
# NAND2 of addr[7] and addr[6] complements, A2 and B2 stay tied low
connect spare_c3r3_oai22_0/A1 reg u_regs.addr[7]
connect spare_c3r3_oai22_0/B1 reg u_regs.addr[6]
connect spare_c3r3_oai22_0/Y new late_arm_addr_7_6
# addr[13:10] == 0
connect spare_c4r3_nor2_1/A new late_arm_addr_13_12
connect spare_c4r3_nor2_1/B new late_arm_addr_11_10
connect spare_c4r3_nor2_1/Y new late_arm_addr_high

# c2r3: address decode, lower bits, and the write term
connect spare_c2r3_inv_0/Y new late_arm_high_c2r3
connect spare_c2r3_nand2_0/A reg u_regs.addr[9]
connect spare_c2r3_nand2_0/B reg u_regs.addr[8]
connect spare_c2r3_nand2_0/Y new late_arm_addr_9_8
connect spare_c2r3_nand2_1/A reg u_regs.addr[5]
connect spare_c2r3_nand2_1/B reg u_regs.addr[4]
connect spare_c2r3_nand2_1/Y new late_arm_addr_5_4
# addr[9:6] == 0
connect spare_c2r3_nor2_0/A new late_arm_addr_9_8
connect spare_c2r3_nor2_0/B new late_arm_addr_7_6
connect spare_c2r3_nor2_0/Y new late_arm_addr_mid
# addr[3] & addr[2]
connect spare_c2r3_nor2_1/A reg u_regs.addr[3]
connect spare_c2r3_nor2_1/B reg u_regs.addr[2]
connect spare_c2r3_nor2_1/Y new late_arm_addr_low
# addr[5:4] == 0 & state[0], a NOR2 with A2 and B2 high
connect spare_c2r3_aoi22_0/A1 new late_arm_addr_5_4
connect spare_c2r3_aoi22_0/A2 new late_arm_high_c2r3
connect spare_c2r3_aoi22_0/B1 reg u_regs.state[0]
connect spare_c2r3_aoi22_0/B2 new late_arm_high_c2r3
connect spare_c2r3_aoi22_0/Y new late_arm_addr_state
# write & wdata[2], a NOR2 with B1 high and B2 tied low
connect spare_c2r3_oai22_0/A1 reg u_regs.write
connect spare_c2r3_oai22_0/A2 reg u_regs.wdata[2]
connect spare_c2r3_oai22_0/B1 new late_arm_high_c2r3
connect spare_c2r3_oai22_0/Y new late_arm_write_one
# AND3, B1 and B2 stay tied low
connect spare_c2r3_ao32_0/A1 new late_arm_addr_mid
connect spare_c2r3_ao32_0/A2 new late_arm_addr_low
connect spare_c2r3_ao32_0/A3 new late_arm_addr_state
connect spare_c2r3_ao32_0/Y new late_arm_addr_low_state

# c3r3: STATUS access in EXEC, state[1] low
connect spare_c3r3_ao32_1/A1 new late_arm_addr_low_state
connect spare_c3r3_ao32_1/A2 new late_arm_addr_high
connect spare_c3r3_ao32_1/A3 reg u_regs.state[1]
connect spare_c3r3_ao32_1/Y new late_arm_access

# c3r3: the flag
connect spare_c3r3_inv_2/Y new late_arm_high_c3r3
# flag & ~clear
connect spare_c3r3_aoi22_0/A1 new late_arm_access
connect spare_c3r3_aoi22_0/A2 new late_arm_write_one
connect spare_c3r3_aoi22_0/B1 new late_arm_flag_n
connect spare_c3r3_aoi22_0/B2 new late_arm_high_c3r3
connect spare_c3r3_aoi22_0/Y new late_arm_hold
connect spare_c3r3_ao32_0/A1 new late_arm_hold
connect spare_c3r3_ao32_0/A2 tree u_core_reset.u_bypass/Y
connect spare_c3r3_ao32_0/A3 new late_arm_high_c3r3
connect spare_c3r3_ao32_0/B1 new late_arm_set
connect spare_c3r3_ao32_0/B2 tree u_core_reset.u_bypass/Y
connect spare_c3r3_ao32_0/Y new late_arm_next
connect spare_c3r3_sdfh_0/D new late_arm_next
connect spare_c3r3_sdfh_0/QN new late_arm_flag_n
connect spare_c3r3_inv_0/A new late_arm_flag_n
connect spare_c3r3_inv_0/Y new late_arm_flag

# c3r3: STATUS no longer answers a write with ERROR
connect spare_c3r3_inv_1/A pin u_regs.xerror/D
connect spare_c3r3_inv_1/Y new late_arm_error_n
connect spare_c3r3_nor2_0/A new late_arm_error_n
connect spare_c3r3_nor2_0/B new late_arm_access
connect spare_c3r3_nor2_0/Y new late_arm_error
reconnect u_regs.xerror/D new late_arm_error

# c4r3: the flag into the read answer
connect spare_c4r3_inv_1/Y new late_arm_high_c4r3
connect spare_c4r3_ao32_1/A1 new late_arm_access
connect spare_c4r3_ao32_1/A2 new late_arm_flag
connect spare_c4r3_ao32_1/A3 tree u_core_reset.u_bypass/Y
connect spare_c4r3_ao32_1/B1 pin u_regs.xrdata[2]/D
connect spare_c4r3_ao32_1/B2 new late_arm_high_c4r3
connect spare_c4r3_ao32_1/Y new late_arm_read
reconnect u_regs.xrdata[2]/D new late_arm_read
