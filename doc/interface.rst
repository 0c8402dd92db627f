.. ===========================================================================
.. interface.rst: ports, registers and ordering of the VRF block
.. ===========================================================================

====================================
VRF and LDS operand block: interface
====================================

1. Overview
===========

The block supplies the operands of four SIMD8 units. Each SIMD8 unit runs
wave32 over four cycles, so a 1,024-bit vector register moves as four
256-bit quarters of eight 32-bit lanes. The top level ``vrf_top`` holds four
slices ``u_slice0`` to ``u_slice3`` (module ``vrf_slice``), the 16 KB local
data share (LDS) and a register port. Slice *s* serves SIMD unit *s*.

All ports are sampled and driven on the rising edge of their clock. Edge
numbers in this document count rising edges of ``clk`` from the edge at which
an instruction is accepted (edge 0).

2. Clocks and resets
====================

The block has two clocks and one reset for each.

========== ============ ============================== ========================
Port       Period       Relation                       Reset (active low)
========== ============ ============================== ========================
clk        0.938 ns     core clock                     ``rst_n``
reg_clk    10 ns        asynchronous to ``clk``        ``reg_rst_n``
========== ============ ============================== ========================

Both resets may be asserted and released at any time, independently of each
other and of either clock. Each is synchronized inside the block. ``rst_n``
must stay low for at least four ``clk`` edges and ``reg_rst_n`` for at least
two ``reg_clk`` edges. After ``rst_n`` is released, ``issue_ready`` first
rises four or five ``clk`` edges later. ``reg_clk`` may be stopped, since
the core domain does not need it.

While the core domain is in reset:

* ``issue_ready`` and ``vmem_ready`` are low, ``opnd_valid`` is low and
  ``vmem_done`` is low.
* Write-backs, load returns and LDS-direct reads in flight are discarded.
  Queued write-backs that had not reached the banks are lost.
* The register port starts no access. A request that is pending when the
  core reset ends is served normally afterwards, and its own data is
  returned (a read gives the value of its own address).
* The counters, the scratch register and the status flag are cleared.

An access that the core domain completed before ``rst_n`` fell is still
acknowledged, and ``rp_ack`` can then rise while the core reset is asserted,
up to 30 ns after ``rst_n`` falls. The core reset keeps the acknowledge of
such an access, which crosses two synchronizer flops and the acknowledge
register, so three ``reg_clk`` edges can follow the access. If the core
reset arrives after the core domain has done an access but before the
synchronized request has fallen, the access is not done again after the
reset. The host sees one acknowledge for it, with the data of that access: a
read returns the value before the reset, and a write returns the value held
before it. The reset clears the written register, so SCRATCH reads 0 after
such a write. The read data do not change between the access and the fall of
the synchronized request. A new request is never answered with the
acknowledge or data of an earlier one.

``issue_ready`` and ``vmem_ready`` are gated by the synchronized core reset,
which the fall of ``rst_n`` asserts without a clock. Both fall without
waiting for a ``clk`` edge, and the core domain takes no operation or request
at an edge at which they are low. ``issue_ready``, ``vmem_ready``,
``opnd_valid`` and ``vmem_done`` are low from the third ``clk`` edge after
``rst_n`` falls at the latest. The register port samples ``rp_req`` from the
third ``reg_clk`` edge after ``reg_rst_n`` rises.

The contents of the vector registers and of the LDS are undefined after a core
reset. The sequencer writes a register or LDS dword before reading it.

Write-backs are accepted from the first cycle in which ``issue_ready`` of
their slice is high after a core reset. A write-back presented in any earlier
cycle is ignored.

While ``reg_clk`` is in reset, ``rp_ack`` and ``rp_rdata`` are low. A transfer
that had already been passed to the core domain completes there (a write
takes effect) without being acknowledged.

3. Top-level ports
==================

Top-level buses are packed, with slice *s* in bits ``[s*W +: W]`` for a
field of width *W*. The budgets below are the delays outside the block,
counted from the mean clock arrival at the block's registers.

=================== ====== ======= ========== ===================================
Port                Dir    Width   Clock      Budget (functional mode)
=================== ====== ======= ========== ===================================
clk                 in     1                  core clock
rst_n               in     1       async      core reset
reg_clk             in     1                  register-port clock
reg_rst_n           in     1       async      register-port reset
issue_valid         in     4       clk        input delay 375 ps
issue_op            in     256     clk        input delay 375 ps
issue_ready         out    4       clk        output delay 470 ps
wb_valid            in     4       clk        input delay 420 ps
wb_wave             in     12      clk        input delay 420 ps
wb_vgpr             in     20      clk        input delay 420 ps
wb_quarter          in     8       clk        input delay 420 ps
wb_data             in     1024    clk        input delay 420 ps
vmem_valid          in     1       clk        input delay 470 ps
vmem_store          in     1       clk        input delay 470 ps
vmem_lane_en        in     8       clk        input delay 470 ps
vmem_addr           in     96      clk        input delay 470 ps
vmem_wdata          in     256     clk        input delay 470 ps
vmem_slice          in     2       clk        input delay 470 ps
vmem_wave           in     3       clk        input delay 470 ps
vmem_vgpr           in     5       clk        input delay 470 ps
vmem_quarter        in     2       clk        input delay 470 ps
vmem_ready          out    1       clk        output delay 470 ps
vmem_done           out    1       clk        output delay 470 ps
opnd_valid          out    4       clk        output delay 375 ps
opnd_tag            out    32      clk        output delay 375 ps
opnd0_data          out    1024    clk        output delay 375 ps
opnd1_data          out    1024    clk        output delay 375 ps
opnd2_data          out    1024    clk        output delay 375 ps
rp_req              in     1       reg_clk    input delay 5 ns
rp_we               in     1       reg_clk    input delay 5 ns
rp_addr             in     8       reg_clk    input delay 5 ns
rp_wdata            in     32      reg_clk    input delay 5 ns
rp_ack              out    1       reg_clk    output delay 5 ns
rp_rdata            out    32      reg_clk    output delay 5 ns
scan_en             in     1       clk        scan shift enable
scan_mode           in     1                  static, 1 in every test mode
scan_in             in     36      clk        scan chain inputs
scan_out            out    36      clk        scan chain outputs
=================== ====== ======= ========== ===================================

Scan chains 8*s to 8*s+7 run through slice *s*. Chains 32 to 34 are the top's
own ``clk`` chains and chain 35 is its ``reg_clk`` chain. In functional mode
``scan_en`` and ``scan_mode`` are held at 0.

4. Instructions and operands
============================

4.1 Operation format
--------------------

Each slice takes a 64-bit decoded operation on ``issue_op[64*s +: 64]``.

======== ================ ==================================================
Bits     Field            Meaning
======== ================ ==================================================
31:0     imm              scalar value, or LDS-direct dword address in 11:0
34:32    wave             wave number *w*
41:35    src0             source 0: kind in 41:40, VGPR number in 39:35
48:42    src1             source 1: kind in 48:47, VGPR number in 46:42
55:49    src2             source 2: kind in 55:54, VGPR number in 53:49
63:56    tag              returned on ``opnd_tag`` with every quarter
======== ================ ==================================================

The source kinds are as follows.

===== ============ ========================================================
Code  Kind         Value on the source's operand bus, for each quarter
===== ============ ========================================================
0     none         all zeros
1     VGPR         quarter *q* of register (*w*, *v*)
2     LDS-direct   the LDS dword at ``imm[11:0]`` in each of the eight lanes
3     scalar       ``imm`` in each of the eight lanes
===== ============ ========================================================

An operation carries one 32-bit value. If any source is LDS-direct, every
LDS-direct and every scalar source carries the LDS dword. Otherwise every
scalar source carries ``imm``.

4.2 Issue handshake
-------------------

An operation is accepted at a rising edge of ``clk`` at which both
``issue_valid[s]`` and ``issue_ready[s]`` are high. ``issue_ready[s]`` is a
register output gated by the synchronized core reset. It is high in a cycle
only when all of these hold:

* the core domain is out of reset,
* no operation of slice *s* was accepted at any of the three previous edges,
* the slice's load stall (section 6.2) was not raised in the previous cycle,
* the LDS hold (section 7.3) was not raised in the previous cycle.

It is high in every cycle in which all four hold. Accepted operations are
therefore at least four cycles apart. The sender may change or drop
``issue_valid`` and ``issue_op`` in any cycle in which ``issue_ready`` is low.

4.3 Operand timing
------------------

The latency from acceptance to the first operand quarter is fixed at 8 cycles
for every source kind and every pattern of bank conflicts. For an operation
accepted at edge 0, the operand registers are loaded at edges 8, 9, 10 and 11
with quarters 0, 1, 2 and 3. In the cycle after each of these edges:

* ``opnd_valid[s]`` is high,
* ``opnd_tag[8*s +: 8]`` is the operation's tag,
* ``opnd0_data``, ``opnd1_data`` and ``opnd2_data`` of slice *s* carry quarter
  *q* of sources 0, 1 and 2 (lane *i* in bits ``32*i +: 32`` of the slice's
  256 bits).

``opnd_valid[s]`` is low in every other cycle. While it is low, the data and
tag outputs hold the last quarter sent. Before the first quarter after a core
reset they are undefined.

5. Vector registers and write-backs
===================================

5.1 Register layout
-------------------

A slice holds 256 registers of 1,024 bits, addressed by wave *w* (3 bits) and
VGPR number *v* (5 bits). Quarter *q* of register (*w*, *v*) is held in bank
(*v* + *w* + *q*) mod 4 at entry {*w*, *v*}. The four quarters of one register
are therefore in four different banks. A bank does one read or one write in a
cycle. Each instruction of three VGPR sources reads every bank three times.
Every VGPR read of an operation accepted at edge 0 first tries its bank at
edge 2, and the reads of a bank are then granted one per cycle in the order
given in "VRF and LDS operand block: specification, section 4.3". An
operation of *n* VGPR sources therefore replays in *n* - 1 cycles when no
write is queued.

5.2 Write-back port
-------------------

``wb_valid[s]`` with ``wb_wave``, ``wb_vgpr``, ``wb_quarter`` and ``wb_data``
of slice *s* writes one quarter in the cycle. There is no ready: every
write-back accepted after reset (section 2) is written. A register is written
back whole, as its four quarters in quarter order on four consecutive cycles,
and registers may follow one another with no gap, so a write-back may be
presented in every cycle. The depth of the write queues rests on this pattern
(at most two quarters into one bank in any four consecutive cycles).

5.3 Ordering against source reads
---------------------------------

For an operation accepted at edge 0:

================================================ ===========================
Write accepted at edge *t*                       Seen by the operation's read
================================================ ===========================
write-back, *t* <= 0                             always
write-back, 1 <= *t* <= 5                        order free
write-back, *t* >= 6                             never
load return (section 6.1), *t* <= 0              always
load return, *t* >= 1                            never
================================================ ===========================

Where several writes to one register quarter are seen, the last one accepted
is the value read. Where a write-back and a load return to one register
quarter are accepted at the same edge, the write-back is kept and the load
return is dropped. Otherwise the write accepted later is kept.

6. Vector memory and load returns
=================================

6.1 Vector-memory requests
--------------------------

A request is accepted at an edge at which ``vmem_valid`` and ``vmem_ready``
are both high. ``vmem_ready`` is a register output gated by the synchronized
core reset.

============== =========================================================
Field          Meaning
============== =========================================================
vmem_store     1 for a store, 0 for a load
vmem_lane_en   lane enables
vmem_addr      lane *i* dword address in bits ``12*i +: 12``
vmem_wdata     store data, lane *i* in bits ``32*i +: 32``
vmem_slice     destination slice of a load
vmem_wave      destination wave of a load
vmem_vgpr      destination VGPR of a load
vmem_quarter   destination quarter of a load
============== =========================================================

LDS dword address *a* is held in LDS bank ``a[3:0]`` at entry ``a[11:4]``.

A store writes ``vmem_wdata`` lane *i* to dword ``vmem_addr`` lane *i* for
every enabled lane. Where two enabled lanes of one store name the same dword,
the higher lane is written.

A load reads the dword of every enabled lane and writes one quarter of 256
bits, with disabled lanes zero, into quarter ``vmem_quarter`` of register
(``vmem_wave``, ``vmem_vgpr``) of slice ``vmem_slice``, as a load return.

Requests complete in the order accepted. ``vmem_done`` is high for exactly one
cycle for each request:

* for a load, in the cycle after the edge at which its slice accepts the
  quarter (the load-return handshake of section 6.2),
* for a store, in the cycle after the edge at which its last lane is written.

A request may enable no lane. A store without lanes completes at the first
edge at which it is the oldest request and may use the LDS.

Requests whose lanes meet no bank conflict are accepted at one per cycle. A
request's lanes wait for their banks while LDS-direct reads hold them (section
7.2). The LDS hold bounds that wait (section 7.3).

6.2 Load-return interface of a slice
------------------------------------

Inside the block, the top passes each load quarter to its slice on
``ld_valid``, ``ld_wave``, ``ld_vgpr``, ``ld_quarter`` and ``ld_data``. The
slice accepts it at an edge at which ``ld_valid`` and ``ld_ready`` are both
high. ``ld_ready`` is high when the slice's one-entry load register is empty.

The load register moves its entry into the write queue of its bank at an edge
at which that queue was empty, no write-back to that bank waits in the input
register, and no operation accepted before the load still has a
read of that register quarter pending. A write-back to the same register
quarter, accepted at or after the load's edge while the load is still in the
load register, drops the load (section 5.3), and ``ld_ready`` rises again.
Once a load entry has waited four cycles in the load register, the slice
raises ``issue_stall`` in every cycle until the entry leaves. Each stall cycle
lowers ``issue_ready`` of that slice for one cycle (section 4.2) and so frees
one cycle in every bank.

A load accepted at edge *t* leaves the load register by edge *t* + 15 ("VRF
and LDS operand block: specification, section 4.5"). ``issue_stall`` is high
for at most 11 cycles for one load, in the cycles after edges *t* + 4 to
*t* + 14, and the load keeps ``issue_ready`` low in at most the 11 cycles
after edges *t* + 5 to *t* + 15. ``ld_ready`` is high again by the cycle
after edge *t* + 15, so a waiting load is accepted by edge *t* + 16.

7. LDS-direct reads
===================

7.1 Request and value
---------------------

A source of kind LDS-direct reads the dword at ``imm[11:0]``. The slice passes
the address to the top at edge 1, the top reads the LDS bank at edge 2 at the
earliest and at edge 5 at the latest, and the value reaches the slice by edge
7. The operand latency is unchanged (section 4.3).

7.2 Arbitration at an LDS bank
------------------------------

Each slice has at most one LDS-direct read pending. At every LDS bank and in
every cycle, a pending LDS-direct read wins over every vector-memory lane.
Among LDS-direct reads the oldest wins, and of equal age the lower slice
number. Reads of one dword by several slices in the same cycle are served by
one access. An LDS-direct read therefore waits at most three cycles.

7.3 LDS hold
------------

Once an enabled lane of the oldest unfinished vector-memory request has waited
eight or more cycles for its bank, the top raises the LDS hold, which keeps
``issue_ready`` low at every slice in the following cycle (section 4.2). A
lane waits only in cycles in which its request may use the LDS (a load may
use it once its quarter has a return register to land in). The hold is raised
in every cycle until the request's last lane is served.

The hold bounds the completion of every request. Let *A* be the edge at which
a request becomes the oldest unfinished request and may use the LDS, and *L*
the number of different dwords that it names in its busiest bank (at most 8).
*A* is no later than the later of the edge after the request's acceptance and
the edge at which the ``vmem_done`` of the request before it is sampled high.
Every lane is then served by edge *A* + 14 + *L*, so a store's ``vmem_done``
is sampled high by edge *A* + 15 + *L*. A load's quarter reaches its return
register one edge after its last read, and its slice takes it at the next
edge, by edge *A* + 16 + *L*, so a load's ``vmem_done`` is sampled high by
edge *A* + 17 + *L*. The load register does not delay that handshake,
because it can hold only a load that the slice took at or before *A* and frees
it by *A* + 15 (section 6.2).

7.4 Ordering against stores
---------------------------

An operation accepted at or after the edge at which the store's ``vmem_done``
is first sampled high reads the stored value in its LDS-direct sources. For an
operation accepted earlier, the order is free.

8. Register port
================

8.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The host raises ``rp_req`` with ``rp_we``, ``rp_addr`` and, for a
write, ``rp_wdata``, and holds them until ``rp_ack`` is high. It then lowers
``rp_req`` and may start the next access once ``rp_ack`` is low. For a read,
``rp_rdata`` is valid while ``rp_ack`` is high. For a write, ``rp_rdata``
shows the value that the register held before the write. The access is made in
the core domain. ``rp_ack`` rises at most eight ``reg_clk`` edges after the
edge that samples ``rp_req`` high, provided the core domain is out of reset.

8.2 Registers
-------------

The register map is as follows. Addresses are byte addresses of 32-bit
registers. A read of any other address returns zero and a write to it has no
effect. Writing a counter clears it. Counters wrap at 2^32.

======== ================= ====== ==============================================
Address  Name              Access Contents
======== ================= ====== ==============================================
0x00     ID                R      0x5652_4630
0x04     SCRATCH           RW     any value, cleared by a core reset
0x08     REPLAY0           RC     cycles in which slice 0 replayed a bank read
0x0C     REPLAY1           RC     the same for slice 1
0x10     REPLAY2           RC     the same for slice 2
0x14     REPLAY3           RC     the same for slice 3
0x18     LDSD_WAIT         RC     cycles in which an LDS-direct read waited
0x1C     VMEM_COUNT        RC     vector-memory requests accepted
0x20     STATUS            R/W1C  bit 0: LDS conflict flag (A1, section 10.2)
======== ================= ====== ==============================================

A counter increments once for each cycle in which its event occurs, one cycle
after the event. An increment that lands at the access edge of a clearing
write is lost. A slice replays in a cycle when at least one of its reads
loses its bank. An LDS-direct read waits in a cycle when it is pending and not
served. In stepping A0, STATUS reads zero and a write to it has no effect.

9. Scan
=======

The block uses full scan with muxed scan flip-flops. In shift mode
``scan_en`` and ``scan_mode`` are 1, and both clocks run at 100 MHz. Every
chain holds flip-flops of one clock domain. The scan cells of the library
have an inverting output, so a chain may invert the shifted data. The length
and the inversion of each chain are given in "VRF and LDS operand block:
integration notes, section 7".

10. Stepping A1
===============

A1 is a metal-only respin of A0. It changes the bank priority of every slice
and adds the LDS conflict flag at STATUS bit 0. The ports are the same, and
everything else in this document holds for both steppings.

10.1 Bank priority
------------------

In A0 a write that waits at a bank goes ahead of every read on its first try,
which is the read at edge 2 of its operation (section 5.1). In A1 the first
tries go ahead of the write unless the slice's write buffer is busy at edge 1
of the operation, and then the write goes first, as in A0. A read that has
lost its bank once goes ahead of every write in both steppings, so the reads
of an operation still end by edge 5.

The write buffer is busy when it holds two or more entries in all after edge
1, or when one of its four write queues holds two or more entries before edge
1. A load return that edge 1 drops (section 6.2) still counts after edge 1.
The write buffer holds one entry for each of the following:

* a write-back in the slice's input register, where a write-back accepted at
  edge *t* is held until edge *t* + 1,
* a quarter in one of the four write queues. A write-back enters its queue at
  edge *t* + 1 unless it is written into its bank at that edge, a load return
  enters when it leaves the load register (section 6.2), and an entry leaves
  at the edge at which it is written into its bank,
* a load return in the load register, from the edge at which the slice
  accepts it until it moves into its queue or is dropped.

Where a queue holds two entries before edge 1 and writes one of them at edge
1, the buffer is therefore busy with a single entry after edge 1, and a
dropped load makes the buffer busy with one other entry. Otherwise the
buffer is busy exactly when it holds two or more entries after edge 1.

A write waits at edge 2 when a write-back to that bank was accepted at edge 1,
or when the bank's queue holds an entry after edge 1. A busy write buffer
always has a waiting write. The replay cycles of an operation of *n* VGPR
sources (*n* >= 1, section 8.2) are then as follows.

=================================================== ============ ============
Write buffer at the operation's edge 1              A0           A1
=================================================== ============ ============
no write waits at any bank                          *n* - 1      *n* - 1
a write waits, the buffer is not busy               *n*          *n* - 1
the buffer is busy                                  *n*          *n*
=================================================== ============ ============

The ordering rules of section 5.3 hold unchanged in A1, and apply to each
source read separately. A write-back or load return that section 5.3 makes
visible to the operation is in the bank, in its queue or in the load register
when the operation's first try is made. A read that takes the bank ahead of a
queued entry takes the value of the newest queue entry of that register
quarter, so the operation sees it in every source. For write-backs accepted at
edges 1 to 5, two sources of one operation that name the same register may
see different values, in both steppings. The bound on the load register of
section 6.2 holds unchanged in A1.

The following sequences reach each side of the threshold. The slice is idle
with empty queues before them. Operation X has the VGPR sources v10, v11 and
v12 of wave 0 and is accepted at edge -4. Operation Y has the VGPR sources
v1, v(1 + *d*) and v22 of wave 0 and is accepted at edge 0. Register A is
v1 and register B is v(1 + *d*), both of wave 0, each written back whole in
quarter order, A from edge *s* and B from edge *s* + 4.

========== ====== ====== ============== ====================== ======================
X issued   *s*    *d*    Entries after  Replay cycles of X     Replay cycles of X
                         edge 1         and Y, A0              and Y, A1
========== ====== ====== ============== ====================== ======================
no         1      1      1              3                      2
yes        -3     1      1              6                      4
yes        -4     1      2              6                      5
========== ====== ====== ============== ====================== ======================

A load return shows the read taking the bank ahead of a queued entry of its
own register quarter. Operation Y reads v5 of wave 0 in all three sources and
is accepted at edge 0, and the slice accepts a load return to quarter 2 of
that register at edge 0, with empty queues and no write-back from edge -1 on.
The load moves into the queue of bank 3 at edge 1, Y's first try takes bank 3
at edge 2 ahead of it, and all three sources must return the loaded value in
quarter 2. Y replays in 3 cycles in A0 and in 2 in A1. At the top, the slice
accepts a load return at the edge before ``vmem_done`` for it is first high
(section 6.1).

10.2 LDS conflict flag
----------------------

STATUS bit 0 is a sticky flag that records an LDS-direct read and a
vector-memory lane wanting one LDS bank in the same cycle. Bits 31:1 read zero
and ignore writes.

The flag is set at the edge that ends a cycle in which both of the following
hold at one LDS bank:

* an LDS-direct read of that bank is pending, which it is from edge 1 of its
  operation until the edge at which the bank is read for it (edges 2 to 5,
  section 7.1),
* an enabled lane of the oldest unfinished vector-memory request names a
  dword in that bank, the dword of the LDS-direct read included, and has not
  been served, in a cycle in which the request may use the LDS (section 7.3).
  A store may use it when no older load is still between its LDS read and its
  slice's acceptance of the quarter.

No set is made while no vector-memory request is held, whatever
``vmem_lane_en`` shows.

The lane then waits for the read (section 7.2). Unlike the counters, the flag
takes no extra cycle. A request accepted at edge *t* into an empty request
buffer offers its lanes from the cycle after edge *t*. For an operation with
one LDS-direct source accepted at edge 0, with no other LDS-direct read in
flight, the bank is read at edge 2, and a vector-memory request of one lane
in that bank, accepted at edge *t* into an empty request buffer with no load
outstanding, gives the following.

============ ========================================================
*t*          Flag
============ ========================================================
0 or less    not set (the lane is served at edge *t* + 1)
1            set at edge 2 (the lane is served at edge 3)
2 or more    not set (the read is no longer pending)
============ ========================================================

A lane in another bank never sets the flag, and neither does a lane that
waits only for other lanes of its own request.

The flag is cleared by a write to STATUS with bit 0 set. A write with bit 0
clear leaves it as it is. A register access is made at one clk edge, its
access edge, which lies after the reg_clk edge that samples ``rp_req`` high
and before ``rp_ack`` rises. A read returns the flag as it was before its
access edge, and a write returns the value before the write (section 8.1).
The outcomes are as follows.

=================================================== ==========================
Case                                                Outcome
=================================================== ==========================
set at an edge before the access edge               a read returns 1
set at the access edge of a clearing write          the flag is 1 after it
set at an edge after the access edge of a clear     the flag is 1 again
no set since the access edge of a clear             a read returns 0
=================================================== ==========================

At the port, a read sees every set made before the reg_clk edge that samples
its ``rp_req`` high, and no set made after its ``rp_ack`` rises. The same
bounds hold for the sets that a clearing write removes. A set between those
two points may or may not be seen.

The flag is held in the clk domain beside the counters. A read loads it into
the clk domain's read-data register at the access edge, and it reaches
``rp_rdata`` with the rest of the read data through the acknowledge handshake
(section 8.1). The flag therefore needs no synchronizer of its own, and
``rp_rdata`` never shows it changing while ``rp_ack`` is high.

Each reset acts on the flag as follows.

======================= ======================================================
Reset                   Flag
======================= ======================================================
``rst_n`` alone         cleared at the first clk edge after ``rst_n`` falls,
                        held at 0 while the core domain is in reset, and set
                        again only by a conflict after the release
``reg_rst_n`` alone     kept. A clear already passed to the core domain takes
                        effect without an acknowledge (section 2)
======================= ======================================================

A clearing write that the core domain repeats after a core reset (section 2)
is made before any conflict can set the flag again, so after it the flag reads
0 until a new conflict. No conflict can occur before the first LDS-direct
operation and the first vector-memory request after the release are accepted.
