# ===========================================================================
# bank_priority.map: A1 bank priority on slice spare cells
# ===========================================================================

# Every gate stands by the first-try flop, whose loads it takes over.
near u_arbiter.first_try_q$_SDFF_PP0_

# Taps on the routed A0 slice. The SDFH output is QN, so a flop tap is the
# complement of its register bit. Where the buffers after a flop carry a bit
# in both senses, the tap takes the copy with the most setup slack, because
# every tap loads the bank grant cone. Bank b's pending read is the A1 input
# of the AO32 that first_try_q drives in that bank.
tap nH0  pin:u_write_buffer.count_q[1]$_SDFF_PP0_/QN
tap nH1  net:net1375
tap nH2  pin:u_write_buffer.count_q[5]$_SDFF_PP0_/QN
tap nH3  net:net1376
tap L0   net:_16102_
tap L1   net:_12913_
tap L2   net:net4925
tap L3   net:_14996_
tap W0   net:net8174
tap W1   net:net4921
tap W2   net:net1365
tap W3   net:_12021_
tap bp0  pin:_30132_/A1
tap bp1  pin:_28933_/A1
tap bp2  pin:_28051_/A1
tap bp3  pin:_27178_/A1
tap nD   pin:u_write_buffer.load_valid_q$_SDFF_PP0_/QN
tap D    inv:u_write_buffer.load_valid_q$_SDFF_PP0_/QN

# load return accepted at this edge (the load register's clock-gate enable)
tap Nn   pin:u_write_buffer.u_load_gate.u_icg/ENA

# write-back accepted at this edge: wb_valid & wb_open_q & rst_n, the term
# that every bank's wb_push_q next state shares
tap Wn   pin:_41437_/Y

# first_try_q next state, which holds the synchronized reset
tap ftD  pin:u_arbiter.first_try_q$_SDFF_PP0_/D

# The sources count the load register and a load accepted at this edge once
# together (they never meet), and the input register's write-back once over
# its banks (it holds one), so the gates equal them on every input.

# Busy: a queue of two or more entries (p1), or two or more entries that
# stay after this edge. At the decode edge a bank writes when a write waits
# and no read is pending, so a queue of one entry stays behind a pending read
# (S), and the write-back in the input register stays unless its queue is
# empty and no read is pending (E). The load register and the write-back and
# load accepted at this edge count once each. Without a queue of two, the
# count bit L of a queue tells that it is not empty.
gate nS0    NAND2x1    L0 bp0
gate nS1    NAND2x1    L1 bp1
gate nS2    NAND2x1    L2 bp2
gate nS3    NAND2x1    L3 bp3
gate p1     NAND4xp75  nH0 nH1 nH2 nH3
gate p2     OAI22x1    nS0 nS1 nS2 nS3
gate p3     AOI22x1    nS0 nS1 nS2 nS3
gate C1     NAND4xp75  nS0 nS1 nS2 nS3
gate ne0    AOI22x1    W0 L0 W0 bp0
gate ne1    AOI22x1    W1 L1 W1 bp1
gate ne2    AOI22x1    W2 L2 W2 bp2
gate ne3    AOI22x1    W3 L3 W3 bp3
gate E      NAND4xp75  ne0 ne1 ne2 ne3
gate nt1    OAI22x1    D Nn C1 E
gate nt3    NAND2x1    C1 E
gate maj    NAND2x1    nt1 nt3
gate low0   NOR4xp75   p1 p2 p3 maj
gate B0     INVx1      low0
gate nB1    NOR4xp75   C1 E D Nn
gate ftn    INVx1      ftD
gate X1     NOR2x1     ftn nB1

# The write-back accepted at this edge arrives late from the pins, so it
# joins in the last two gates: busy is B0, two or more without it, or it and
# B1, one or more without it.
gate nwf    AOI22x1    ftD B0 Wn X1
gate wfD    INVx1      nwf
gate wf     SDFHx1     wfD

# write_first_q replaces first_try_q in read_blocked and write_grant
load _30150_/B  wf
load _30132_/A2 wf
load _30132_/A3 wf
load _28937_/B  wf
load _28933_/A2 wf
load _28933_/A3 wf
load _28077_/B  wf
load _28051_/A2 wf
load _28051_/A3 wf
load _27182_/B  wf
load _27178_/A2 wf
load _27178_/A3 wf

# The sources' buffer_busy, with the low count bit for a queue that is not
# empty (ready_q repeats count_q != 0, and a queue of two is busy anyway)
check wfD = ftD and ((not nH0) or (not nH1) or (not nH2) or (not nH3) or (L0 and bp0) + (L1 and bp1) + (L2 and bp2) + (L3 and bp3) >= 2 or ((L0 and bp0) or (L1 and bp1) or (L2 and bp2) or (L3 and bp3)) + ((W0 and (L0 or bp0)) or (W1 and (L1 or bp1)) or (W2 and (L2 or bp2)) or (W3 and (L3 or bp3))) + (D or Nn) >= 2 or (Wn and ((L0 and bp0) or (L1 and bp1) or (L2 and bp2) or (L3 and bp3) or (W0 and (L0 or bp0)) or (W1 and (L1 or bp1)) or (W2 and (L2 or bp2)) or (W3 and (L3 or bp3)) or D or Nn)))
