# ===========================================================================
# conflict_read.map: A1 read of STATUS bit 0 on top spare cells
# ===========================================================================

# STATUS bit 0 joins the A0 read value of bit 0, which is zero at address
# 0x20, ahead of core_read_data_q[0] at the register port.
tap V    net:_10913_
tap Z    net:_10893_
tap nA4  pin:u_reg_port.address_q[4]$_DFF_P_/QN
tap nA5  pin:u_reg_port.address_q[5]$_DFF_P_/QN
tap nA6  pin:u_reg_port.address_q[6]$_DFF_P_/QN
tap nA7  pin:u_reg_port.address_q[7]$_DFF_P_/QN
tap nF   pin:u_reg_port.conflict_flag_q$_NEW_/QN

# The flag's complement, about 330 um west from the crossbar
gate f1     INVx1      nF
gate f2     INVx1      f1
gate f3     INVx1      f2
gate f4     INVx1      f3

# address_q[7:4] are decoded beside their registers, 150 um south
gate b0     NAND2x1    nA6 nA7
gate b1     NOR2x1     b0 nA5
gate b2     NAND2x1    b1 nA4
gate b3     NOR2x1     b2 f4
gate nsel   NAND2x1    b3 Z
gate nV     INVx1      V
gate readD  NAND2x1    nsel nV

check readD = V or ((not nF) and Z and nA4 and not nA5 and nA6 and nA7)
