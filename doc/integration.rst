.. ===========================================================================
.. integration.rst: notes for the chip that places the VRF block
.. ===========================================================================

============================================
VRF and LDS operand block: integration notes
============================================

1. Block
========

The block (top module vrf_top) is the vector register file and LDS operand
block of one compute unit. It holds four hardened slices, the 16 KB LDS and a
register port, and it supplies three 256-bit operands per cycle to each of four
SIMD8 units at 1,066 MHz. It is delivered as one hard macro of 739.584 um by
246.780 um (run route-top-1). The chip places it with its south edge toward
the ALUs. The ports, registers and ordering rules are given in "VRF and LDS
operand block: interface", and the design in "VRF and LDS operand block:
specification".

2. Views
========

``make handoff`` writes the views of each level (vrf_slice and vrf_top) into
build/handoff/a0/LEVEL/ from the routed A0 databases. ``make handoff
STEPPING=a1`` writes the A1 set into build/handoff/a1/LEVEL/ from the
databases of the A1 ECO, the top's LEF included. Both wrote all 20 views of their stepping in the build folder of release
run signoff-release-8, from the A0 databases and the A1 ECO that its ``make
signoff`` built from commit ``4b0c986``. The target
builds no layout. It copies what the flow has written and adds only the top's
timing models and the SDC files. If any final file of either level is
missing, it names each one and stops before it writes anything. Each
stepping folder also holds SHA256SUMS, the checksums of its views. Section
10 gives their sign-off status.

Each level is handed over with the following views.

.. list-table::
   :header-rows: 1
   :widths: 9 21 35 35

   * - View
     - File
     - Contents
     - Rests on
   * - GDS
     - LEVEL.gds
     - layout of the level with the cell layouts merged, and at the top the
       slice GDS
     - the final DEF. The kit has no layout of the fakeram macros, so they
       are empty cells.
   * - DEF
     - LEVEL.def
     - the routed and filled level
     - the final stage of the flow
   * - LEF
     - LEVEL.lef
     - abstract with outline, pins and obstructions
     - the final stage. The top is placed and routed with the slice
       abstract, whose M6 supply straps are given as segments between the
       top's M7 crossings (specification, section 8).
   * - Liberty
     - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - timing model of the level's ports in func mode at SS (0.63 V, 100 C),
       TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
     - the final DEF and SPEF, each corner in a session of its own and
       with the SDC's port driving cells left out. The top's model at a
       corner reads the slice's model at that corner. The slice's models
       are the flow's own, and ``make handoff`` writes the top's.
   * - netlist
     - LEVEL.v
     - routed Verilog with scan and spare cells, without supply pins. The
       top's netlist holds the slices as instances of vrf_slice.
     - the final stage
   * - SPEF
     - LEVEL.spef
     - parasitics of the level's own nets at SS, TT and FF
     - OpenROAD's extraction of the final DEF with the kit's rules, as
       sign-off extracts. The kit has one set of RC rules, so one
       extraction serves all three corners.
   * - SDC
     - LEVEL.func.sdc, LEVEL.shift.sdc
     - constraints of each mode as the level is timed, with every object
       named. Clocks are propagated, and the port budgets refer to the
       register nearest the mean clock arrival of the routed tree.
     - the repository's constraints of the mode, read on the final DEF and
       SPEF with SS and FF loaded, as at the final stage

The SRAMs have a typical view only. Every SRAM arc of the Liberty models,
and every timing figure of a path through an SRAM, is therefore an estimate
derived from that view with a 10% derate. This holds at every corner, and
the top's models inherit it through the slice's models.

The timing models carry no path exceptions. rst_n and reg_rst_n therefore
show setup and hold arcs to their clocks, whereas inside the block each reset
is bounded only to reach its synchronizer within one core period, with no
hold check (section 4).

The top's netlist and SPEF hold the top's own nets. Flat timing of the block
reads the slice's netlist and SPEF under each instance u_slice0 to u_slice3.

3. Clocks
=========

The block has two clocks. The names are the port names.

========= ============== ============== ===================================================
Clock     Func period    Shift period   Source and relation
========= ============== ============== ===================================================
clk       0.938 ns       10 ns          the LPDDR5X-8533 command clock of the memory
                                        controller, 1,066 MHz
reg_clk   10 ns          10 ns          register-bus clock, asynchronous to clk
========= ============== ============== ===================================================

The block treats clk and reg_clk as asynchronous in every mode. No other
relation is assumed. The block's constraints reserve an uncertainty of 28 ps
for setup and 8 ps for hold on both clocks, which covers the clock's jitter and
the skew between the chip's registers and the block's port registers.

4. Resets
=========

Each clock has one active-low reset, rst_n for clk and reg_rst_n for reg_clk.
Each is synchronized inside the block, so it may be asserted and released at
any time, in any order, independently of the other. The clock of a reset must
run while the reset is asserted, because the slices take the core reset
synchronously. The chip must hold rst_n low for at least four clk edges and
reg_rst_n low for at least two reg_clk edges.

The core reset takes effect in the slices at the first clk edge after rst_n
falls, so no write-back is taken from that edge on. issue_ready and
vmem_ready fall with rst_n, through the reset synchronizer's asynchronous
clear and one gate, and no operation or request is taken at an edge at
which they are low. The timing views carry no arc through that clear, so
the delay from rst_n to both outputs is measured in the flat timing of the
block, against two clk periods less the ports' 470 ps output budget
(1,406 ps). The chip therefore sees both low from the third clk edge after
rst_n falls at the latest, as the other outputs of the interface's reset
list. After rst_n is released, the block comes out of reset in the order
below.

======================= =====================================================
clk edges after release Event
======================= =====================================================
3 or 4                  vmem_ready first high
4 or 5                  issue_ready of every slice first high, and write-backs
                        accepted from that cycle on
======================= =====================================================

The register port samples rp_req from the third reg_clk edge after reg_rst_n
rises, and a request pending when a core reset ends is then served. A reset
of one domain leaves the other running. The effects of each reset on the
ports are given in "VRF and LDS operand block: interface, section 2".

In scan mode (scan_mode at 1), the synchronized resets are held inactive and
the reset ports act only on the synchronizers' own flops. The tester sets the
slice resets through their retiming flops on chains 32 to 34.

5. Ports
========

5.1 Pin edges
-------------

The ports are on the edges below. Every signal port is on M5 on the north and
south edges and on M4 on the west edge. The LEF gives each position.

======= =============================================================================
Edge    Ports
======= =============================================================================
north   clk (middle), issue_valid, issue_op, issue_ready and wb_* above their slice,
        vmem_*, rst_n, scan_en, scan_mode, scan_in and scan_out over the middle
south   opnd_valid, opnd_tag, opnd0_data, opnd1_data, opnd2_data below their slice
west    reg_clk, reg_rst_n, rp_*
east    none
======= =============================================================================

Slice 0 is at the west end. The issue, write-back and operand ports of each
slice lie within that slice's 178 um of the block's width. The chip should
route these buses straight to the block's edge without crossing between
slices.

5.2 Timing budgets, drivers and loads
-------------------------------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers. They apply in func mode, and every input
and output has a minimum delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Ports
     - Clock
     - Budget
     - Meaning for the chip
   * - issue_valid, issue_op
     - clk
     - 375 ps
     - input valid at most 375 ps after the clock edge
   * - wb_*
     - clk
     - 420 ps
     - input valid at most 420 ps after the clock edge
   * - vmem_* inputs
     - clk
     - 470 ps
     - input valid at most 470 ps after the clock edge
   * - issue_ready, vmem_ready, vmem_done
     - clk
     - 470 ps
     - the receiver needs the output 470 ps before the next clock edge
   * - opnd*
     - clk
     - 375 ps
     - the receiver needs the output 375 ps before the next clock edge
   * - rp_* inputs
     - reg_clk
     - 5 ns
     - input valid at most 5 ns after the reg_clk edge
   * - rp_ack, rp_rdata
     - reg_clk
     - 5 ns
     - the receiver needs the output 5 ns before the next reg_clk edge

The constraints take every input as driven by a BUFx4_ASAP7_75t_L cell and
every output as loaded with 5 fF, which is a short wire and two gate inputs.
A chip driver that is weaker, or a load that is larger, takes its extra delay
from the chip's side of the budget. Every output is driven by a register
through buffers only, except issue_ready and vmem_ready, each of which is a
register gated by the synchronized core reset in one AND gate (section 4).

The scan ports are timed in shift mode only, at 10 ns, with half the period on
each side.

6. Power
========

The block has one supply (VDD) and one ground (VSS). The LEF shows them as
straps on M8 (horizontal) and M9 (vertical) over the whole outline. The block's
static IR-drop budget is 1.5% of the supply in the top and 0.5% inside each
slice, measured from the bump positions on the M9 straps. The chip must feed
those straps from its bumps at the positions in the LEF and keep its own drop
to the block's M9 within the chip's share of the supply budget.

The SRAMs are taken at 7 mW for each of the 32 fakeram_256x128 and 2.5 mW for
each of the 16 fakeram7_256x32, 264 mW in all. The standard-cell power comes
from the workload run of the testbench and is not yet measured.

7. Scan
=======

The block has 36 scan chains of muxed SDFH scan flops. Every chain holds flops
of one clock domain, and the spare flops are on the chains. In shift mode
scan_en and scan_mode are 1 and both clocks run at 100 MHz. Chain *n* runs
from scan_in[*n*] to scan_out[*n*]. The SDFH output is inverting and no
chain has an odd run of inverters on its scan path, so a chain inverts the
shifted data exactly when it holds an odd number of flops. The stitched
chains are as follows.

============================ ========= ==================== ======== ==========
Chains                       Clock     Location             Flops    Inverts
============================ ========= ==================== ======== ==========
0, 2, 4 and on to 30         clk       slice                1,384    no
1, 3, 5 and on to 31         clk       slice                1,385    yes
32                           clk       top                  738      no
33, 34                       clk       top                  739      yes
35                           reg_clk   top, register port   77       yes
============================ ========= ==================== ======== ==========

Chains 8*s* to 8*s* + 7 run through slice *s* (u_slice\ *s*). The lengths and
inversions are those of the own scan-shift check, which shifted through all
36 chains of the routed netlists in run signoff-release-4 and passed.

A scan test leaves every register in the state that was shifted in, the A1
conflict flag and the vector-memory buffer's same-bank relations included.
Functional use after a scan test must therefore begin with the core reset
(rst_n) and the register-port reset (reg_rst_n).

8. Register port
================

The register port is a four-phase request and acknowledge handshake on
reg_clk, described in "VRF and LDS operand block: interface, section 8". An
access takes at most eight reg_clk edges from the request to the
acknowledge, and about as long again for the acknowledge to fall, so the host
should allow about 160 ns for each access.

The registers serve three uses:

* ID at 0x00 reads 0x5652_4630, and SCRATCH at 0x04 reads back what was
  written, which checks the path after reset.
* The counters at 0x08 to 0x1C count replays, LDS-direct waits and
  vector-memory requests. They are read for profiling and cleared by writing
  them.
* STATUS bit 0 at 0x20 is the LDS conflict flag from stepping A1 on. It reads
  0 in A0.

The register port works while the core domain runs. During a core reset it
gives no acknowledge, so the host must wait for the reset to end.

9. Sequencer rules
==================

The block relies on the sequencer and memory pipeline for the following
rules. The block does not check them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - Issue only while issue_ready is high.
     - The block spaces operations at four cycles and stalls for loads and the
       LDS hold through issue_ready.
   * - Write back whole registers, each as four quarters in quarter order on
       consecutive cycles. Registers may follow one another with no gap.
     - The write queues are sized for at most two write-backs into one bank
       in any four cycles, which this pattern gives. Quarters in any other
       order can overflow a queue and lose a write-back, as the slice
       pipeline model shows.
   * - Do not write back a register at edges 1 to 5 after the issue of an
       operation that reads it.
     - The result in that window depends on bank grants. A younger producer
       writes back at edge 13 or later.
   * - Issue a consumer of a loaded register at or after the edge at which the
       load's vmem_done is sampled high. Count vmem_done pulses in request
       order to find that edge.
     - A load is seen only by operations accepted at or after its return to
       the slice. vmem_done pulses once for each request, in the order
       accepted.
   * - Issue an LDS-direct read of a stored dword at or after the edge at which
       the store's vmem_done is sampled high.
     - An operation accepted earlier may read the old value.
   * - Allow a request to complete within the bound of "VRF and LDS operand
       block: interface, section 7.3", which is *A* + 22 edges for the
       lanes of a store with eight dwords in one bank and *A* + 23 for its
       vmem_done, and *A* + 25 for the vmem_done of such a load. *A* is
       no later than the later of the edge after the request's acceptance
       and the edge at which the vmem_done of the request before it is
       sampled high.
     - The LDS hold bounds the wait behind LDS-direct reads. A load adds two
       edges to reach its slice. The slice's load register frees the load
       before within 15 edges of taking it, which is by *A* + 15, so it
       never adds to the bound.
   * - Present write-backs only from the first cycle in which issue_ready of the
       slice is high after a core reset.
     - Write-backs presented earlier are ignored.

A write-back accepted at or after a load return to the same register quarter
is the one kept, whatever the order in which they reach the slice.

10. Sign-off status
===================

The block is signed off in run signoff-release-8 (release 1.5): sign-off
passes at the slice and the top of both steppings, and the project's own
checks and the A1 checks pass. The project's own checks hold the placed instances
and the A1 conflict flag's spare gates to the corrected plans of the
specification, sections 1.1 and 10.4. The following stay estimates even
after sign-off:

* the timing of every path through an SRAM, and the Liberty arcs that depend on
  it, because the SRAMs have a typical view only,
* the SRAM power, which is taken at the values of section 6.

The vector-memory completion bound is derived. The LDS arbitration model
proves it only for a store of two lanes on two banks, and the testbench checks
it on every request that it sends. Bench run workload, which sends no
vector-memory requests, gives a throughput of 4,007 cycles at every one of
seeds 1 to 39 against the limit of 4,010. Run workload_loaded adds one load
return per slice in 16 cycles and gives 4,007 to 4,013 cycles over the same
seeds, because its loads wait for an empty queue and each stall cycle costs
an issue cycle. That range is a figure of the run's own load pattern. The
loss depends on where the loads land, and each load costs at most the 11
stall cycles of "VRF and LDS operand block: interface, section 6.2".

The A1 stepping adds two metal-only changes on spare cells. Its views are
delivered separately, with a comparison that shows no difference from A0 on
any layer below M1. The A1 conflict flag takes 36 spare gates and one spare
flop, the corrected plan of the specification, section 10.4 (the run record
"A1 metal-only ECO runs").
