# ===========================================================================
# conflict_flag.map: A1 LDS conflict flag on top spare cells
# ===========================================================================

# Terms of the LDS crossbar, named by function. Their nets in the routed A0
# top are found by simulating its gates against the RTL terms, and the
# repair buffers that the router added may carry them.
tap ra0   fn:read_any[0]
tap ra1   fn:read_any[1]
tap ra2   fn:read_any[2]
tap ra3   fn:read_any[3]
tap ra4   fn:read_any[4]
tap ra5   fn:read_any[5]
tap ra6   fn:read_any[6]
tap ra7   fn:read_any[7]
tap ra8   fn:read_any[8]
tap ra9   fn:read_any[9]
tap ra10  fn:read_any[10]
tap ra11  fn:read_any[11]
tap ra12  fn:read_any[12]
tap ra13  fn:read_any[13]
tap ra14  fn:read_any[14]
tap ra15  fn:read_any[15]
tap la0   fn:lane_access[0]
tap la1   fn:lane_access[1]
tap la2   fn:lane_access[2]
tap la4   fn:lane_access[4]
tap la5   fn:lane_access[5]
tap la6   fn:lane_access[6]
tap la7   fn:lane_access[7]
tap la8   fn:lane_access[8]
tap la9   fn:lane_access[9]
tap la10  fn:lane_access[10]
tap la11  fn:lane_access[11]
tap la13  fn:lane_access[13]
tap la14  fn:lane_access[14]
tap la15  fn:lane_access[15]
tap ly3   fn:lane_any[3]
tap ly12  fn:lane_any[12]
tap ha    fn:head_access

# Register port and reset. The SDFH output is QN, so these are complements.
tap nA0   pin:u_reg_port.address_q[0]$_DFF_P_/QN
tap nA1   pin:u_reg_port.address_q[1]$_DFF_P_/QN
tap nA2   pin:u_reg_port.address_q[2]$_DFF_P_/QN
tap nA3   pin:u_reg_port.address_q[3]$_DFF_P_/QN
tap nA4   pin:u_reg_port.address_q[4]$_DFF_P_/QN
tap nA5   pin:u_reg_port.address_q[5]$_DFF_P_/QN
tap nA6   pin:u_reg_port.address_q[6]$_DFF_P_/QN
tap nA7   pin:u_reg_port.address_q[7]$_DFF_P_/QN
tap nWD0  pin:u_reg_port.write_data_q[0]$_DFF_P_/QN
tap rv0   pin:u_reg_port.core_read_data_q[0]$_DFF_P_/D
tap strobe fn:access_and_write_q
tap nrst  fn:core_reset_asserted

# A lane access of a bank includes head_access.
assume not (la0 or la1 or la2 or la4 or la5 or la6 or la7 or la8 or la9 or la10 or la11 or la13 or la14 or la15) or ha

# ---------------------------------------------------------------------------
# Set term, beside the LDS crossbar
# ---------------------------------------------------------------------------

# Every lane access holds head_access, so the OR over the banks is taken
# first and head_access joins once, where the two banks without a lane
# access term need it.
gate s0     AOI22x1    ra0 la0 ra1 la1
gate s1     AOI22x1    ra2 la2 ra4 la4
gate s2     AOI22x1    ra5 la5 ra6 la6
gate s3     AOI22x1    ra7 la7 ra8 la8
gate s4     AOI22x1    ra9 la9 ra10 la10
gate s5     AOI22x1    ra11 la11 ra13 la13
gate s6     AOI22x1    ra14 la14 ra15 la15
gate s7     AOI22x1    ra3 ly3 ra12 ly12
gate u0     NAND2x1    s0 s1
gate u1     NAND2x1    s2 s3
gate u2     NAND2x1    s4 s5
gate u3     NAND2x1    s6 s7
gate nany   NOR4xp75   u0 u1 u2 u3
gate any    INVx1      nany

# ---------------------------------------------------------------------------
# Flag, beside the LDS crossbar
# ---------------------------------------------------------------------------

# A set wins over a clear, and the core reset over both.
gate keep   NOR2x1     nF clear
gate hold   AOI22x1    ha any keep keep
gate flagD  NOR2x1     nrst hold
gate nF     SDFHx1     flagD

# ---------------------------------------------------------------------------
# Decode, clear and read, beside the register port
# ---------------------------------------------------------------------------

gate a5     INVx1      nA5
gate q0     NAND2x1    nA7 nA6
gate q1     NAND2x1    nA4 nA3
gate q2     NAND2x1    nA2 nA1
gate q3     NAND2x1    nA0 a5
gate dec    NOR4xp75   q0 q1 q2 q3
gate nstb   INVx1      strobe
gate sw     NOR2x1     nstb nWD0
gate nclear NAND2x1    dec sw
gate rd     AOI22x1    dec F rv0 rv0
gate rv0n   INVx1      rd

# The two nets that run between the crossbar and the register port, each
# repeated once midway by an inverter that the logic absorbs.
gate clear  INVx1      nclear
gate F      INVx1      nF

check flagD = (not nrst) and ((ra0 and la0) or (ra1 and la1) or (ra2 and la2) or (ra4 and la4) or (ra5 and la5) or (ra6 and la6) or (ra7 and la7) or (ra8 and la8) or (ra9 and la9) or (ra10 and la10) or (ra11 and la11) or (ra13 and la13) or (ra14 and la14) or (ra15 and la15) or (ha and ((ra3 and ly3) or (ra12 and ly12))) or (not nF and not (strobe and not nWD0 and [nA7, nA6, not nA5, nA4, nA3, nA2, nA1, nA0] == [True] * 8)))
check rv0n = rv0 or (not nF and [nA7, nA6, not nA5, nA4, nA3, nA2, nA1, nA0] == [True] * 8)
