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
SRAMs. The planned sizes are as follows.

=========== =========== ======================== ============== ======================
Level       Module      Instances                Planned cells  Macros
=========== =========== ======================== ============== ======================
partition   vrf_slice   u_slice0 to u_slice3     24,000 each    8 fakeram_256x128
top         vrf_top     one                      16,000 own     16 fakeram7_256x32
=========== =========== ======================== ============== ======================

The block holds about 112,000 placed instances and 48 SRAM macros. The first
synthesis of the slice gave 26,615 cells at two staging slots, 11% over the
plan. The top's count is planned and will be replaced by its first synthesis.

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
write_buffer          four write queues, load register, write-back bypass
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
clocked within 30 ps of that mean. Flat timing across the hierarchy checks
this from the first clock-tree run. The register-port clock has a small tree
of its own at the west end of the top.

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

rst_n is synchronized by reset_sync in the top. The synchronized reset is
retimed by one flop for each slice (slice_rst_n_q[s]) and enters the slice on
its rst_n pin, where it is a synchronous reset. Control registers are reset.
Datapath registers (slot data, queue data, operand registers) are not.

The same retiming flop resets the top's issue_ready[s] register and the
slice's write-back enable flop (wb_open). Both rise at the first edge at which
they sample the retimed reset high, so write-backs are accepted from the first
cycle in which issue_ready[s] is high, as "VRF and LDS operand block:
interface, section 2" requires. If rst_n is released just after edge 0, the
synchronizer releases after edge 2 or edge 3, the retiming flop after edge 3
or 4, and issue_ready[s] is first high after edge 4 or 5. The two to three
edges given in the interface are those of the synchronizer.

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

When scan_mode is 1, each reset_sync passes its raw reset input, so the tester
controls both resets directly. The slice reset still goes through its
retiming flop, which is a scan flop on one of chains 32 to 34.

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
and are estimates until the first placed slice is timed.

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
1               8                8,003                       no
2               4                4,007                       planned
3               4                4,007                       if nearer 24,000 cells
=============== ================ =========================== ======================

A slot is reused by the operation STAGE_SLOTS later, which is accepted at
least STAGE_SLOTS x ISSUE_SPACING edges after the older one. Its first read
data enters the slot at its own edge 3, and the older operation reads its last
quarter from the slot at its edge 11. The reuse is safe when
STAGE_SLOTS x ISSUE_SPACING + 3 >= 11, that is, when the product is at least
8. Elaboration stops when STAGE_SLOTS is outside 1 to 3 or the product is
below 8. The scalar value and tag are written at edge 4 for the same reason. At
edge 1 they would overwrite the value of the operation two before, whose
quarters 2 and 3 are still being sent.

The throughput run issues 1,000 three-source operations to each slice at the
bus rate. The last one is accepted at edge 999 x 4 = 3,996 and its last
quarter is loaded at edge 3,996 + 11 = 4,007. The limit is 4,010 cycles, so
three cycles of stall are allowed in the run.

STAGE_SLOTS is 2 or 3, whichever synthesizes nearer 24,000 cells per slice.
The first synthesis gave 26,615 cells at two slots and 30,765 at three, so
STAGE_SLOTS is 2.

4.5 Write buffer
----------------

Each bank has a write queue of three entries. An entry holds a quarter of 256
bits and its entry address {*w*, *v*}. A write-back is accepted into the queue
of its bank in the cycle it is presented, and the head of a queue is written
whenever the arbiter grants the bank to it.

Write-backs have no ready, so the queue depth is set by the worst burst that
the sequencer sends. It sends whole registers, each as four quarters in order
on consecutive cycles, and at most one register every four cycles ("VRF and
LDS operand block: integration notes, section 9"). The quarters of one
register go to four different banks. Two registers written back one after the other can put two quarters
into one bank on consecutive edges (for example quarter 3 of *v* = 0 and
quarter 0 of *v* = 3 with *w* = 0), while the bank is held by replays until
edge 5. The bank is free for a write at least at edge 2 of every operation,
so a bank writes one entry for every four cycles of issue, which is also its
long-run write-back rate. With one entry still waiting for its write cycle
when the burst arrives, a queue holds three entries. The slice pipeline model
checks that no write-back is lost.

A load return is accepted into the slice's one-entry load register while
ld_ready is high, which is when the register is empty. It moves into its
bank's queue when that queue has room and no operation accepted before the
load still has a read of that register quarter pending. When the entry has
waited four cycles, the slice raises issue_stall in every cycle until the entry
moves. Each stall cycle lowers issue_ready for one cycle, which frees one
cycle in every bank.

4.6 Bypass and ordering
-----------------------

A read whose bank entry matches an entry of that bank's queue takes the
newest matching entry in place of the bank data. A read of an operation
accepted at or after the load's acceptance edge also matches the load
register, which then wins over the queue. The ordering rules of "VRF and LDS
operand block: interface, section 5.3" follow from these rules:

* A write-back accepted at or before the issue edge is in the queue or in the
  bank when the read is made at edge 2 or later.
* Reads end by edge 5, so a write-back accepted at edge 6 or later is never
  seen. Between edges 1 and 5 the result depends on the bank's grants.
* A load is seen exactly by the operations accepted at or after its
  acceptance edge, because it is neither bypassed to nor drained past an
  older operation that still reads that quarter.
* A write-back to the quarter held in the load register, accepted at the same
  edge or later, cancels the load entry. The later write is then the one kept,
  and at a common edge the write-back is kept.

The sequencer never writes back a register between edges 1 and 5 of an
operation that reads it, because a younger producer writes back at least 13
cycles after its consumer's issue.

5. Top
======

5.1 Issue ready
---------------

issue_ready[s] is a register in the top, placed beside its port. The top
forms issue_accept from issue_valid[s] and issue_ready[s], passes it and
issue_op to the slice, and keeps its own count of the spacing from
ISSUE_SPACING. The conditions for issue_ready are those of "VRF and LDS
operand block: interface, section 4.2".

5.2 LDS banks and LDS-direct reads
----------------------------------

Dword address *a* is held in LDS bank *a*\ [3:0] at entry *a*\ [11:4]. Each
slice has at most one LDS-direct read pending. The slice drives ldsd_req_valid
and ldsd_req_addr from its issue register in the cycle after edge 0, and the
top registers the request at edge 1. At every LDS bank a pending LDS-direct
read wins over every vector-memory lane. Among LDS-direct reads the oldest
wins, and of equal age the lower slice. One access serves every read of one
dword in a cycle. With four slices, a read waits at most three cycles, so the
LDS access is at edge 5 at the latest. The data enters the top's return
register for that slice one edge later, ldsd_valid is high for one cycle, and
the slice captures the value at edge 4 to 7.

5.3 Vector-memory requests
--------------------------

vmem_port holds accepted requests in order in a two-entry buffer. The lanes of
the oldest request are served as their banks become free. For a load, lanes
in one bank and one row are served by one access. For a store, lanes that name
one dword are written once, with the data of the highest lane. A load is
complete when every enabled lane has been read. Its quarter, with disabled
lanes zero, goes to the load-return register and then to the slice on ld_*.
Requests whose lanes meet no conflict are accepted at one per cycle.

vmem_done pulses once for each request in the order accepted, for a load when
its slice accepts the quarter and for a store when its last lane is written.
A store that finishes before an older load waits for that load's pulse.

The planned completion bound counts from the edge at which a request becomes
the oldest unfinished one. A store completes within 24 cycles, and a load
within 36 cycles, of which up to 12 are the slice's load handshake. The lane
part of the bound follows from section 5.4. Eight lanes in one bank and eight
rows are served in eight cycles, after at most 12 cycles for the first. The
bound is checked by the LDS arbitration model and will be replaced by the
figure that the model proves.

5.4 LDS hold
------------

Four slices can keep one LDS bank busy in every cycle with LDS-direct reads,
since each issues one operation every four cycles. Once an enabled lane of the
oldest request has waited eight cycles, the top raises the LDS hold, which
keeps issue_ready low at every slice in the following cycle. The hold stays
raised until the lane is served. Operations accepted before the hold still
read their LDS dwords with the fixed latency. Their reads are served within
four more cycles, after which no new LDS-direct request arrives while the hold
is raised, so the lane is served within about 12 cycles of its first try.

5.5 Register port
-----------------

rp_req, rp_we, rp_addr and rp_wdata are captured in reg_clk port registers.
Only the registered request is synchronized into clk. The address and data
are held by the handshake and cross as a qualified bus. The access is made in
clk, the acknowledge is synchronized back, and rp_rdata is loaded into
reg_clk registers when the synchronized acknowledge rises. Each bus crossing
is bounded by a maximum delay of one period of the receiving clock, and its
qualifier passes two flops of that clock before the bus is sampled. The replay counters count
each slice's replay_event output, a registered pulse in every cycle in which
at least one of its reads lost its bank.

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
left inside the slice, 910 ps less the delay. Hold is checked with no
outside delay. The scan ports take 600 ps in both directions, and their paths
matter only in shift mode.

6. Scan
=======

The block uses full scan with muxed scan flops (ASAP7 SDFH). The SDFH output
is inverting, so a chain inverts the shifted data when it holds an odd number
of cells. Every chain holds flops of one clock domain and never ends on the
first stage of a synchronizer. Clock gates take their test enable from
scan_en, so every gated flop is clocked during shift. The chains are as
follows.

============ ========= ================= =========================================
Chains       Clock     Planned length    Contents
============ ========= ================= =========================================
8s to 8s+7   clk       about 1,350       slice *s*: 10,669 flops and about 170 spares
32 to 34     clk       about 580         top: about 1,600 flops and about 135 spares
35           reg_clk   about 80          register-port port registers and synchronizer
============ ========= ================= =========================================

The lengths are planned values. The stitched lengths and the inversion of
each chain are listed in "VRF and LDS operand block: integration notes,
section 7" once scan is inserted. A shift simulation through every chain
checks them on the netlist.

7. Floorplan
============

7.1 Slice outline
-----------------

Utilization here is standard-cell area, scan flops and spare cells included,
over core area less macro area. The slice starts at 48%. The plan estimated
5,400 um\ :sup:`2` of cells with the clock tree. The first synthesis gave
4,797 um\ :sup:`2`, and 5,575 um\ :sup:`2` once its 10,669 flops are scan
flops (SDFHx1, 0.365 um\ :sup:`2`). With about 8% for the clock tree and
repair buffers and 2.5% of spares, the cells take about 6,160 um\ :sup:`2`.
The eight macros take 8 x 16.72 x 84 = 11,236 um\ :sup:`2`. The core is
therefore 6,160 / 0.48 + 11,236 = 24,070 um\ :sup:`2`.

The macro row sets the width. It holds eight macros of 16.72 um, four channels
of 8 um and a keep-out of 1.08 um on the outer side of each macro, 174.4 um in
all. The core is about 176 um by 137 um, and the die, with a margin of 1.08 um,
about 178 um by 139 um. A later synthesis resizes the outline by the same
rule.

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
band is the tightest region of the slice. Its congestion is measured at the
first global route. If it overflows, the outline grows in height and the
utilization falls below the starting 48%.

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
south edge, 6.9 um apart, with their operand pins over the top's operand
ports. With 178 um slices, the die is about 740 um by 247 um. The LDS macros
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

7.5 Routing layers
------------------

The slice routes on layers up to M6, and its supply straps end on M6. The top
routes on layers up to M7, and over the slices on M7 only. The top's supply
straps are on M8 and M9.

8. Power
========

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
The standard-cell power is taken from the activity of the workload run and is
not yet measured.

The slice has M1 and M2 rails along the rows and straps on M5 and M6. Its M6
straps are its supply pins, and its macros connect at their M4 supply pins to
the M5 straps above them. The top has straps on M8 and M9 fed at the bump
positions. They connect down to the slices' M6 pins, to the LDS macros and to
the M5 and M6 straps over the top's own area.

9. Spare cells
==============

Spare cells are placed after global placement as groups. A group holds a scan
flop, NAND2, NOR2, NAND4, NOR4, two inverters, an AOI22 and an OAI22, about
0.91 um\ :sup:`2`. The spare flops are on scan chains. Groups stand on a grid
of at most 24 um in the bands, channels and the top's own area. On a square
grid of pitch *g*, no point is more than *g* from a group by Manhattan
distance, so 24 um keeps every point within the 25 um limit. Reach is measured
as Manhattan distance from every point of the placed core to the nearest
group.

In a slice, 2.5% of the cell area is about 150 um\ :sup:`2`, or 170 groups,
which puts them about 9 um apart. In the macro row they stand in the channels
at most 12 um apart, so a point on a macro is at most 16.72 + 6 = 22.7 um from
a group. In the top, reach sets the count. Its own area of about
78,000 um\ :sup:`2` needs about 135 groups on a 24 um grid, about
120 um\ :sup:`2`, which is more than 2.5% of its planned cell area.

10. Metal-only respin A1
========================

A0 is signed off first. A1 adds two changes with spare cells only. Every A0
cell stays in place and no layer below M1 changes. A1 has its own sign-off
configurations with the same limits and a frozen table, and a comparison of
the A0 and A1 GDS on every layer below M1 shows no difference.

The first change is in each slice's arbiter. A first-try read takes the bank
from the write queue head while the four queues together hold fewer than two
entries. The term is formed from the occupancy flops of the queues, so it
starts at flops and adds one gate level to the grant path, which has
460 ps of slack. It needs fewer than 25 gates. This change alters the
arbiter's priority, so it is reviewed as an architecture change before its
ECO is made, and the slice pipeline model is run with the A1 priority.

The second change is a sticky flag in the top. It is set when an LDS-direct
read and a vector-memory lane want one LDS bank in the same cycle, read at
STATUS bit 0 and cleared by writing 1 there. Its set term is an OR over 16
banks, built from the AOI22 and four-input gates of the spare groups, with
one spare flop, about 10 gates in all.

Each change is an RTL patch applied to a copy of the A0 RTL and tested by the
same testbench, and an ECO script on the A0 routed database.

11. Verification
================

11.1 Models
-----------

The reference model is written from this specification and the interface.
It predicts every operand quarter, every vmem_done pulse and every register
read, and it accepts either result inside an order-free window.

Two Murphi models check the slice pipeline and the LDS arbitration. Each runs
at the smallest size at which requests collide and checks ownership, data,
order and deadlock.

==================== ===================================================================================
Model                Scope
==================== ===================================================================================
slice pipeline       one slice cycle by cycle, two slots, four banks, two registers, three-entry queues,
                     the load register with its stall, bypass and cancel. Data is carried for one
                     watched quarter. It checks that no write-back is lost, that every read ends by
                     edge 5, and the ordering of section 4.6.
LDS arbitration      four slices issuing LDS-direct reads at the bus rate and one vector-memory request
                     on one LDS bank, with the LDS hold. It checks the three-cycle wait of LDS-direct
                     reads and the completion bound of section 5.3.
==================== ===================================================================================

11.2 Testbench runs
-------------------

The self-checking testbench drives vrf_top and checks every output against the
reference model. Its runs are as follows.

=============== ===========================================================================
Run             Purpose
=============== ===========================================================================
workload        1,000 three-source operations per slice with write-backs, prints the
                throughput figure and gives the activity for power
random          random operations, write-backs, loads, stores and register accesses
resets          each reset alone in mid-traffic, and an access in the first cycle after
                each reset ends
r1 to r10       directed cases of the findings in "VRF and LDS operand block:
                design review, section 2"
=============== ===========================================================================

The workload run prints ``FIGURE throughput_cycles N``, where N counts the
cycles from the first issue handshake to the last operand quarter of the
1,000th operation on the slowest slice. The planned figure is 4,007 against
the limit of 4,010.

11.3 Sign-off
-------------

Each level is signed off by the sign-off command with its own configuration.
It runs the testbench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners with extracted parasitics, port budgets, electrical rules, placement,
routing, antennas, the power grid with static IR drop, DRC and LVS. The
project's own checks cover the rest: a shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across the hierarchy, the spare-cell reach and the floorplan targets.
