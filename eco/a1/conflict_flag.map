# ===========================================================================
# conflict_flag.map: A1 conflict flag next state on top spare cells
# ===========================================================================

# Nets of the routed A0 top, found by simulating its gates against the RTL
# terms. The lane terms arrive with head_access, about 1,040 ps after the
# edge at SS, so at most four gates follow them.

# Selected lane of each bank (lane_selected); lane 7 is selected when open.
# Buffered copies are taken where the A0 top has them, so that the taps load
# the crossbar's critical nets as little as possible.
tap S0   net:net14671
tap S1   net:net14670
tap S2   net:net14668
tap S3   net:net14597
tap S4   net:_03214_
tap S5   net:net14692
tap S6   net:net16411
tap S7   net:net7554

# Each lane's bank is free: lane_ready (R), or its complement (nR), or an
# open lane on a free bank (W), or its complement (nW); W and R agree on a
# selected lane. Lanes 2 to 4, 6 and 7 take complements from the A0 gates,
# which spares an inverter and puts no load on their critical inverters.
# The A0 top has no complement of lane 5's term, so W5 takes an inverter,
# and nW4 and W5 tap nets that equal their terms only on a selected lane,
# which is all that the set term reads.
tap R0   net:_03324_
tap R1   net:_03457_
tap nR2  net:_03415_
tap nR3  net:_03527_
tap nW4  net:_03568_
tap W5   net:_03610_
tap nR6  net:_03367_
tap nW7  net:_03484_

# head_access, and the core reset (high in reset)
tap ha   net:net16433
tap rst  net:net17010

# The lane terms arrive with head_access, so the ECO keeps the gates that
# they feed together, up to the flag
late S0 S1 S2 S3 S4 S5 S6 S7 R0 R1 nR2 nR3 nW4 W5 nR6 nW7 ha

# Register port at the west edge. The SDFH output is QN, so the register
# taps are complements; Z is address_q[3:0] == 0 and K is core_ack_q.
tap Z    net:_10893_
tap nA4  pin:u_reg_port.address_q[4]$_DFF_P_/QN
tap nA5  pin:u_reg_port.address_q[5]$_DFF_P_/QN
tap nA6  pin:u_reg_port.address_q[6]$_DFF_P_/QN
tap nA7  pin:u_reg_port.address_q[7]$_DFF_P_/QN
tap nD0  pin:u_reg_port.write_data_q[0]$_DFF_P_/QN
tap nWr  pin:u_reg_port.write_q$_DFF_P_/QN
tap nRq  pin:u_reg_port.u_request_sync.sync_stage2_q$_DFF_P_/QN
tap K    net:_07156_

# The flag's own spare flop
tap nF   pin:u_reg_port.conflict_flag_q$_NEW_/QN

# ---------------------------------------------------------------------------
# Set term, beside the crossbar
# ---------------------------------------------------------------------------

# A selected lane whose bank is taken; head_access joins last
gate nR0    INVx1      R0
gate nR1    INVx1      R1
gate nW5    INVx1      W5
gate m01    AOI22x1    S0 nR0 S1 nR1
gate m23    AOI22x1    S2 nR2 S3 nR3
gate m45    AOI22x1    S4 nW4 S5 nW5
gate m67    AOI22x1    S6 nR6 S7 nW7
gate o03    NAND2x1    m01 m23
gate o47    NAND2x1    m45 m67
gate nset   AOI22x1    ha o03 ha o47

# ---------------------------------------------------------------------------
# Clear term, beside the register port
# ---------------------------------------------------------------------------

# Address 0x20, data bit 0 and the write strobe. The core reset clears the
# flag in any case, so the strobe is taken without it. address_q[7:4] stand
# 150 um south of the other port registers, so their part is decoded there.
gate a0     NAND2x1    nA6 nA7
gate a1     NOR2x1     a0 nA5
gate a2     NAND2x1    a1 nA4
gate a3     NOR2x1     nD0 nWr
gate a4     NAND2x1    Z a3
gate a5     NOR2x1     a2 a4
gate p0     NOR2x1     nRq K
gate nclr   NAND2x1    a5 p0

# About 330 um east to the flag, repeated so that no x1 gate drives more
# than a fifth of the run
gate c1     INVx1      nclr
gate c2     INVx1      c1
gate c3     INVx1      c2
gate c4     INVx1      c3

# ---------------------------------------------------------------------------
# Next state: the core reset over a set, a set over a clear
# ---------------------------------------------------------------------------
gate F      INVx1      nF
gate nkeep  NAND2x1    F c4
gate flagD  AOI22x1    nset nkeep rst rst
gate flag   SDFHx1     flagD

check flagD = (not rst) and ((ha and ((S0 and not R0) or (S1 and not R1) or (S2 and nR2) or (S3 and nR3) or (S4 and nW4) or (S5 and not W5) or (S6 and nR6) or (S7 and nW7))) or ((not nF) and not (Z and nA4 and not nA5 and nA6 and nA7 and not nD0 and not nWr and not nRq and not K)))
