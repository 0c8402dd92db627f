.. ===========================================================================
.. specification.rst: design, clocking and floorplan of the VRF block
.. ===========================================================================

========================================
VRF and LDS operand block: specification
========================================

1. Design
=========

The block is the vector register file (VRF) and LDS operand block of one GPU
compute unit in ASAP7, clocked at 1,066 MHz. It supplies the three source
operands of four SIMD8 units. Each SIMD8 unit runs wave32 over four cycles, so
a 1,024-bit vector register moves as four 256-bit quarters of eight 32-bit
lanes. The ports, registers and ordering rules are given in "VRF and LDS
operand block: interface". This document gives the design behind them.

1.1 Levels
----------

The block is built in two levels. The slice is hardened once and placed four
times, and the top is laid out with the four slice abstracts and its own
SRAMs. The sizes of run signoff-release-8 are as follows.

=========== =========== ===================== ============= ============= =====================
Level       Module      Instances             Synthesized   Placed        Macros
=========== =========== ===================== ============= ============= =====================
partition   vrf_slice   u_slice0 to u_slice3  26,132 each   36,691 each   8 fakeram_256x128
top         vrf_top     one                   12,305 own    33,662 own    16 fakeram7_256x32
=========== =========== ===================== ============= ============= =====================

The slice is synthesized at two staging slots (section 4.4) and holds 10,941
flops, and the top is synthesized with the slice as a black box and holds
2,136. The placed counts are those of the routed levels, made by the own
targets check from the name that each step gives its cells, without taps,
fill and macros.

1.1.1 Placed instances
~~~~~~~~~~~~~~~~~~~~~~

The statement of work estimated about 112,000 placed instances, 4 x 24,000
in the slices and 16,000 in the top. That is the size of the synthesized
logic alone, which comes to 116,833 cells in synthesis and 114,931 as
placed, within 4.3% of the estimate, so the sizing stands. The layout adds
five kinds of cells that the estimate does not hold. The corrected plan
below sets each kind from its cause. It replaces the estimate as the
reference of the own targets check, because the released count stays 61%
over the estimate with the staging slots at their planned value, and no
cell is added or left out to meet it.

=================== =================================================== ======== ======== =========
Kind                Derivation                                          Slice    Top      Block
=================== =================================================== ======== ======== =========
synthesized logic   synthesis at two staging slots                      26,132   12,305   116,833
port buffers        one on each port that the port buffering takes      1,442    3,408    9,176
clock tree          leaves of 12 sinks, the tree above them, SRAM pins  1,485    400      6,340
spare cells         groups times cells in a group (section 9)           1,350    966      6,366
hold buffers        endpoints by hold class                             2,420    2,800    12,480
repair buffers      one per 40 um of repaired wire, and listed nets     5,000    15,300   35,300
total                                                                   37,829   35,179   186,495
statement of work   estimate of the synthesized logic                   24,000   16,000   112,000
=================== =================================================== ======== ======== =========

The kinds other than the synthesized logic are derived as follows.

* Port buffers. Every signal port of the slice but clk and scan_en takes
  one, 1,444 port bits less two. The top buffers every output (3,183), and
  an input only where no repair buffer stood behind it when the ports were
  buffered at the clock-tree stage. That leaves 225 of the 426 inputs that
  load the top's own cells. The write-back and issue inputs, which run to
  slice pins, all had repair buffers by then.
* Clock tree. A leaf drives about 12 sinks at the libraries' slew aim of
  35.7 ps at the registers. The slice's 11,076 sinks (10,941 flops and 135
  spare flops) need 923 leaves, the tree above them adds 0.6 buffers a
  leaf, and each of the 8 SRAM clock pins has a buffer of its own (section
  7.5): 923 + 554 + 8. The top's 2,301 sinks on clk and reg_clk need 192
  leaves, the tree above them across the 740 um die as many again, and its
  16 SRAMs one buffer each: 192 + 192 + 16.
* Spare cells. 135 groups of 10 cells in the slice and 161 groups of 6 in
  the top.
* Hold buffers. The classes of section 7.6 after its three measures, counted
  on the routed levels of run signoff-release-4 (make vrf_slice-hold-classes
  and vrf_top-hold-classes, run hold-classes-release-4). The slice needs
  about one buffer on each of its 1,467 scan hops between clock leaves
  (1,470), 600 on the inputs from the top's ports (wb_data, ld_data and
  issue_op) and 350 at SRAM inputs. The top needs 2,170 between its input
  ports and its own registers, 1,543 of them behind vmem_wdata, because the
  locked minimum input delay is 0 and those registers are clocked about 20
  ps after the mean arrival that the ports are timed against, so each needs
  about 56 ps at FF. It needs 520 more between registers, and 100 at slice
  inputs and scan hops.
* Repair buffers. The repairs buffer the long nets at about one buffer per
  40 um of their routed wire (section 1.1.2). The slice's repaired nets carry
  194 mm, which gives 4,850, and the split of its scan-enable tree into 30 um
  bins (section 7.5) adds 142. The top's repaired nets carry 549 mm besides
  the operand outputs, which gives 13,720, and 1,559 operand outputs and 46
  scan-enable bins have one buffer each.

A figure of the check fails when it exceeds its plan by more than 5%. The
counts behind the plan are exact for the released netlists and floorplans,
and the two pitches, 12 sinks a leaf and 40 um of wire a repair buffer, are
averages over thousands of cells. A new placement of the same netlists moves
the repair and hold counts by a few percent: trial place-top-deferred moved
the top's repair buffers by 1.7%, and trial cts-slice-slew the slice's hold
buffers by 4%. A figure more than 5% over its plan therefore has a cause that
the plan does not hold, such as added logic, a longer class of nets or a
repair of a new kind. A figure under its plan passes. The same tolerance
holds the spare gates of the A1 conflict flag (section 10.4). The own
targets check compares every kind at each level and the totals with the
plan. On the routed levels of run signoff-release-8 every figure is within
it:

=================== ======== ======== ======== ======== ========= =========
Kind                Slice    Plan     Top      Plan     Block     Plan
=================== ======== ======== ======== ======== ========= =========
synthesized logic   25,686   26,132   12,194   12,305   114,938   116,833
port buffers        1,437    1,442    3,412    3,408    9,160     9,176
clock tree          1,420    1,485    355      400      6,035     6,340
spare cells         1,350    1,350    966      966      6,366     6,366
hold buffers        2,307    2,420    2,491    2,800    11,719    12,480
repair buffers      4,491    5,000    14,244   15,300   32,208    35,300
total               36,691   37,829   33,662   35,179   180,426   186,495
=================== ======== ======== ======== ======== ========= =========

1.1.2 Repair buffers of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the top's 14,936 repair cells, 14,811 are buffers and 125 are gates that
setup repair rebuilt. The figures of this section were generated by
flow/repair_buffers.py (make repair-buffers) from the routed top of run
signoff-release-4 and its stage databases. The script finds the stage that
first holds each cell and the repair that its name stands for, follows each
chain of inserted buffers from its driver to its loads, and measures the
routed wire of its nets by layer. The repairs that made the cells are as
follows.

================================================ ====================== ========
Repair                                           Stage                  Cells
================================================ ====================== ========
repair inside timing-driven global placement     placement              11,661
setup repair, buffer trees rebuilt               stitch, clock tree     1,492
design repair, maximum wire length               stitch, clock tree     1,330
design repair, slew                              stitch, clock tree     282
scan-enable tree split into 30 um bins           clock tree             46
setup repair, logic rebuilt                      stitch to global route 125
total                                                                   14,936
================================================ ====================== ========

The placement's repair ran twice inside timing-driven global placement, at
overflows of 0.31 and 0.18, and added 1,465 um\ :sup:`2` and 34 um\ :sup:`2`
of cells (74% and 1% of the cell area) while the cells were still crowded.
It plans buffer trees for the slew, load and fanout limits and for slack
together, and its log does not split the buffers by reason. Trial
place-top-deferred, which kept none of them, gives the split: the repairs
after placement then put in 3,929 buffers for wire length, 5,134 for slew
and 5,473 for slack (run record "Placed instances against the plan"). All
but 16 of the released wire-length buffers stand on nets that an input port
or an SRAM output drives, which the repair cannot size, and they stand
about 35 um apart (the wire that each drives has a median of 34.5 um). The
other buffers drive a median of 33 um.

The nets that hold them are as follows by class. Reach is the median
distance from a net's driver to its farthest load, and wire is the routed
wire of the net and of the nets of its buffers.

================================== ======= ========== ======== ========== ======= ======= ======= ======= =======
Class                              Nets    Reach (um) Wire     Placement  Setup   Length  Slew    Other   Cells
                                                      (mm)
================================== ======= ========== ======== ========== ======= ======= ======= ======= =======
load return (ld_*)                 269     297        158.6    3,294      637     0       16      0       3,947
write-back (wb_*)                  1,068   107        115.6    1,226      12      926     0       0       2,164
operand outputs (opnd*)            1,559   5          9.1      1,559      0       0       0       0       1,559
LDS crossbar                       640     39         31.9     1,043      96      2       2       77      1,220
LDS SRAM inputs                    633     71         46.6     1,040      110     0       0       1       1,151
LDS SRAM read data                 447     110        49.9     777        82      123     0       0       982
vector-memory port                 560     30 to 41   32.1     1,114      109     0       6       47      1,276
LDS-direct (ldsd_*)                151     197 to 254 28.6     589        104     4       0       0       697
issue (issue_*)                    264     107        28.5     306        10      224     0       0       540
scan chains, enable and mode       220     52 to 734  28.2     314        212     23      250     46      845
vector-memory requests (vmem_*)    206     80         17.8     257        3       23      0       0       283
register port                      127     14         6.5      89         97      0       2       0       188
reset and slice status             16      146 to 285 4.4      53         20      5       6       0       84
total                              6,160              557.8    11,661     1,492   1,330   282     171     14,936
================================== ======= ========== ======== ========== ======= ======= ======= ======= =======

Other is the 46 scan-enable bins and the 125 rebuilt gates. By reach, 2,173
buffers stand on nets under 25 um (1,559 of them on the operand outputs),
3,203 on nets of 25 to 100 um, 4,444 on nets of 100 to 200 um and 4,991 on
nets of 200 um and more. The top routes 611 mm of signal wire, and the
repaired nets carry 558 mm of it, 86% to 97% of each layer from M2 to M7.
The load return runs 38% on M2, 34% on M4 and 21% on M6, and the LDS-direct
return 48% on M2. The write-back and issue nets run 48% to 53% on M3, 37% to
39% on M5 and 8% to 11% on M7, and the register port 45% on M7.

Four groups hold 86% of the cells:

* The load return runs from the load-return register in u_vmem to the ld
  pins of all four slices. Each of its 269 nets has about 590 um of wire and
  15 buffers, one per 40 um, 3,294 of them from the placement's repair.
* Each write-back and issue net runs 107 um straight down from its north
  port to its slice pin and holds two buffers: 1,150 for wire length behind
  the port's driver and 1,532 from the placement.
* 1,559 of the 3,108 operand outputs hold a buffer of the placement's repair
  5 um from the slice pin. It was put in before the clock-tree stage gave
  every output a port buffer, so each of these outputs now passes two
  buffers in a row.
* The LDS crossbar, the LDS SRAMs' inputs and read data and the
  vector-memory port hold 4,629 on 2,280 nets, 3,974 of them from the
  placement's repair.

1.2 Units
---------

Every unit is one module. The slice contains the following units.

===================== ==========================================================
Unit                  Function
===================== ==========================================================
issue_port            issue register, decode of the 64-bit operation
bank_arbiter          grant of every bank in every cycle, replays, macro address
vrf_bank              one bank of two sram_256x128 wrappers
operand_collector     staging slots, read tracking, scalar and LDS-direct value
operand_crossbar      column selection and the 777 operand output registers
write_buffer          write-back input register, four write queues, load
                      register, write-back bypass
===================== ==========================================================

The top contains the slices and the following units.

===================== ==========================================================
Unit                  Function
===================== ==========================================================
lds_crossbar          LDS bank arbitration, address and data selection, returns
lds_bank              one LDS bank, one sram_256x32 wrapper
vmem_port             request buffer, lane progress, load-return register
reg_port              register-port handshake, register file, counters
===================== ==========================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
sram_256x128, sram_256x32, clock_gate, sync_cell and reset_sync. The clock
gate wrapper holds an ICGx2_ASAP7_75t_L cell. The synchronizers are two plain
flops, and reset_sync asserts asynchronously and releases synchronously.

1.3 Storage
-----------

A slice holds 8 waves of 32 VGPRs, which is 256 registers of 1,024 bits
(32 KB). Its four banks each hold one quarter of every register in two
fakeram_256x128 macros side by side, one for bits 127:0 and one for bits
255:128. The LDS holds 4,096 dwords (16 KB) in 16 banks of one
fakeram7_256x32 each.

2. Clocks and modes
===================

2.1 Clocks
----------

The block has two clocks. The clock names in the constraints are the port
names.

========= ===================== =============== ============================================
Clock     Functional period     Shift period    Contents
========= ===================== =============== ============================================
clk       0.938 ns (1,066 MHz)  10 ns           slices, LDS, crossbar, register file
reg_clk   10 ns                 10 ns           register-port handshake and its port registers
========= ===================== =============== ============================================

The core clock is the LPDDR5X-8533 command clock, shared with the memory
controller. reg_clk is asynchronous to clk in both modes.

2.2 Modes and corners
---------------------

There are two modes. In func, scan_en and scan_mode are held at 0 by case
analysis. In shift, both are held at 1 and both clocks run at 100 MHz.
Uncertainty is 28 ps for setup and 8 ps for hold in every mode and on every
clock. The corners are as follows.

=============== ================= ================================================
Check           Corner            Derate
=============== ================= ================================================
setup           SS, 0.63 V, 100 C 5% on cells and nets, 10% on SRAMs
hold            SS and FF         5% on cells and nets, 10% on SRAMs
=============== ================= ================================================

The FF corner is 0.77 V and 0 C. The SRAMs have a typical view only, which is
why they take twice the derate of the cells. Every timing figure that passes
through an SRAM pin is an estimate.

2.3 Clock structure
-------------------

The core clock enters the top at the middle of its north edge and each slice
at the middle of its own north edge. The port budgets count from the mean clock
arrival at the top's registers, so the port registers of every slice must be
clocked within 30 ps of that mean. A slice's port registers lie 23 ps apart
at SS and 18 ps at FF below its clock pin. The slice's flow writes their
latency from its final extraction, read from the clock pin without the
driving cell that the slice's constraints put on its ports, since at the top
the pin is driven by the top's tree, whose delay the top counts up to the
pin (267.1 to 290.1 ps at SS, 167.6 to 185.2 ps at FF). The top's tree
stage puts tree buffers in front of a slice's clock pin, one at a time,
until the middle of its port registers lies within 8 ps of an aim 10 ps
before the top's mean as estimated on the placed tree, because the routed
tree brings the top's mean further forward than the slices' clock pins (by
4 to 13 ps in the layout that the aim was set on). Flat timing across the
hierarchy on the final views is the check that counts: in run
signoff-release-8 the port registers of every slice lie within 20.9 ps of the
top's mean at SS and 21.5 ps at FF. The register-port clock has
a small tree of its own at the west end of the top.

The clock gates of the write-queue entries sit early in the slice's clock
tree, so their enables must settle well before the edge. At the first
clock-tree run of the slice, the write-back pins reached those enables
through the bank sum and the tail decode and missed by 48.2 ps (TNS
-420 ps, 12 failing endpoints, all of them such enables). The write-back
input register of section 4.5 was added to start those paths at a flop.

2.4 Timing exceptions
---------------------

Every exception in the constraints has a reason. The exceptions are as
follows.

======================================= ===========================================================
Exception                               Reason
======================================= ===========================================================
clk and reg_clk asynchronous            the only crossings are the register port's (section 5.5)
max delay on the register-port buses    address, data and read data cross qualified by a handshake
rst_n and reg_rst_n to synchronizers    the resets assert asynchronously and are synchronized
scan_en and scan_mode case analysis     static in each mode
======================================= ===========================================================

3. Resets
=========

3.1 Core reset
--------------

rst_n is synchronized by reset_sync in the top, which asserts asynchronously
and releases synchronously. Each slice's rst_n pin is driven by the AND of a
retiming flop for that slice (slice_rst_n_q[s]) and the synchronized reset.
The assertion therefore reaches the slice without waiting for the retiming
flop, and a slice takes no write-back from the first edge after rst_n falls.
The path from the synchronizer through the AND to each slice's rst_n pin is
combinational and is timed as an ordinary path. It has +1.1 ps at SS in the
own flat-timing check on the placed views. In the slice, rst_n is a
synchronous reset. Control registers are reset. Datapath registers (slot data,
queue data, the write-back input data and the operand registers) are not.

The release is sequenced as follows, for rst_n released just after edge 0.
The synchronizer's two flops give one edge of uncertainty.

=============== =============================================================
Edge            Event
=============== =============================================================
2 or 3          synchronized reset released
3 or 4          vmem_ready first high, slice rst_n released by its retiming flop
4 or 5          issue_ready[s] first high, slice write-backs and ld_ready open
=============== =============================================================

The top's issue_ready[s] register and the slice's write-back enable flop
(wb_open_q) both rise at the first edge at which they sample the slice's rst_n
high, so write-backs are accepted from the first cycle in which issue_ready[s]
is high, as "VRF and LDS operand block: interface, section 2" requires.

While the core domain is in reset, no port accepts a transfer, and the
effects listed in "VRF and LDS operand block: interface, section 2" apply. A
core reset does not touch the reg_clk domain, so a register-port request that
is pending when the core reset ends is then served.

3.2 Register-port reset
-----------------------

reg_rst_n is synchronized in the reg_clk domain. It clears the reg_clk port
registers, the acknowledge and the read-data register, so rp_ack and rp_rdata
are low. A transfer that has already been passed to the core domain completes
there, and a write takes effect without being acknowledged. The core domain is
not affected.

3.3 Reset in scan mode
----------------------

When scan_mode is 1, the output of each reset_sync is held inactive, and
rst_n and reg_rst_n reach only the synchronizers' own two flops, which are on
no chain. The reset ports then have no effect on the rest of the logic, so
shift and capture are never disturbed by them. Each slice reset still goes
through its retiming flop, a scan flop on one of chains 32 to 34, which the
tester sets by shifting. When scan_mode returns to 0, the synchronized resets
follow the synchronizers again.

The output is the OR of scan_mode and the second stage, not a multiplexer
that passes the raw reset. With a multiplexer, synthesis merged the raw reset
into the gates that combine the slice resets, and the crossing check then
found rst_n reaching logic in functional mode, since case analysis cannot
block a path through such a gate.

4. Slice
========

4.1 Banks
---------

A register is addressed by its wave *w* (3 bits) and VGPR *v* (5 bits).
Quarter *q* of register (*w*, *v*) is stored in bank (*v* + *w* + *q*) mod 4
at entry {*w*, *v*}. The four quarters of one register are in four different
banks, so an operation with three VGPR sources reads every bank exactly three
times. A bank does one read or one write in each cycle.

4.2 Pipeline
------------

The latency from acceptance to the first operand quarter is 8 cycles for every
source kind ("VRF and LDS operand block: interface, section 4.3"). The
pipeline of an operation accepted at edge 0 is as follows.

======= =============================================== ===============================================
Edge    VGPR sources                                    LDS-direct source
======= =============================================== ===============================================
0       operation into the issue register               same
1       slot allocated, 12 quarter reads requested      request registered in the top
2       first try at every bank                         first try at the LDS bank
3 to 5  replays, at most three cycles per bank          LDS read by edge 5 at the latest
3 to 6  read data into the slot, by bank column         data into the top's return register
4       scalar value and tag into the slot              LDS value into the slot at edge 4 to 7
8 to 11 quarters 0 to 3 into the operand registers      value on every lane of each quarter
======= =============================================== ===============================================

The slot's value register takes the LDS dword when any source is LDS-direct,
and otherwise takes imm at edge 4 from the issue register, which still holds
the operation then. Edge 7 is spare for VGPR sources.

4.3 Bank arbiter
----------------

The arbiter grants every bank in every cycle. The A0 priority at one bank,
highest first, is:

1. a read that has lost once (a replay), oldest slot first, then source 0, 1
   and 2
2. the head of the bank's write queue
3. a read on its first try, in the same order

A read loses to a write at most once, because it outranks writes as soon as it
has lost. The previous operation was accepted at least four cycles earlier, so
its last replay is at its edge 5, which is edge 1 of the current operation.
At edge 2 the bank therefore has at most three reads of the current operation
and possibly a write. The write can take edge 2, and the three reads then
take edges 3, 4 and 5. Every read has its data in the slot by edge 6, one
cycle ahead of need, for every register pattern and every write pattern.

The arbiter holds the reads of one operation at a time, because reads end by
edge 5 and the next decode is at edge 5 at the earliest. The rule "oldest slot
first" therefore never has two slots to choose between. An operation of *n*
VGPR sources raises replay_event for *n* - 1 cycles when no write is queued at
its edge 2, and for *n* cycles when one is.

The grant closes in the cycle it is made, to the address, chip-enable and
write-enable pins of both macros of every bank. The planned budget of that
path at SS is as follows.

============================================================ ===========
Step                                                          Time (ps)
============================================================ ===========
clock to output of the request and state flops                        75
priority over two slots of three sources, replays and queue          180
read or queue address selection                                       50
buffered wire from the north band to the macro address pins           60
SRAM setup, with its 10% derate                                       55
clock skew between arbiter flops and macro clock pins                 30
total                                                                450
available (938 ps less 28 ps of uncertainty)                         910
slack                                                                460
============================================================ ===========

The read path that follows has a similar margin. The macro's 218 ps clock to
output (240 ps derated), the bypass selection and up to 150 um of wire to the
slot column come to about 440 ps. Both figures rest on the typical SRAM view
and are estimates. The placed slice of run place-slice-2 has 185.2 ps of slack
from the bank grant to the address pins, and 305.3 ps from the SRAM read to
the slot data, on estimated parasitics with ideal clocks. Both are estimates
for the same reason.

4.4 Staging slots
-----------------

A slot holds one operation's three sources of four quarters (3,072 bits), its
32-bit value and its 8-bit tag. Read data of bank *b* always goes to column
*b*, and the crossbar selects column (*v* + *w* + *q*) mod 4 for quarter *q*.
Slots are used in turn. The number of slots is the parameter STAGE_SLOTS, and
the minimum issue spacing (ISSUE_SPACING) follows from it.

=============== ================ =========================== ======================
STAGE_SLOTS     ISSUE_SPACING    Throughput run (cycles)     Used
=============== ================ =========================== ======================
1               8                8,003 (derived)             no
2               4                4,007 derived, 4,007 run    yes
3               4                4,007 (derived)             no
=============== ================ =========================== ======================

A slot is reused by the operation STAGE_SLOTS later, which is accepted at
least STAGE_SLOTS x ISSUE_SPACING edges after the older one. Its first read
data enters the slot at its own edge 3, and the older operation reads its last
quarter from the slot at its edge 11. The reuse is safe when
STAGE_SLOTS x ISSUE_SPACING + 3 >= 11, that is, when the product is at least
8. Elaboration stops when STAGE_SLOTS is outside 1 to 3 or the product is
below 8. The slot-count elaboration check (make slot-check) elaborates the
slice at 2 and 3 slots and sees it stop at 0 and 4. The scalar value and tag
are written at edge 4 for the same reason. At edge 1 they would overwrite the
value of the operation two before, whose quarters 2 and 3 are still being
sent.

The throughput run issues 1,000 three-source operations to each slice at the
bus rate. The last one is accepted at edge 999 x 4 = 3,996 and its last
quarter is loaded at edge 3,996 + 11 = 4,007. The limit is 4,010 cycles, so
three cycles of stall are allowed in the run. Bench run workload measures
4,007 cycles at each of its 39 seeds (section 11.4).

STAGE_SLOTS is 2 or 3, whichever synthesizes nearer 24,000 cells per slice.
The slice synthesis counts at the two values are as follows.

=============================================== ============== ==============
Slice RTL                                       2 slots        3 slots
=============================================== ============== ==============
first RTL (runs synth-slice-slots2 and 3)       26,615         30,765
after the write-buffer change (same runs)       24,461         28,535
with the write-back input register              26,132         not run
=============================================== ============== ==============

Two slots are nearer 24,000 cells at every step, so STAGE_SLOTS is 2.

4.5 Write buffer
----------------

Each bank has a write queue of three entries. An entry holds a quarter of 256
bits and its entry address {*w*, *v*}. A write-back is held in the slice's
input register, with its bank decoded, at the edge at which it is accepted,
and enters the queue of its bank at the next edge. The register keeps the
write-back pins away from the enables of the entry clock gates, which sit
early in the clock tree. While a write-back waits in the register, the
arbiter counts it as queued, and when its queue is empty and the bank is
granted to it, it is written to the bank from the register. Bank grants are
therefore the same as if the write-back were queued at its acceptance edge.
The head of a queue is written whenever the arbiter grants the bank to it.

The register was added after the first clock-tree run of the slice (section
2.3). It costs about 1,700 cells, 268 of them flops. The slice synthesized
with it has 26,132 cells and an estimated slack of +107 ps.

Write-backs have no ready, so the queue depth is set by the worst burst that
the sequencer sends. It writes back whole registers, each as four quarters in
quarter order on consecutive cycles, and registers may follow one another with
no gap ("VRF and LDS operand block: interface, section 5.2"). The quarters of
one register go to four different banks, so a bank receives at most two
write-backs in any four cycles. Two registers written back one after the
other can put two quarters into one bank on consecutive edges (for example
quarter 3 of *v* = 0 and quarter 0 of *v* = 3 with *w* = 0), while the bank
is held by replays until edge 5. The bank is free for a write at least at
edge 2 of every operation, so a bank writes one entry for every four cycles
of issue, which is also its long-run write-back rate. With one entry still
waiting for its write cycle when the burst arrives, a queue holds three
entries. Quarters sent in any other order can put more into one bank, and
the slice pipeline model then loses a write-back (finding F4, section 11.2).

A load return is accepted into the slice's one-entry load register while
ld_ready is high, which is when the register is empty. It moves into its
bank's queue when that queue is empty, no write-back to that bank waits in
the input register, and no operation accepted before the load still has a
read of that register quarter pending. The queue must have been empty before
the edge, and a read of that quarter granted at the same edge still blocks the
move. The load goes into entry 0. Draining only into an empty queue keeps all
three entries free for write-backs, which cannot be refused (finding F1).

A load accepted at edge *t* and still held raises issue_stall in the cycle
after every edge *t* + *n* with *n* >= 4. issue_stall falls after the edge at
which the load drains or is dropped. Each stall cycle lowers issue_ready for
one cycle, which frees one cycle in every bank. A single stall pulse does not
guarantee that the load drains (finding F3), so the stall is held until it
does. The load then leaves the load register by edge *t* + 15.

The bound is derived as follows. issue_ready is low from the cycle after edge
*t* + 5, so the last operation is accepted at *t* + 5 at the latest. A queued
write can take that operation's first try at *t* + 7, and its three reads then
hold the load's bank until *t* + 10 (section 4.3). No read is pending after
*t* + 10, so from *t* + 11 the bank writes in every cycle. The load drains at
the first edge at which its queue is empty and no write-back for its bank
waits in the input register, which is edge *t* + 11 + *c* + *a*. Here *c* is
the number of entries queued before edge *t* + 11, and *a* the number of
write-backs for the bank that reach the input register from edge *t* + 11 up
to the drain. Each of these is written straight from the register and keeps
the load out for one cycle. A bank receives at most two write-backs in any
four cycles, and two on consecutive cycles only as quarter 3 of one register
and quarter 0 of the next. Taking such a pair at every phase against the last
two operations before the stall, with the entries that earlier loads and
write-backs leave queued, gives *c* + *a* <= 4. The slice pipeline model
(section 11.2) finds no longer wait.

The longest wait has two entries written at *t* + 11 and *t* + 12 and the
pair in the input register at *t* + 13 and *t* + 14. It needs operations
accepted every four edges up to *t* + 5 and quarter 3 of each register
written back into the load's bank, so that write-backs reach the input
register at *t* + 1, *t* + 5, *t* + 9, *t* + 13 and, as quarter 0 of the next
register, *t* + 14. Two earlier loads for the same bank, taken at *t* - 7
and *t* - 5, each drain into the empty queue at once and add an entry. The
operation accepted at *t* - 3 loses its first try to a write at *t* - 1 and
reads at *t* to *t* + 2. The bank then goes through the following edges.

=========== ======== ======================= ================ ===============================
Edge        Queued   Write-back in register  Bank grant       Event
=========== ======== ======================= ================ ===============================
*t*         1        no                      read (replay)    load accepted
*t* + 1     1        yes                     read (replay)    operation accepted
*t* + 2     2        no                      read (replay)
*t* + 3     2        no                      write            first try of that operation
*t* + 4     1        no                      read             issue_stall raised after it
*t* + 5     1        yes                     read             last operation accepted
*t* + 6     2        no                      read
*t* + 7     2        no                      write            first try of the last operation
*t* + 8     1        no                      read
*t* + 9     1        yes                     read
*t* + 10    2        no                      read             last read
*t* + 11    2        no                      write
*t* + 12    1        no                      write
*t* + 13    0        yes                     write            written from the register
*t* + 14    0        yes                     write            written from the register
*t* + 15    0        no                      none             load drains
=========== ======== ======================= ================ ===============================

Run queue of the testbench repeats this case on every slice and checks that
issue_ready rises after edge *t* + 16 and not before (section 11.3).

4.6 Bypass and ordering
-----------------------

A read takes its value from the first of these that matches its bank entry,
judged on the state before the read edge:

1. the load register, if the load was accepted at or before the reading
   operation's acceptance edge
2. the newest entry of the bank's queue with the same wave and VGPR
3. the bank

The ordering rules of "VRF and LDS operand block: interface, section 5.3"
follow from these rules:

* A write-back accepted at or before the issue edge enters its queue, or is
  written to the bank, by edge 1, so it is in the queue or in the bank when
  the read is made at edge 2 or later.
* A read made at edge *r* sees only write-backs accepted by edge *r* - 2.
  Reads end by edge 5, so a write-back accepted at edge 4 or later is never
  seen. Between edges 1 and 3 the result depends on the bank's grants.
* A load is seen exactly by the operations accepted at or after its
  acceptance edge, because it is neither bypassed to nor drained past an
  older operation that still reads that quarter.
* A write-back to the quarter held in the load register, accepted at the
  load's edge or later, cancels the load entry at the next edge, when it is
  compared from the input register. A load accepted at the same edge as the
  write-back is in the load register by then, and the waiting write-back keeps
  the load out of its queue. The later write is then the one kept, and at a
  common edge the write-back is kept (finding F2). ld_ready rises after the
  cancel, one cycle later than it would without the input register.

The interface leaves write-backs accepted at edges 1 to 5 order free and
states that those at edge 6 or later are never seen. The design's window
(edges 1 to 3) lies inside it. The sequencer never writes back a register
between edges 1 and 5 of an operation that reads it, because a younger
producer writes back at least 13 cycles after its consumer's issue.

5. Top
======

5.1 Issue ready
---------------

issue_ready[s] is a register in the top, placed beside its port. The top
forms issue_accept from issue_valid[s] and issue_ready[s], passes it and
issue_op to the slice, and keeps its own count of the spacing from
ISSUE_SPACING. The conditions for issue_ready are those of "VRF and LDS
operand block: interface, section 4.2". The register is low in the cycle
after a stall or hold seen in the previous cycle, so each cycle of
issue_stall or of the LDS hold costs one issue cycle. After a core reset it
first rises at edge 4 or 5 (section 3.1).

5.2 LDS banks and LDS-direct reads
----------------------------------

Dword address *a* is held in LDS bank *a*\ [3:0] at entry *a*\ [11:4]. Each
slice has at most one LDS-direct read pending. The slice drives ldsd_req_valid
and ldsd_req_addr from its issue register in the cycle after edge 0, and the
top registers the request at edge 1. ldsd_req_valid is high in that cycle
only, although the issue register holds the operation until edge 4. At every LDS bank a pending LDS-direct
read wins over every vector-memory lane. Among LDS-direct reads the oldest
wins, and of equal age the lower slice. One access serves every read of one
dword in a cycle. With four slices, a read waits at most three cycles, so the
LDS access is at edge 5 at the latest. The data enters the top's return
register for that slice one edge later, ldsd_valid is high for one cycle, and
the slice captures the value at edge 4 to 7 into the slot of the operation
accepted 4 to 7 edges earlier.

5.3 Vector-memory requests
--------------------------

vmem_port holds accepted requests in order in a two-entry buffer. The lanes of
the oldest request are served as their banks become free, highest lane first
in each bank. For a load, lanes in one bank and one row are served by one
access. For a store, lanes that name one dword are written once, with the
data of the highest lane. A load is complete when every enabled lane has been
read. Its quarter, with disabled lanes zero, goes to the load-return register
and then to the slice on ld_*. Requests whose lanes meet no conflict are
accepted at one per cycle.

vmem_done pulses once for each request in the order accepted, for a load when
its slice accepts the quarter and for a store when its last lane is written.
Two rules keep the pulses in order. A store waits until no older load is
outstanding, and a load reads the LDS only when its quarter has a return
register to land in two edges later. Loads are therefore sustained at one per
cycle only while the slices' ld_ready allows.

The completion bound is that of "VRF and LDS operand block: interface,
section 7.3". Let *A* be the edge at which a request becomes the oldest
unfinished one and may use the LDS, and *L* the number of different dwords
that it names in its busiest bank. A lane waits at most 8 cycles before the
LDS hold is raised (section 5.4). LDS-direct reads of operations accepted
before the hold took effect can hold the bank for 6 more cycles, and the
busiest bank then needs *L* cycles. Every lane is served by edge
*A* + 8 + 6 + *L* = *A* + 14 + *L*. Eight lanes in one bank at eight dwords
give *A* + 22, and a store's vmem_done is then sampled high at *A* + 23. A
load's quarter enters its return register one edge after the last read, by
*A* + 15 + *L*, and the slice takes it at the next edge, by *A* + 16 + *L*.
The slice's load register can then hold only a load that the slice took at or
before *A*, and that load leaves by *A* + 15 (section 4.5). ld_ready is
therefore high again by the time the quarter is ready, and a load's
vmem_done is sampled high by *A* + 17 + *L*, or *A* + 25 with eight dwords in
one bank. The load register would set the bound only if it held a load for
more than 15 + *L* cycles.

The LDS arbitration model proves the bound only for a store of two lanes on
two banks. There a request accepted at edge *t* may use the LDS from edge
*t* + 1, and its last lane is written by edge *t* + 16, which is *A* + 14 + *L*
with *L* = 1 (a limit of 16 passes and one of 15 fails). The general formula
is derived and not model-checked, because a run with three lanes was cut at
five minutes. The longest store completion seen in bench run vmem is 12
cycles.

5.4 LDS hold
------------

Four slices can keep one LDS bank busy in every cycle with LDS-direct reads,
since each issues one operation every four cycles. A lane waits only in
cycles in which its request may use the LDS, which for a load is once its
quarter has a return register to land in. Once an enabled lane of the oldest
request has waited eight cycles, the top raises the LDS hold, which keeps
issue_ready low at every slice in the following cycle. The hold stays raised
until the request's last lane is served. Operations accepted before the hold
still read their LDS dwords with the fixed latency. Their reads are served
within the bound of section 5.3, after which no new LDS-direct request
arrives while the hold is raised.

5.5 Register port
-----------------

rp_req, rp_we, rp_addr and rp_wdata are captured in reg_clk port registers.
Only the registered request is synchronized into clk. The address and data
are held by the handshake and cross as a qualified bus. The access is made in
clk, the acknowledge is synchronized back, and rp_rdata is loaded into
reg_clk registers when the synchronized acknowledge rises. Each bus crossing
is bounded by a maximum delay of one period of the receiving clock, and its
qualifier passes two flops of that clock before the bus is sampled.

For a write, rp_rdata shows the value that the register held before the
write. A core reset keeps the core's acknowledge while the synchronized
request is high, so an access that the reset cuts into is not made again and
core_read_data_q holds until the request falls. The counters count
registered events, so each increment lands one cycle after its event. The
replay counters count each slice's replay_event output, which is high in the
cycle after each edge at which at least one read of the slice lost its bank.
STATUS reads zero in A0 and has no flop there.

5.6 Port budgets of the slice
-----------------------------

The slice's port budgets are derived from the top's budgets and the top's own
wire. Issue and write-back pins sit about 105 um below their top ports, and
the top's port buffer and repeated wire take about 60 ps of that run at SS.
Operand pins sit over their top ports. The registered signals between the top and a
slice run up to 300 um to the LDS row. The budgets of the slice are as follows.

=================================== ========= ============================================= ========= =========
Slice port                          Direction Derivation (ps)                               Delay     Slice
=================================== ========= ============================================= ========= =========
issue_op                            in        375 + 60, rounded up                          440       470
issue_accept                        in        375 + 60 + AND gate and its wire 60           500       410
wb_*                                in        420 + 60                                      480       430
ld_*, ldsd_valid, ldsd_data, rst_n  in        top flop 60 + repeated wire 150 + margin 40   250       660
opnd*                               out       375 + port buffer and wire 25                 400       510
ldsd_req_valid, ldsd_req_addr       out       repeated wire 150 + setup 20, with margin     550       360
issue_stall, ld_ready, replay_event out       wire and top logic up to 600 um, with margin  650       260
=================================== ========= ============================================= ========= =========

Delays are in ps from the mean clock arrival. The last column is the time
left inside the slice, 910 ps less the delay. The scan ports take 600 ps in
both directions, and their paths matter only in shift mode.

Hold at the slice's inputs is checked from 30 ps after the mean clock
arrival, and at its outputs and scan ports from the mean itself. Every input
from the top passes the top's port buffer, or leaves a top register, and runs
at least the 5.4 um to 105 um of wire to the slice's edge, over 30 ps at FF
with the clock-to-output of a top register. The slice's timing views carry
the hold that its inputs then need, and the top's repair holds it, where the
path is short, in front of the slice. Held from the mean itself, every input
that reached a port register clocked 14 ps after the mean took a hold buffer
inside each of the four slices (2,196 in each of run route-slice-2).

6. Scan
=======

The block uses full scan with muxed scan flops (ASAP7 SDFH). The SDFH output
is inverting, so a chain inverts the shifted data when it holds an odd number
of cells. Every chain holds flops of one clock domain and never ends on the
first stage of a synchronizer. Clock gates take their test enable from
scan_en, so every gated flop is clocked during shift. The stitched chains of
the placed levels are as follows. The lengths include the spare flops.

============ ========= ================= =========================================
Chains       Clock     Length (flops)    Contents
============ ========= ================= =========================================
8s to 8s+7   clk       1,381 to 1,382    slice *s*, with its spare flops
32 to 34     clk       764 to 765        top, with its spare flops
35           reg_clk   77                register-port port registers and synchronizer
============ ========= ================= =========================================

The lengths and the inversion of every chain are listed in "VRF and LDS
operand block: integration notes, section 7". They come from the own
scan-shift check on the placed levels, which shifts through all 36 chains of
the netlists and passes. They predate the write-back input register and the
regrouping of the slice's chains by clock leaf (section 7.5), and are
measured again when the routed netlists are simulated.

7. Floorplan
============

7.1 Slice outline
-----------------

Utilization here is standard-cell area, scan flops and spare cells included,
over core area less macro area. The slice starts at 48%. The plan estimated
5,400 um\ :sup:`2` of cells with the clock tree. Run synth-slice-slots2 gave
4,797 um\ :sup:`2`, and 5,575 um\ :sup:`2` once its 10,669 flops are scan
flops (SDFHx1, 0.365 um\ :sup:`2`). With about 8% for the clock tree and
repair buffers and 2.5% of spares, the cells take about 6,160 um\ :sup:`2`.
The eight macros take 8 x 16.72 x 84 = 11,236 um\ :sup:`2`. The planned
core is therefore 6,160 / 0.48 + 11,236 = 24,070 um\ :sup:`2`.

The macro row sets the width. It holds eight macros of 16.72 um, four channels
of 8 um and a keep-out of 1.08 um on the outer side of each macro, 174.4 um in
all. The planned core is about 176 um by 137 um, and the die, with a margin of
1.08 um, about 178 um by 139 um.

The placed outline follows the same rule from the synthesized area of the
slice. Run route-slice-2 gives a die of 177.984 um by 134.460 um at 47.8%
planned utilization, and the own targets check measures a start of 48.7%
from the scan netlist and the spare cells. The spare cells are planned at
3.3% of the cell area, so that 2.5% is left once the clock tree and hold
repair have added their cells (section 9).

7.2 Slice placement
-------------------

The slice follows the data flow from north to south. The eight macros stand in
one row in R0 and MY only. Their pins are on M4 on one long side, with
address and control at the north end, write data in the middle and read data
at the south end. The two macros of a bank face each other across an 8 um
channel that holds the bank's address and write-data drivers. A channel
carries 256 write-data nets and 10 address and control nets in its upper part,
and 256 read-data nets in its lower part. M3 and M5 give 48.6 vertical tracks
per um, 388 in 8 um, so the channel runs at about 69%.

The issue register, decode, arbiter, write queues and load register are in a
band along the north edge. The slots, the crossbar and the operand registers
are in a band along the south edge, beside the operand pins. Across the lower
edge of the macro row run the 1,024 read-data nets and the 1,024 bypass values
from the queues, 2,048 nets in all. The vertical tracks there are M5 over the
whole width (about 3,660) and M3 in the channels (about 890), about 4,550 in
all, so the crossing uses 45% of them. Slot columns placed in the channels
would put 6,144 slot bits across that edge, 135% of the tracks, which is why
they are in the south band.

The two bands share 137 - 84 - 2 x 1.08 = 50.7 um of height. Each band's height
is set by the horizontal wire it carries:

* The north band carries the write data of every bank to its channel. Each
  bank's 256 bits come from the whole width, so about 512 data nets and 90
  control nets cross the band's centre line. M4 and M6, less the M6 supply
  straps, give about 34.6 horizontal tracks per um, so 600 nets need 17.3 um
  at full use.
* The south band carries the read data of every bank from its channel to the
  slot columns. The same count of 512 data nets crosses its centre line, but
  the band holds about 60% of the cell area (the 7,000 slot and operand flops).

The split is 19.3 um north and 31.4 um south (a south share of 0.62). The
north band's long wires then take 90% of its M4 and M6 tracks, so its local
wiring is mostly on M2 and M3. Both bands run at about 70% density, because
the channels and keep-outs count as core area but hold few cells. The north
band was expected to be the tightest region of the slice. If it overflows,
the outline grows in height and the utilization falls below the starting 48%.

The placed outline of run place-slice-4 was 131.22 um tall, which left the
bands 42.9 um. No
fences hold the bands, because a fence closes its region to the unit's
ungrouped logic, and the placer puts most of the slot storage in the south
band. A trial global route of the placed slice (run place-slice-4) ended 902
tracks over capacity on 881 gcell edges. Its tightest gcell is at the south
end of bank 2's channel, where the 256 read-data nets leave the macro row,
not in the north band. The routed slice (section 7.5) keeps the lower part
and mouth of every channel sparse during placement.

7.3 Slice pins
--------------

The slice's east and west edges face the neighbouring slices, so every pin is
on the north or south edge, on M5.

======= =========================================================================================
Edge    Pins
======= =========================================================================================
north   clk at the middle, issue_accept, issue_op, issue_stall, wb_*, ld_*, ld_ready, ldsd_*,
        replay_event, rst_n, scan_en, scan_in, scan_out (667 pins)
south   opnd_valid, opnd_tag, opnd0_data, opnd1_data, opnd2_data (777 pins)
======= =========================================================================================

wb_data and ld_data pins alternate along the north edge. The three operand
buses alternate bit by bit along the south edge.

7.4 Top
-------

The top is three times as wide as tall. The four slices stand in a row on its
south edge, 6.91 um apart, with their operand pins over the top's operand
ports. Run place-top-5 gives a die of 739.584 um by 246.780 um (3.00 to 1).
The slices stand on a band of 12 rows that holds the operand port buffers,
because buffers with no row between a slice pin and its port were placed far
from both. The LDS macros
(8.36 um by 42 um) stand in one row of eight facing pairs centred above the
slices, with 8 um channels. The crossbar and the return registers are south of
the LDS row, and the vector-memory request buffer is north of it. The
register-port block is at the west end. The issue and write-back ports of
each slice are on the north edge above that slice's pins, so those nets run
straight down. The ports of the top are placed as follows.

======= =======================================================================================
Edge    Ports
======= =======================================================================================
north   clk at the middle, issue_valid, issue_op, issue_ready and wb_* above their slice,
        vmem_*, rst_n, scan_en, scan_mode, scan_in and scan_out over the LDS row
south   opnd_valid, opnd_tag, opnd0_data, opnd1_data, opnd2_data below their slice
west    reg_clk, reg_rst_n, rp_*
======= =======================================================================================

7.5 Routed layout
-----------------

Both levels are routed with no router or antenna violation. The slice first
reached 48% once its scan chains were regrouped by clock leaf after the tree,
which cut its hold buffers from 13,530 to about 5,000 (run route-slice-u48
had overflowed by 1,525 tracks before). Timing in the flow is on wires
extracted by OpenROAD with the platform's cut resistances, as sign-off
extracts them, because the router's own extraction gave clock nets 12% to
16% less capacitance and hid hold misses at the top's ports. Every path
through an SRAM pin is an estimate.

The slice's global route keeps 15% of the M3 to M6 tracks in hand and 25%
of M2, against the platform's 25% on every layer. At 25% its route overflowed
by 1,312 to 2,944 tracks with the placer's seed, over the macros beside the
channels of banks 1 and 2, where every bank's read and write data cross the
die on M6. The detailed router filled 1% of the M3 to M6 gcell edges to 89%
to 100% of their tracks with no violation, and M2, which gives the cells'
pin access, to 68%. Two trials at the channels moved the overflow and did not
lower it (run record "Slice global-route congestion").

Three layout measures keep the slice routable. The lower part of each bank
channel, where the 256 read-data nets leave the macros on M4 and turn south,
carries a placement blockage of 25% density during global placement, which
cut the trial overflow from 902 to 184 tracks. The macro row is placed on a
2.16 um step, because the detailed router otherwise found no access to the
SRAM pins. Each SRAM clock pin has its own buffer on the ungated register
tree. The scan-enable tree is split into 30 um bins before its repair,
because a repaired net of 64 loads over 110 um by 85 um broke the slew limit
at clock-gate SE pins. The routed ECO repairs setup, then hold, on extracted
wires.

=========== ============== ============================= ========== ========== ========== ==========
Level       Run            Die (um)                      Setup SS   Hold SS    Hold FF    Router
=========== ============== ============================= ========== ========== ========== ==========
slice       route-slice-2  177.984 x 134.460, 48% start  +37.2 ps   +21.4 ps   +10.6 ps   0 errors
top         route-top-5    739.584 x 246.780             +26.7 ps   +33.3 ps   +8.3 ps    0 errors
=========== ============== ============================= ========== ========== ========== ==========

The run records are "Slice route at a 48% start" and "Top route" in runs/.

7.6 Hold buffers
----------------

Hold is repaired at FF with the kit's buffers in three steps: after the
clock tree, at global route and in the routed ECO. Each keeps 5 ps of hold
in hand in the slice and 10 ps in the top, and pads only the endpoints that
miss that margin. The top keeps more because its input-port registers are
held against its own mean clock arrival. The flat check sets the top's
port budgets from the same reference, the top register nearest the mean
of the top's own registers, and reports the figures against the mean of
all registers, the slices' among them, as information. The buffers of run route-slice-2 and
route-top-5 were counted by the endpoint class that they serve
(``make vrf_slice-hold-classes``, run record "Hold buffers by endpoint class"):

================================== ======== ======== ===============================================
Class                              Slice    Top      Cause
================================== ======== ======== ===============================================
SRAM input pins                    1,561    777      50 ps hold, SRAM clocked 2 to 20 ps after its flops
scan-in pins of shift hops         2,200    90       clock derating between leaves of the tree
slice inputs from top ports        2,201    11       inputs held from the mean arrival, port registers 14 ps later
top input ports to top registers   n/a      2,361    minimum input delay 0, registers 20 ps after the mean
slice outputs to top ports         n/a      5,585    padding of ends that met the margin
rest                               110      172
total                              6,072    8,996
================================== ======== ======== ===============================================

Each stage that repairs hold picks the port budgets' reference register on
its own estimate of the tree, after the wires are estimated. Picked when a
saved database is loaded, before the tree has wires, it lay 90 ps from the
mean at FF, and the repair at global route padded 6,045 outputs that met
(run record "Top layout after the core-reset mend").

Three measures take the largest classes at their cause. The repair pads no
endpoint that meets the margin, which removes the top's 5,585 and most of
its other padding. The slice's inputs are held from a budget of 30 ps
(section 5.6), since each passes a top register or port buffer and wire
before it. The SRAMs are clocked one tree buffer ahead of their registers,
from the net above the nearest leaf buffer's driver, which gives their
inputs about 20 ps of the 50 ps hold. Their address and data paths had 84 ps
of setup slack at SS in the slice and 38 ps in the top to give.

The scan chains were not reordered. Of the slice's 11,068 shift hops,
10,058 lie within 2 ps of their launch, and every buffered hop crosses from
one leaf of the tree to another, where the derating of the unshared clock
paths sets the need, not the order of arrival. The chains already walk
each leaf's flops together (section 6). The top's input-port registers keep
their buffers, because the locked minimum input delay is 0 and moving their
clocks would cost the vector-memory paths that bind the top's setup.

The routed results are as follows.

=========== ============== ============= ============= ===========================
Level       Run            Before        After         Setup at SS, flow
=========== ============== ============= ============= ===========================
slice       route-slice-3  6,072         2,365         +56.0 ps
top         route-top-14   8,996         3,574         +10.5 ps
=========== ============== ============= ============= ===========================

7.7 Routing layers
------------------

The slice routes on layers up to M6, and its supply straps end on M6. The top
routes on layers up to M7, and over the slices on M7 only. The top's supply
straps are on M8 and M9.

8. Power
========

8.1 Budget and grid
-------------------

Static IR drop is at most 2% of the supply on each rail, divided into 0.5%
inside the slice and 1.5% in the top, because the drops of the two levels
add. At the 0.7 V nominal supply this is 3.5 mV in the slice and 10.5 mV in the
top. The SRAM power taken for the analysis is as follows.

================== ======= =============== ==============
Macro              Count   Power (mW)      Total (mW)
================== ======= =============== ==============
fakeram_256x128    32      7.0             224
fakeram7_256x32    16      2.5             40
all SRAMs                                  264
================== ======= =============== ==============

A slice's macros take 56 mW, about 80 mA at 0.7 V, before its standard cells.
The standard-cell power is taken from the activity of the workload run
(section 11.4). The sign-off power of a slice is about 104 mW, its SRAMs
included. At the top, each slice counts with the power of its own sign-off
run, drawn at its supply pins, beside the LDS macros at 2.5 mW each and the
top's own cells.

The slice has M1 and M2 rails along the rows and straps on M5 and M6. Its M6
straps are its supply pins, and its macros connect at their M4 supply pins to
the M5 straps above them. The M5 straps stand every 2.7 um. At 5.4 um the
rails carried the root clock buffers' current far enough to drop 0.71% at
48% utilization, against the slice's 0.5%. The slice's own analysis feeds
each M6 strap along its whole length, so the drop along the M6 straps
between the top's connections belongs to the top's share.

The slice abstract gives each M6 supply strap as segments cut at 7.944 um +
k x 10.8 um, midway between the pairs of top M7 straps that cross it, so
that every segment holds one crossing of each net. The top's analysis draws
a block's current at the centre of each of its supply pin shapes. With
whole straps all of a slice's current entered the top at its centre column,
and with the segments it enters at every crossing. The metal and the top's
vias are the same either way. All segments of a net still meet at one node
of the instance, so the current divides among the crossings by the top grid's
resistance rather than by the slice's load (section 8.3).

The top grid is sized from its load. The four slices draw 4 x 102.9 mW, the
sixteen LDS macros 16 x 2.5 mW and the top's own cells the rest of the 520 mW
of the top's power run, about 740 mA at 0.7 V. A slice draws 147 mA over
23,900 um\ :sup:`2`, 6.1 uA/um\ :sup:`2`, and the top's own area about
1.8 uA/um\ :sup:`2`. The bumps are 16 um pads on the M9 straps, 18 columns
and 5 rows of each rail spread evenly over the die (41.1 um by 49.4 um), with
both rails in every row and their columns alternating. The grid is as
follows. Resistances are those of the kit: 0.38 ohm a square on M6, 0.40 on
M7 to M9, 8.2 ohm a cut on V6 and V7.

======== ============ ========== ========= ===================================
Layer    Direction    Width      Pitch     Connects
======== ============ ========== ========= ===================================
M9       vertical     3.0 um     10.8 um   bumps, M8
M8       horizontal   1.92 um    10.8 um   M9, M7 over the slices, M5 elsewhere
M7       vertical     0.544 um   10.8 um   over the slices only: every M6 pin
M5       vertical     0.12 um    5.4 um    top's own area, M1 and M2 rails
======== ============ ========== ========= ===================================

Each value is the pitch of one net, and the two nets alternate at half of
it. The drop adds up as follows for a point over a slice, with the slice's
current spread over its area as its own grid delivers it.

=========================================== ============================ ==========
Part                                        Sizing                       Drop (mV)
=========================================== ============================ ==========
M8 and M9 mesh from the bumps               resistor mesh of the straps  6.1 to 6.4
M6 pin strap between M7 straps              5.9 mA a strap, 10.8 um      0.64
V6 array at each crossing                   21 cuts, 0.36 mA             0.16
M7 strap between M8 straps                  8.9 mA a strap, 10.8 um      0.7
V7 array at each crossing                   over 100 cuts                0.08
total                                                                    7.6 to 8.0
=========================================== ============================ ==========

The total is 1.14% on VDD and 1.09% on VSS, under the top's 1.5%. The mesh
figure is the worst node of a resistor network of the M8 and M9 straps,
solved from the routed DEF and the bump list of run route-top-6. Sign-off's
own analysis of the routed top, with the segmented slice abstract, gives
1.39% on VDD and 1.35% on VSS, worst at LDS SRAMs in the middle of the die
(run ir-split). With straps of 1.6 um every 21.6 um on
M9 it gave 15 mV, and 50 mV with M8 straps every 21.6 um as well. M8 straps
are at most 1.92 um wide. The 3.24 um band under the slices' south edge
holds the operand port buffers, and its M5 stripes end under the slices,
below the first full strap. The band has one 0.48 um strap of each net,
1.24 um apart and 1.44 um below the next VSS strap, because the kit wants
1 um between M8 shapes that have an edge of 1 um or more (M8.S.8). The grid
generator's own fill of that band, two straps narrowed to 0.48 um and 80 nm
apart, broke that rule. A single whole strap of one net left the other net's
cells there on their M1 and M2 rails, with 300 mV of drop (run
signoff-release-1).

Where a stack joins M5 to M8, it holds at most six cut rows, so that its M6
and M7 landing shapes stay under the kit's 640 nm maximum width. The M6 to M7
and M7 to M8 arrays use a cut pitch of 80 nm, which keeps the cuts 48 nm
apart against the kit's 45 nm. No M8 strap crosses the slices' north or south
edge, because its vias would then fall outside the slices' M7 straps and
block the slices' south pins.

8.2 Drop path to a slice's cells
--------------------------------

Sign-off solves the top and the slice apart, so the drop at a slice's worst
cell is the sum of three parts in series. The top's part is read at the
slice's supply node, where the top's analysis draws the slice's power. The
M6 pin straps lie between the two analyses: the slice holds them at the
supply along their whole length, and the top draws its current next to the
crossings, so the drop along a strap between two M7 crossings is added by
hand. The slice's own part runs from its M6 straps to its cells. The own
check drop-path adds the parts from sign-off's ir outputs, the top's DEF and
the slice abstract, and fails when either rail passes 2%. Run
signoff-release-4 gives the following.

=========================================== ================ ================
Part                                        VDD              VSS
=========================================== ================ ================
(a) top, at the slice's supply node         2.74 mV (0.39%)  2.79 mV (0.40%)
(b) M6 strap between two M7 crossings       1.70 mV (0.24%)  1.75 mV (0.25%)
(c) slice, own                              1.87 mV (0.27%)  1.65 mV (0.24%)
sum                                         6.31 mV (0.90%)  6.19 mV (0.88%)
sum with the one-node bound (section 8.3)   13.52 mV (1.93%) 13.41 mV (1.92%)
worst LDS macro, top                        9.73 mV (1.39%)  9.45 mV (1.35%)
limit of the requirement                    14.0 mV (2%)     14.0 mV (2%)
=========================================== ================ ================

Part (a) is the worst of the four slices: u_slice0 on VDD (2.34 to 2.74 mV
over the slices) and u_slice3 on VSS (2.18 to 2.79 mV). The worst LDS
macros are u_lds_bank8 on VDD and u_lds_bank5 on VSS, whose drop is the top's
own and is also the top's worst node on each rail.

Part (b) takes the M6 straps as sign-off's ir check does: 0.288 um wide at
0.38 ohm a square, so that the 10.8 um span between two crossings of one net
is 14.25 ohm. With the slice's 148.1 mA (103.6 mW at 0.7 V) spread evenly
over its 25 straps of each net and their 175.8 um, a span carries 0.364 mA.
A load spread evenly along a span that is fed at both ends drops I R / 8 =
0.65 mV at its middle. The slice's load is not even, because its macros draw
82.1 mW of the 103.6 mW, so the table takes the worst span under the slice's
own via currents from M5 to M6, as point loads fed from both crossings: 1.70
mV on VDD (0.80 mA on the strap at y 34.38 um) and 1.75 mV on VSS (0.87 mA at
y 109.59 um).

Part (c) is sign-off's figure for the slice. Its worst VDD node is the rail
at (108.16, 114.21) um beside macro_clock_buffer_4, and its worst VSS node
is clkbuf_leaf_2_clk at (108.27, 69.66) um, in the slice's own frame. The
three worst points lie in different places, so the sum is an upper bound of
the path through any one cell.

Sign-off takes each macro's power from the workload's activity: 10.3 mW for
a fakeram_256x128 and 5.5 mW for a fakeram7_256x32, above the 7 mW and 2.5
mW of the requirement. The figures therefore hold at the requirement's
powers.

8.3 One-node slice model
------------------------

The top's analysis gives each slice instance one supply node and ties the
centre of every pin segment to it (psm's terminal connections, 1 mOhm each).
All 425 segments of a net are thereby joined by a conductor that the real
slice does not have, and the slice's current divides among its crossings as
the top grid's resistance decides. In run signoff-release-4 the V6 arrays of
u_slice0 carry 0.04 to 1.37 mA on VDD, where the slice's own loads come to
0.03 to 0.85 mA a segment, and 62 to 78 mA of a slice's 148 mA (over both
rails and the four slices) reaches another crossing than the one beside its
load.

The one-node figure understates the drop. Let i be the crossing currents of
the tied model and j those of the real slice. Both add up to the slice's
current, so their difference adds up to zero. The top grid, reduced to the
crossings with its bumps held at the supply, has a conductance matrix whose
columns add up to zero or more, so a change of the crossing currents that
adds up to zero cannot lower the drop at every crossing. The worst crossing
of the real slice therefore drops at least as much as the tied node, and as
much only when j equals i.

The error is bounded by the top's drop without the tie. Each bump cell is
taken as a sheet of the M8 straps across (0.401 x 10.8 / 1.92 = 2.26 ohm a
square) and the M9 straps along (0.401 x 10.8 / 3.0 = 1.44 ohm a square),
with the M6 and M7 straps left out. It is fed at the bumps' M9 contacts,
3.0 um by 19.0 um, on a rectangular lattice of 43.2 um by 49.4 um, the
widest gaps of the bump rows without their stagger, which also holds the
image of the bottom row in the die's south edge. The sheet is loaded
everywhere at 8.88 uA/um\ :sup:`2`, the densest average of the slice's loads
over one bump cell. Summed as its Fourier series over the lattice, it drops
7.53 mV at the corner of a cell. The straps and via arrays below the sheet
add their drop at the largest segment current (0.854 mA on VDD, 0.871 mA on
VSS), as follows.

================================ ============ ============
Part                             VDD (mV)     VSS (mV)
================================ ============ ============
M8 and M9 sheet from the bumps   7.53         7.54
V6 array, 21 cuts                0.33         0.34
M7 between M8 straps             1.70         1.73
V7 array, 168 cuts               0.08         0.09
M8 between M9 straps             0.29         0.29
V8 array, 442 cuts               0.02         0.02
top without the tie              9.95         10.00
one-node error, at most          7.21         7.22
================================ ============ ============

The bound is high on purpose: every cell carries the densest cell's load, the
sheet lacks the M6 and M7 straps, and the worst point of the sheet and the
largest segment current are added although they lie apart. With it, the
path to a slice's cell stays under the requirement's 2% on both rails (1.93%
on VDD, 1.92% on VSS). The top's part, (a) and (b) with the bound, is then
11.65 mV (1.66%) on VDD and 11.75 mV (1.68%) on VSS, above the top's share
of 1.5% in section 8.1, while the slice uses 0.27% and 0.24% of its 0.5%.
On sign-off's tied figure the top's part is 4.44 mV (0.63%) on VDD and 4.54
mV (0.65%) on VSS.

9. Spare cells
==============

Spare cells are placed after global placement as groups. A slice group holds
a scan flop, NAND2, NOR2, NAND4, NOR4, two inverters, an AOI22, an OAI22 and a
tie cell, 1.37 um\ :sup:`2`. A top group holds a scan flop, NAND2, NOR2, an
AOI22, an inverter and a tie cell, 0.77 um\ :sup:`2`. The spare flops are on
scan chains. Reach is measured as the Manhattan distance from every point of
the placed rows to the nearest group.

The slice plans its groups at 3.3% of its cell area before the clock tree,
135 groups on a square grid of 12.1 um, so that about 2.6% is left after the
tree and hold repair. On a square grid of pitch *g* no point is more than *g*
from a group. In the macro row they stand in the channels at most 12 um
apart, so a point on a macro is at most 16.72 + 6 = 22.7 um from a group.

Over the top's own area, about 87,000 um\ :sup:`2` of sparse cells, the
reach sets the number of groups and the share sets their content. The groups
stand on a diamond lattice: rows *g* apart from the core's south edge to its
north edge, groups 2 *g* apart in a row, every other row offset by *g*. No
point is more than *g* from a group, as on a square grid of pitch *g*, with
half the groups. With *g* = 24 um, one step under the 25 um limit, and the
points that fall on a slice or an SRAM moved to its nearest free side, the
lattice gives 150 groups. Points moved off the SRAMs open holes between the
SRAM columns, so every row point more than 24 um from a group gets a group
of its own, 11 more. Six-cell groups then take 2.5% to 3.0% of the top's
4,550 um\ :sup:`2` of cells: 161 x 0.77 = 124 um\ :sup:`2`, 2.73%. A NOR4 in each
group took the share to 3.45%. Each group holds the flop and the gates of
the A1 flag's set term, and groups stand at most 24 um apart over the LDS
crossbar and the register port.

The routed figures are as follows. Share is the spare area over the routed
cell area, and reach is measured over the rows at placement, where logic can
stand.

=========== ============ ======== ========= ===============================
Level       Groups       Share    Reach     Run
=========== ============ ======== ========= ===============================
slice       135          2.66%    12.9 um   route-slice-3, 12.1 um grid
top         161          2.73%    23.3 um   route-top-14, 24 um lattice
=========== ============ ======== ========= ===============================

10. Metal-only respin A1
========================

A0 is signed off first. A1 adds two changes with spare cells only. Every A0
cell stays in place and no layer below M1 changes. A1 has its own sign-off
configurations with the same limits and a frozen table, and a comparison of
the A0 and A1 GDS on every layer below M1 shows no difference. The changes as
seen at the ports are given in "VRF and LDS operand block: interface, section
10".

10.1 Bank priority
------------------

A first-try read takes its bank ahead of a waiting write unless the slice's
write buffer is busy at the operation's edge 1. The buffer is busy when a
write queue holds two or more entries before edge 1, or when two or more
entries stay after edge 1 in the input register, the queues and the load
register.

The count is made at the decode edge (edge 1) and registered. The write
buffer forms buffer_busy in the cycle before that edge from the following
terms, and the arbiter loads decode_valid & buffer_busy into write_first_q
beside first_try_q. write_first_q replaces first_try_q in read_blocked and
write_grant and nowhere else. Replays still go ahead of writes, so the reads
of an operation end by edge 5 as in section 4.3.

================================================ =========================================
Term                                             Counts
================================================ =========================================
count_q[b][1] of any bank                        busy on its own (a queue of two or three)
ready_q[b] & bank_pending[b]                     a queue of one that a pending read holds
wb_push_q[b] & (ready_q[b] | bank_pending[b])    a write-back not written from its register
load_valid_q                                     the load register
ld_accept                                        a load return accepted at edge 1
wb_valid & wb_open_q                             a write-back accepted at edge 1
================================================ =========================================

The sources form the count in the shape of the spare-cell map of section
10.2, so that the A1 netlist equals them from every state and not only from
the states that the design reaches: sign-off's equivalence compares next
states from any state. Three rules make the shape. The low count bit of a
queue stands for ready_q, which repeats count_q != 0, and a queue of two is
busy on its own. The write-back in the input register counts once over its
four banks, since the register holds one write-back at most. The load
register and a load accepted at edge 1 count once together, since
ld_ready_q is the complement of load_valid_q and the two never meet. In
every state that the design reaches, this is the count of the table above.

No first try is made at a decode edge, because the operation before was
decoded at least four edges earlier. A bank therefore writes at that edge exactly when a
write waits and no read is pending, and the terms above count the entries
that stay after it. Two cases count more than stay: a queue of two that
writes one entry at edge 1, and a load that a write-back in the input
register drops at edge 1. In both the write goes first, as in A0. A
registered count leaves the grant path as in A0, where a count from the
registers after edge 1 puts four spare gates ahead of the grant and misses
timing (section 10.2).

The plan counted the four queues alone, from the registers after edge 1.
With the earlier throughput run, which sent one load per slice in 16 cycles,
that rule gave 4,015 cycles at its listed seed against the limit of 4,010. A
write that a first try holds back keeps its queue from being empty, so a
waiting load cannot drain (section 4.5), and its issue_stall costs issue
cycles. Counting the input register and the load register keeps the write
first whenever a load waits beside a queued write. The present runs (section
11.4) give the following for each rule.

=============================================== ============ =================== ===================
Rule for first tries ahead of writes            workload     workload_loaded     Seeds over 4,010
=============================================== ============ =================== ===================
never (A0)                                      4,007        4,007 to 4,013      3 of 39
four queues below two entries (plan)            4,007        4,007 to 4,016      30 of 39
whole buffer below two after edge 1             4,007        4,007 to 4,013      3 of 39
A1, registered at the decode edge               4,007        4,007 to 4,013      3 of 39
=============================================== ============ =================== ===================

Run workload sends no load, so every rule gives 4,007 cycles at all 39 seeds.
In run workload_loaded the plan's rule loses up to 9 cycles. The registered
count gives the same figure as the whole-buffer count after edge 1 at every
seed (4,013 at seeds 9, 17 and 21), and A0 gives 4,013 at seeds 9 and 17 and
4,012 at seed 2.

The ordering rules hold because of the bypass of section 4.6. A write-back
accepted at or before an operation's edge 0 is in its queue or in its bank
after edge 1. A load accepted by then that the operation must see is in the
load register or in its queue. A first try that takes the bank ahead of a
queued entry of its own register quarter takes the newest such entry, which
stays in place for the next cycle because the bank did not write. The slice
pipeline model without the queue bypass finds exactly this case (check
pipeline_a1_no_bypass, section 11.2). A load return accepted at the reading
operation's edge 0 drains into its empty queue at edge 1, and the first try
at edge 2 takes the bank ahead of it with one entry in the buffer.

The queue depth of section 4.5 still holds. First tries go ahead of a write
only while the buffer is not busy. The write they hold back takes its bank at
edge 5 of that operation, which is edge 1 of the next and is used by no read
of either, so every bank still writes one entry for every four cycles of
issue. The slice pipeline model with the A1 count loses no write-back, keeps
every read in order and frees the load register by edge *t* + 15 at both
watched quarters, and one edge less fails as in A0, so the priority does not
change the load bound.

10.2 Bank priority in spare cells
---------------------------------

The registered count takes 23 gates and one spare flop in the slice. Its
taps on the routed A0 slice are as follows. The SDFH output is its QN pin, so
a flop tap is the complement of the register bit. Where the buffers after a
flop carry the bit in both senses, the tap takes the copy with the most
setup slack, because every tap loads the bank grant cone.

=========================================== ======== ====================================================
Term                                        Nets     Tap
=========================================== ======== ====================================================
count_q[b][1], inverted (nH)                4        QN, or an inverted copy with more slack
count_q[b][0] (L)                           4        the inverter after QN
wb_push_q[b] (W)                            4        a true copy in the buffers after QN
bank_pending[b] (bp)                        4        the A1 input of bank b's write-grant AO32
load_valid_q (D)                            1        the inverter after QN
ld_accept (Nn)                              1        enable of the load register's clock gate
wb_valid & wb_open_q & rst_n (Wn)           1        the term that every wb_push_q next state shares
first_try_q next state (ftD)                1        D of first_try_q, which holds the reset
=========================================== ======== ====================================================

Without a queue of two, a queue's low count bit L tells that it is not empty,
so L stands for ready_q. The gates are as follows.

========= =========== ================================== ==============================================
Gate      Cell        Inputs                             Output
========= =========== ================================== ==============================================
nS0..3    NAND2x1     L, bp of the bank                  not S, a queue of one that a read holds
p1        NAND4xp75   nH0 to nH3                         a queue of two or three
p2        OAI22x1     nS0 to nS3                         S0 S1 + S2 S3
p3        AOI22x1     nS0 to nS3                         (S0 + S1)(S2 + S3)
C1        NAND4xp75   nS0 to nS3                         some queue of one stays
ne0..3    AOI22x1     W, L, W, bp of the bank            not (the write-back of that bank stays)
E         NAND4xp75   ne0 to ne3                         the write-back in the input register stays
nt1       OAI22x1     D, Nn, C1, E                       not ((D + Nn)(C1 + E))
nt3       NAND2x1     C1, E                              not (C1 E)
maj       NAND2x1     nt1, nt3                           two or more of C1, E, and D or Nn
low0      NOR4xp75    p1, p2, p3, maj                    not busy without Wn
B0        INVx1       low0                               busy without Wn
nB1       NOR4xp75    C1, E, D, Nn                       nothing stays without Wn
ftn       INVx1       ftD                                not (decode and out of reset)
X1        NOR2x1      ftn, nB1                           decode, and one or more without Wn
nwf       AOI22x1     ftD, B0, Wn, X1                    not write_first_q next state
wfD       INVx1       nwf                                write_first_q next state
wf        SDFHx1      wfD                                QN is not write_first_q
========= =========== ================================== ==============================================

The write-back accepted at edge 1 (Wn) comes from the pins late in the cycle,
so it joins in the last two gates.

The QN of the spare flop takes over the 12 functional loads of first_try_q
(the AO21 and AO32 cells of read_blocked and write_grant in the four banks),
and keeps the scan input of the next flop of its chain that it already
drives. first_try_q keeps only its own scan load. The cells are 6 NAND2, 6
AOI22, 2 OAI22, 3 NAND4, 2 NOR4, 1 NOR2, 3 INV and the flop, from the six
slice groups nearest first_try_q, all within 21 um of it. make a1-check-maps
compares the gates with the sources' term over all 2\ :sup:`20` vectors of
the map's independent taps, and fails on a map with one input changed.

The ECO of the slice (make vrf_slice-a1, section 10.5) builds its own form
of the patch from the A1 netlist, 34 gates in 10 levels, and takes this map
in its place where the map's gates give the patch's output on every one of
the ECO's vectors and are fewer. The map's taps name pins and nets of the
routed A0 slice, so where a new A0 layout renames one, the ECO says so and
keeps its own form. On the present A0 slice it takes the map: 23 gates and
the flop in 8 spare groups, placed by the ECO's own rule (run eco-a1-slice-4 in
the run record of the A1 ECO).

The timing was estimated with OpenSTA (make a1-estimate-slice) on the routed
A0 slice netlist and its extraction at SS, with the derates of section 2.4
and propagated clocks. The spare cells are those that the map chooses, and
every net that the change touches gets a wire on a spanning tree of its pins
at 1.3 times the Manhattan length with the platform's signal RC. The figures
are as follows.

=============================================== ============================ ============
Path                                            A0                           A1
=============================================== ============================ ============
first-try flop to the bank macro pins           +177.9 (first_try_q)         +168.3
D of the new flop                                                            +89.9
all paths to the macro address and enable pins  +140.6                       +133.0
entry clock-gate enables                        +139.6                       +119.0
count registers                                 +124.0                       +121.9
write-back input register (wb_push_q)           +83.2                        +37.5
=============================================== ============================ ============

Slacks are in ps, and neither run has a failing setup path. The tightest
path that the change loads runs from the write-back pins through the shared
write-back term to wb_push_q[3], because Wn is tapped there and runs about
110 um to the arbiter. For comparison, the count from the registers after
edge 1 (the unregistered rule, 14 gates in four levels ahead of the grant)
gives -173.3 ps from wb_push_q[1] to the bank 0 address on the same
database, and the same form was estimated at -72.3 ps with 5 fF on each new
net on an earlier database. An exact count registered at the decode edge,
which takes away every write of that edge, would need about 34 gates, over
the limit of 25. The figures are estimates on the typical-only SRAM view, and
the A1 sign-off times the new flop's paths and the loaded paths above on the
routed ECO.

10.3 LDS conflict flag
----------------------

The flag is one flop in the register port (conflict_flag_q), in the clk
domain and reset by the core reset like the counters. The crossbar drives the
set term lane_conflict, which is high when the oldest request may use the LDS
(head_access) and an open lane's bank holds a pending LDS-direct read, so no
set is made without a vector-memory request. The flop takes it in its own
cycle, and a set wins over a clear in the same cycle, so no conflict is lost.
A write to STATUS with wdata bit 0 set clears it. A read returns it in bit 0
of read_value, which the access loads into core_read_data_q, so it crosses to
reg_clk with the read data as a qualified bus (section 5.5). No synchronizer
and no new crossing are added. The register-port reset leaves the flop alone,
because it is in the clk domain.

The sources form the set term over the lanes: lane_conflict is head_access
and the OR over the eight lanes of a selected lane (lane_selected, the highest
open lane of its bank) whose bank an LDS-direct read has taken
(lane_bank_taken). In every state that the vector-memory port reaches this
equals the OR over the 16 banks of a pending LDS-direct read and an open lane
at the bank, because the port writes each entry's same-bank relation together
with its addresses, so each bank with an open lane has one selected lane. The
two forms differ only where the relation disagrees with the addresses, which
no input sequence reaches after a core reset. make a1-flag-proof proves the
equality by induction on the A1 vector-memory port and crossbar, with every
input free, and fails as it must on a copy that writes the relation on every
clock (tests/formal). For a selected lane, lane_ready is high exactly
when its bank is free, and the A0 top holds each selected lane and that term
(or its complement) as nets. The ready terms arrive with head_access, about
1,040 ps after the edge at SS, and the A1 change taps them and joins
head_access in the last two gates, so four gates follow the latest term
(section 10.4). A per-bank form taps terms that hold head_access already or
arrive with it, and needs six gates after them.

10.4 Conflict flag in spare cells
---------------------------------

The ECO of the top (make vrf_top-a1) builds the flag's next state and the
read of STATUS bit 0 from two written forms, eco/a1/conflict_flag.map and
eco/a1/conflict_read.map. The ECO proves each form equal to its own patch
group on its random vectors and keeps the form even where a form that it
builds itself is smaller, because the written forms place each term by its
arrival and position. In the layout of run signoff-release-8 the change took
36 gates (6 AOI22, 11 NAND2, 6 NOR2, 13 INV) and one spare flop,
88 nets were rerouted without a router violation, and the A1 top's
worst setup slack at SS in the ECO's timing was +10.7 ps, with the
patch's own paths at +98.6 ps or more; sign-off read +9.2 ps.

Each gate takes the free spare of its kind nearest the cells that it
connects to, and then moves to another spare of its kind, or swaps spares
with another gate, while that shortens its wires. A wire on the late part of
the flag (the taps that the form names late, and every gate after them up to
the flag's flop) weighs four times as much, and the flop takes the spare
flop nearest the gate that drives its D. The A0 top's layout leaves the A1
changes their room with two margins that sign-off, the flat timing and the
hand-off views do not read: its wb_valid ports are timed 60 ps later than
their budget, since the A1 slice takes 60.2 ps more setup there, and the
registers that the flag's lane terms feed in A0 (the vector-memory port's
state registers and the crossbar's lane-read valids) get 60 ps more setup
uncertainty, since a spare gate up to 36 um from an x1 driver cost one such
path 51 ps.

The taps are nets of the routed A0 top. They were found by simulating its
gates with random register values against the RTL terms, and the ECO
proves them again. They are as follows.

========================== ======================= ===================================================
Term                       Nets                    Where
========================== ======================= ===================================================
lane_selected, lanes 0-7   8                       buffered copies at the crossbar, lane 7 its open bit
lane's bank free           8                       lane_ready (lanes 0 to 2) or the complement of a
                                                   free-bank term (lanes 3 to 7), as the A0 gates give
head_access                1                       the crossbar's copy, about 1,040 ps at SS
core reset                 1                       a buffered copy beside the crossbar, high in reset
address_q[3:0] == 0        1                       the register port's own decode
address_q[7:4]             4 QN                    at the register port's south end
write_data_q[0], write_q   2 QN                    register port
request_sync, core_ack_q   2                       the access pulse, without the core reset
read_value bit 0 of A0     1                       the D net of core_read_data_q[0]
========================== ======================= ===================================================

Three rules set the form. Each lane's term joins its selected lane in an
AOI22, and head_access joins in the last two gates, so four gates follow the
latest lane term and two follow head_access. Each tap loads an A0 net that
the A0 top was timed with, so the forms take buffered copies of the selected
lanes and, for lanes 3 to 7, the complements that the A0 gates drive without
an inverter of their own. Their first version took lane_ready through spare
inverters, which the sparse spare groups placed up to 45 um from the A0
drivers and which cost the A0 crossbar paths 23 ps. A gate that reads only
A0 nets is drawn to their drivers alone. Finally, the register port's taps
are decoded where they stand (address_q[7:4] stand 150 um south of the
other port registers), and the clear and the flag each run about 330 um
between the register port and the crossbar through four inverters, so that
no x1 spare drives more than a fifth of the run.

The gates are counted by function of the written forms, the ruled sections of
eco/a1/conflict_flag.map and the whole of eco/a1/conflict_read.map. The
counts are the corrected plan of the flag's spare gates. The statement of
work estimated one flop and about 10 gates, before the forms placed each
term by its arrival and position.

======================= ========================================== =============================== ==========
Function (form)         Derivation                                 Cells                           Gates
======================= ========================================== =============================== ==========
set term (set_term)     eight lanes in four AOI22, with an INV for 3 INV, 5 AOI22, 2 NAND2         10
                        each of lanes 0 to 2, two NAND2, and
                        head_access in the last AOI22
clear term              decode of address 0x20 with data bit 0,    4 NAND2, 4 NOR2, 4 INV          12
(clear_term)            the write strobe and the access pulse (8),
                        four INV over the 330 um to the flag
next state              the flag's hold against the clear, a set   1 INV, 1 NAND2, 1 AOI22         3
(next_state)            over both, the core reset over all
read of bit 0           four INV over the 330 um back, address_q   5 INV, 4 NAND2, 2 NOR2          11
(conflict_read)         [7:4] (3), the flag with address_q[3:0]
                        (2), the join with A0's bit 0 (2)
total                                                              6 AOI22, 11 NAND2, 6 NOR2,      36
                                                                   13 INV
statement of work       estimate                                   one flop                        about 10
======================= ========================================== =============================== ==========

The A1 spare-use check (make vrf_top-a1-targets) pairs each taken spare
with a gate of the forms by its kind and wiring, and fails a function whose
gates exceed this plan by more than the tolerance of section 1.1, 5%, which
for functions of 3 to 12 gates allows none over, as well as any taken gate
that no form holds. In run signoff-release-8 the A1 top takes the planned 36 gates
and one flop, and the check passes.

The functions need more gates than the estimate because of the places of the
spare groups and the arrival of the terms. The OR over eight lanes takes ten gates, the full decode of address 0x20 with
the write strobe and data bit eight, and the two long runs eight inverters.
A shorter decode would alias other addresses onto STATUS, and fewer gates in
the set term would put more of them after head_access. Earlier forms of the
flag, with terms per bank or built by the ECO alone, took 37 to 137 gates
and missed setup by 179 to 559 ps, and the first lane forms left the top
between -92.6 and +0.1 ps (runs eco-a1-top-2 to eco-a1-top-8 in "A1
metal-only ECO runs").

10.5 Sources and checks
-----------------------

The A1 RTL is made by make a1-rtl, which copies rtl/ and tb/ to build/a1 and
applies eco/a1/bank_priority.patch, eco/a1/conflict_flag.patch and
eco/a1/tb.patch. A patch
that does not apply exactly fails the target. The A1 design files
designs/vrf_slice_a1.json and designs/vrf_top_a1.json name that copy and add
+a1 to every bench run, and pass sign-off's design check. make a1-bench runs
the testbench on the A1 copy. The reference model follows A1 with the option
--stepping a1 (section 11.1). The spare-cell maps are eco/a1/bank_priority.map,
eco/a1/conflict_flag.map and eco/a1/conflict_read.map. Synthesized from scratch, the A1 slice has
26,097 cells and 10,941 flops, against 26,132 and 10,941 for A0, which shows
only that the patch synthesizes.

The A0 runs of the testbench, without +a1, give the following on the A1
sources. The failing runs fail on expectations that A1 changes.

============================= ============ ==================================================================
Run                           Result       Cause
============================= ============ ==================================================================
workload                      pass         4,007 cycles at every seed
workload_loaded               pass         4,007 to 4,013 cycles
random, seeds 1 and 2         fail         a STATUS read expects bit 0 clear, and LDS conflicts have set it
core_reset, reg_reset         pass
bank                          fail         REPLAY0 after the case "write-back from edge 1" reads 9 against
                                           18, because each operation replays in *n* - 1 cycles in A1
vmem                          fail         STATUS reads 1 after the LDS hold case, where the store lane
                                           met LDS-direct reads
regport                       fail         a STATUS read expects bit 0 clear
lds, queue                    pass
============================= ============ ==================================================================

Each failing run stops at its first error. With +a1 and the A1 testbench
(eco/a1/tb.patch, which also gives bank its A1 replay count), every run
passes (make a1-bench). The A1 cases of the testbench are written from the
interface: priority, conflict_flag and flag_reset. The A1 design files run
the three as one run, a1_cases, one after the other, so that each file keeps
to the twelve runs that sign-off's design check allows; the three stay
available as runs of their own.

11. Verification
================

11.1 Reference model
--------------------

The reference model is written from this specification and the interface.
It predicts every operand quarter, every vmem_done pulse and every register
read except the counters, and it accepts either result inside an order-free
window. A register write is checked for the value that it returns, which is
the value held before it. Every acknowledge must answer the request raised
before it and must not come while the register port is in reset.

A core reset drops the transfers in flight, and a register or LDS dword is
then accepted with any value until it is written again. SCRATCH reads 0 after
a core reset. The first access acknowledged between the assertion of the
reset and 3 clk cycles plus 35 ns after its release, if it was requested
before the reset, may have been done on either side of it. It returns the
value before the reset, and then a write is cleared by the reset, or it
returns the cleared value, and then a write stands. An access acknowledged
while the reset is asserted can only have been done before it. A
register-port reset leaves the core domain alone. A SCRATCH write that it cuts
short may already have been passed to the core domain, so the next read may
return the value before the write or the written value.

make refcheck traces three testbench runs, replays each through the model and
then replays an altered copy, which the model must reject. The results are as
follows.

=================== ========== =================== =================== ==========
Run                 Operations Register accesses   Resets              Mismatches
=================== ========== =================== =================== ==========
random, seed 1      3,200      55                  none                0
regport             160        2,914               846 core            0
reg_reset           720        14                  3 register-port     0
=================== ========== =================== =================== ==========

The altered copies flip one operand bit of the random run and change one
SCRATCH read after a reset in the other two runs. In the regport run it is
the first read of 0 after a write that straddled a core reset and returned
the value before it, and the read is changed to the written value, as if the
write had been done again after the reset. In the reg_reset run it is the
first read after a register-port reset, changed to 0x0BAD_C0DE, which is
neither the value before the cut write nor the cut write. Each altered copy
is rejected.

With --stepping a1 the model also judges STATUS. Bits 31:1 must read zero.
Bit 0 may read 1 only after an edge at which an LDS-direct read and a lane of
an outstanding request could have wanted one bank (edges 2 to 5 of the
operation, from the edge after the request's acceptance to its vmem_done),
that no core reset removed and no clear removed for certain. A clear counts
from 9 reg_clk periods before its acknowledge, the longest an access can lie
ahead of it. make a1-refcheck replays the A1 vmem run and rejects it once a
STATUS read after the clear is changed to 1, or a read has bit 1 set.

11.2 Murphi models
------------------

Two Murphi models check the slice's replay, write-buffer and bypass ordering
and the LDS arbitration. make model runs them outside CI. The slice pipeline
model follows one slice cycle by cycle with two slots, four banks, the
write-back input register, the three-entry queues, the load register with its
stall, the bypass and the cancel. The LDS arbitration model follows four
slices issuing LDS-direct reads at the bus rate and one vector-memory request,
with the LDS hold. Both run at the smallest size at which requests collide,
and check ownership, data, order and deadlock. The checks that must pass are
as follows, each run on four threads. make model runs every check one after
another in 12 min 31 s.

================= ================= ============================================ ============ ======== ======
Check             Model             Setting                                      States       Time     Result
================= ================= ============================================ ============ ======== ======
pipeline_v0q0     slice pipeline    data watched in quarter 0 of register 0      3,384,892    91 s     pass
pipeline_v1q3     slice pipeline    data watched in quarter 3 of register 1      2,803,616    76 s     pass
pipeline_a1_v0q0  slice pipeline    as pipeline_v0q0, with the A1 priority       3,410,708    89 s     pass
pipeline_a1_v1q3  slice pipeline    as pipeline_v1q3, with the A1 priority       2,826,760    74 s     pass
lds_direct        LDS arbitration   four slices share a dword, no vector memory  32,353       1 s      pass
lds_arbiter       LDS arbitration   a store of two lanes                         1,076,658    75 s     pass
================= ================= ============================================ ============ ======== ======

With the rules of this specification the models show that:

* every read finishes by edge 5, and slots are never reused too early,
* no write-back is lost with three-entry queues,
* every read sees what the ordering rules of section 4.6 require,
* a load leaves the load register by edge *t* + 15, where *t* is its
  acceptance edge (a limit of 15 passes and one of 14 fails),
* an LDS-direct read waits at most three cycles, so its bank is read by edge 5
  and the value is in the slice by edge 7,
* one access serves every slice that reads one dword,
* a read issued at or after a store's vmem_done sees the store,
* the store of two lanes completes within the bound of section 5.3,
* no state receives a message that it does not expect, and no state deadlocks.

Each of the following variants breaks one rule and must fail with the error
given. Every one does.

======================= ============================================== ===================================
Check                   Change                                         Error
======================= ============================================== ===================================
pipeline_queue2         two-entry write queues                         write-back lost
pipeline_load_fill      load drains when its queue has room            write-back lost
pipeline_load_order     no cancel of a load by a later write-back      read data out of order
pipeline_stall_pulse    a single issue_stall pulse                     load register never drains
pipeline_wb_any_order   write-back quarters in any order               write-back lost
pipeline_a1_no_bypass   A1 priority, no bypass from queue entries      read data out of order
lds_no_hold             no LDS hold (case R2 of the design review)     not done within its bound
pipeline_load_wait14    a load leaves its register by edge *t* + 14    load register never drains
pipeline_a1_load_wait14 as pipeline_load_wait14, with the A1 priority  load register never drains
======================= ============================================== ===================================

The check pipeline_load_wait14 holds a load to one edge less than the 15 of
section 4.5, which the passing checks hold. The figure given before the model
held the write-back input register was 13 edges.

In its counterexample, operations that read v0 of wave 0 in all three sources
are accepted at edges 1, 5, 9, 13 and 17, and every quarter of v0 is written
back in a loop from edge 9, after v0 at edges 0 to 3 and v1 at edges 5 to 8.
Loads of v1 are taken at edges 0 (quarter 2), 5, 7 and 12 (quarter 3). The
load of edge 12 goes to bank 0, which holds two queued entries. It raises
issue_stall from edge 16, and bank 0 empties at edge 25, when quarter 0 of
v0 waits in the input register and keeps the load out. The load leaves at
edge 27, 15 edges after acceptance. A simulation of the slice with the same
inputs gives the same edges. Without the input register the model reaches
edge *t* + 14, so a limit of 13 failed there as well. Run queue of the
testbench has a case of the same length, with the registers that operations
read kept apart from those written back (section 4.5).

The A1 priority leaves the bound at *t* + 15. The A1 checks pass with a limit
of 15, and pipeline_a1_load_wait14 fails as the A0 check does. A first try
goes ahead of a write only while the whole buffer holds at most one entry,
and a waiting load is one of them, so a write is never held back while a
load waits.

The counterexample of pipeline_a1_no_bypass is a load return to the watched
quarter accepted at the reading operation's edge 0. It drains into its empty
queue at edge 1, and with one entry in the buffer the first try at edge 2
takes the bank ahead of it, so only the queue bypass gives the read the
loaded value. It is the load-return case of "VRF and LDS operand block:
interface, section 10.1". With the threshold raised to 16, so that first
tries go first unless a queue holds two entries, the A1 model still passes at
both watched quarters (4,682,724 and 3,965,960 states, run by hand), which is
why no variant of the threshold fails.

The models found four faults in the plan. Each became a rule of this
specification, and its counterexample is a variant above and a case of the
testbench.

==== ===================================================== =====================================================
ID   Failing case                                          Rule
==== ===================================================== =====================================================
F1   a load fills the last free entry of a queue, and the  the load register drains only into an empty queue
     next write-back to that bank is lost                  (section 4.5)
F2   a load in the load register overwrites a write-back   a write-back accepted at or after a load to the same
     that was accepted later                               quarter discards the load (section 4.6)
F3   one issue_stall pulse frees one cycle, which a write  issue_stall is held in every cycle while the load has
     can take, so the load never drains                    waited four or more cycles (section 4.5)
F4   write-back quarters in any order put more than two    a register is written back whole, in quarter order
     quarters into one bank in four cycles and overflow    on consecutive cycles (section 4.5)
     a queue
==== ===================================================== =====================================================

The writer of the models had to decide the following, and the RTL follows the
same choices. One rule firing is one clock edge, and every decision uses the
state before the edge. The bypass is compared at the read's grant edge
against the queue and load register as they were before that edge, and a
write-back still in the input register is not compared. A load that drains
at the edge at which a write-back is accepted enters the queue first, because
the write-back enters one edge later. With the A1 priority the write buffer
is counted at the decode edge, with the grants of that edge, and the result
is kept for the first try, as in the RTL (section 10.1). issue_ready is a
register, low after a stall or hold seen in the previous cycle. The hold is raised while any lane is
waiting and the request is 8 or more cycles old. The model serves the lowest
lane of each bank first, where the RTL serves the highest. The interface
does not give that order, and it is not visible at the ports. Lanes of one dword are merged, and a store writes the data
of its highest lane. vmem_ready is high when the request register is
empty.

The slice pipeline model leaves out the following:

* more than one wave and two VGPRs, and every operation is three VGPR sources
  reading one register,
* loads to any register but the watched one, and data outside the one
  watched quarter of each check,
* LDS-direct and scalar sources, the crossbar, the timing of the scalar value
  and tag, and replay_event,
* reset.

The LDS arbitration model leaves out the following:

* LDS-direct reads to any bank but bank 0, and in the vector-memory check
  reads of the shared dword by any slice but slice 0,
* more than two lanes and more than one request in flight,
* loads, which arbitrate as stores do but whose return path is not modelled,
* the register port and the A1 flag.

11.3 Testbench runs
-------------------

The self-checking testbench drives vrf_top and checks every output against the
reference model. Its eleven runs pass in Verilator and in the simulator, in
about 16 s of simulation in Verilator, 12 s of it in the two workload runs.
The runs are as follows.

=============== ===========================================================================
Run             Cases
=============== ===========================================================================
workload        1,000 three-source operations per slice with write-backs and LDS-direct
                sources at seeds 1 to 39, the throughput figure and the activity for power
                (section 11.4)
workload_loaded the same with load returns, at seeds 1 to 39 (section 11.4)
random          random operations, write-backs, loads, stores and register accesses, at
                seeds 1 and 2
core_reset      rst_n falling 0.05 to 0.45 ns after an edge with an operation of each
                slice and a store valid and both readies high, which must not be taken
                at the next edge, core reset alone in mid-traffic with write-backs in
                every cycle through the release, and rst_n and reg_rst_n asserted in
                mid-traffic with scan_mode at 1, which must disturb nothing
reg_reset       register-port reset alone in mid-traffic
bank            the write-back pair with a three-way conflict and a load return at leads
                0 to 4, a write-back in every cycle with loads, load stall under full bank
                traffic, back-to-back scalar operations, replay counts
vmem            a consumer on the vmem_done edge, load returns one edge before, on and
                after a reading operation's acceptance, a write-back and a load return to
                one quarter on one edge, LDS-direct reads before, on and after a store's
                vmem_done, staggered LDS-direct reads with a waiting store, LDS-direct
                reads of one bank by every slice every four edges with a store lane and
                a load lane waiting at each phase of that cadence (S2), loads kept
                waiting behind busy queues at each phase (S2)
regport         SCRATCH written with inputs late in the 5 ns budget and read back, a core
                reset alone across one write or read of SCRATCH or read of VMEM_COUNT,
                starting 0 to 36 clk edges after the request's sampling edge and 4 to
                28 edges long (S4), and a core reset alone swept every 4 ns over two
                reg_clk periods of reads and writes, with reset lengths from 2 clk
                cycles to 20 ns (S4)
lds             LDS-direct arbitration over every slice subset and dword sharing
queue           random traffic against the write queues, five loads into one bank at
                every write-back phase and load lead, and write-back bursts that put two
                quarters into one bank between two of its writes (S1), the 14-edge
                load-register wait of random seed 83 on slice 2, and the 15-edge longest
                wait of section 4.5 on every slice
=============== ===========================================================================

The cases marked S1, S2 and S4 are those of the second review ("VRF and LDS
operand block: design review", section 2). S4 includes core resets shorter
than the four clk edges that the interface asks for, and they pass. Each
register-port access that straddles a core reset in S4 is judged by the rule
of "VRF and LDS operand block: interface, section 2", under which it is done
on one side of the reset only. Every run also checks that issue_ready and
vmem_ready are low at each clk edge after rst_n falls.

Every run checks each load's wait in the load register against the 15 edges
of section 4.5. The testbench sees the wait at the ports. A load that the
slice took at edge *t* and still holds at edge *t* + 4 or later raises
issue_stall, which keeps issue_ready of that slice low one cycle later. So
issue_ready high after edge *n* (*n* >= *t* + 5) shows that the load left by
edge *n* - 1. issue_ready low with no operation accepted in the last three
edges shows that the load was still held at edge *n* - 1, unless the LDS hold
could be the cause. The hold is ruled out when another slice's issue_ready is
high or no vector-memory request is outstanding. A load whose wait only the
hold could explain is counted as not judged, and no run has one. The
directed cases of run queue reach 14 and 15 edges exactly, and the longest
wait in S1 is 13 cycles. With the bound set to 14, run queue fails on each
15-edge case and on one wait of 15 edges in its random traffic. Random seeds
1 to 2,000 of run random and seeds 1 to 300 of run queue pass, and no wait in
run random exceeds 14 edges.

The longest store completion in run vmem is 12 cycles, within its bound.

The equal-age order of LDS-direct reads (lower slice first) is not visible at
the ports unless the three-cycle bound breaks. The testbench checks the bound
and the data, not that order.

The sign-off mutant and coverage checks run the testbench on the RTL. The
results are as follows.

=============================================== ================== ==================
Draw                                            All mutants        Control mutants
=============================================== ================== ==================
seed 1, before the write-back input register    30 of 30 caught    20 of 20 caught
seed 2, before the write-back input register    30 of 30 caught    20 of 20 caught
seed 3, before the write-back input register    27 of 30 caught    19 of 20 caught
seed 1, with the write-back input register      30 of 30 caught    20 of 20 caught
=============================================== ================== ==================

The survivors of the third draw are three mutants of the bypass choice of the
newest queued entry, which need two queued copies of one quarter at a read
grant, and one that holds the load-return-free term at 1, which is visible
only through the timing of the hold, which the testbench checks as a bound.
Line coverage is 100% and branch coverage 100% (signoff-slice-3), and the
coverage check passes. The sign-off draw on the 48% slice (signoff-slice-3) caught 28 of 30 and 20
of 20. Its two survivors are a clock inverted at write-queue entry 0 of bank
0, and one bit of source 1's address stuck at 0 in the compare of bank 2's
entry 2, the newest of three queued entries, which is used only while the
queue is full. ``make mutant-proofs`` proves both equal to the RTL at the
ports on a harness that allows only legal traffic (tests/formal), because a
full queue never meets a waiting write-back or a read grant, and shows two
mutants that are not equal to be different.

The top's draw, rerun with the bank run's case of replay count 3, caught 30
of 30 and 19 of 20 (run record "Top mutant draws, rerun"). Sign-off proved the
vector-memory store term equivalent. The survivor holds the carry of replay
counter 0 at 0, which shows only after 65,536 replays: ``make replay-carry``
runs 32,800 three-source operations on slice 0 (about 6 s) outside the listed
runs, passes on the RTL and fails on a copy with that mutant.

11.4 Throughput
---------------

Without conflicts, each slice takes a three-source operation every four
cycles, and 1,000 operations per slice must complete within 4,010 cycles. The
count runs from the first issue handshake to the last operand quarter of the
1,000th operation on the slowest slice. At the bus rate it is 4,007 cycles
(section 4.4).

Traffic that the block serves without lowering issue_ready is normal
operation and stays in the measurement:

* Write-backs at the issue rate. A whole register is written back in three
  of every four operation periods of each slice, and its quarters take bank
  cycles beside the reads (section 4.3).
* LDS-direct sources. Every fourth operation reads the LDS in place of its
  third register, and reads of the four slices that meet at one LDS bank are
  served within the fixed latency (section 5.2).
* Source bank conflicts. The four quarters of a register lie in four
  different banks, so the three VGPR sources of any operation put three reads
  on every bank, and the arbiter serves them by replays between edges 2 and 5
  (section 4.3), within the operation's own four cycles. The workload takes
  the three registers of each operation from different bank classes
  ((*v* + *w*) mod 4), so one quarter of the three sources is read from three
  different banks. A variant of the run that takes all three from one class,
  so that one quarter of the three sources comes from one bank, also gives
  4,007 cycles at every seed, so the choice does not set the figure.

Load returns are conflicts and are left out. A load waits in the load
register for an empty write queue, and once it has waited four cycles it
raises issue_stall, which costs one issue cycle in every cycle that the load
is held (section 4.5). Vector-memory requests can also raise the LDS hold
(section 5.4). The throughput run therefore sends no vector-memory request
while it measures.

Two testbench runs measure the figure. Each repeats the 1,000 operations for
seeds 1 to 39 (plusargs +seed and +seeds set the first seed and the count),
drains the block between seeds, prints the figure of every seed, and then
prints the worst as its FIGURE line. The write-back and load cadence of the
testbench repeats every 16 edges, so the pass for seed *k* starts at phase
*k* mod 16 of it, and the generator is seeded at that edge. A seed run alone
gives the same figure as in the sweep. The two runs are as follows.

=============== ======================================= ============================ ===========
Run             Traffic                                 Figure                       Limit
=============== ======================================= ============================ ===========
workload        write-backs and LDS-direct sources      throughput_cycles            4,010
workload_loaded the same, and one load per slice in     loaded_throughput_cycles     none
                16 cycles
=============== ======================================= ============================ ===========

Run workload gives 4,007 cycles at each of the 39 seeds, because nothing in
its traffic lowers issue_ready. Sign-off reads its FIGURE line, the worst
seed, as the goal bench_throughput_cycles, 4,007 against 4,010.

Run workload_loaded gives 4,007 to 4,013 cycles, 3 over the limit at worst.
Its figure at each seed is given below.

=========== ======= ============================================================
Cycles      Seeds   Seed numbers
=========== ======= ============================================================
4,007       9       4, 8, 12, 16, 20, 24, 28, 32, 36
4,008       16      3, 7, 10, 11, 14, 15, 18, 19, 23, 26, 30, 31, 34, 35, 38, 39
4,009       9       1, 6, 13, 22, 25, 27, 29, 33, 37
4,010       2       5, 21
4,012       1       2
4,013       2       9, 17
=========== ======= ============================================================

The seeds that start in step with the load cadence (multiples of 4) see no
stall. A sweep of seeds 1 to 256 gives the same range. That range is a
figure of this run's load pattern only. The loss depends on where the loads
land, and each load costs at most the 11 stall cycles of "VRF and LDS operand
block: interface, section 6.2". The limit of 4,010 cycles is the figure
without conflicts, as argued above. The
empty-queue drain of section 4.5 is kept, because the slice pipeline model
shows that a looser rule loses write-backs (finding F1).

The activity for power comes from run workload. The power configuration names
no run, so sign-off takes the first run whose name contains "workload", which
is this one. It is the sustained operation that the throughput limit
describes, at the full issue rate over all 39 seeds. Run workload_loaded adds
one load return per slice in 16 cycles, which is one bank write more beside
the 56 bank accesses of those cycles, so it changes the slice's activity
little. On the routed slice the sign-off power check gives 103.8 mW from run
workload and 104.3 mW from run workload_loaded.

11.5 Sign-off
-------------

Each level is signed off by the sign-off command with its own configuration.
It runs the testbench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners with extracted parasitics, port budgets, electrical rules, placement,
routing, antennas, the power grid with static IR drop, DRC and LVS. The
project's own checks cover the rest: a shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across the hierarchy, the spare-cell reach and the floorplan targets.

The state of each check is that of run signoff-release-8, given in the
README's status and targets table, and in the release notes: sign-off passes at all four levels, and every own
check and A1 check passes.

Timing through any SRAM pin rests on the typical-only SRAM view and is an
estimate.
