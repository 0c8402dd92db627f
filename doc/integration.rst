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
SIMD8 units at 1,066 MHz. It is delivered as one hard macro, planned at about
740 um by 247 um. The chip places it with its south edge toward the ALUs. The ports,
registers and ordering rules are given in "VRF and LDS operand block:
interface", and the design in "VRF and LDS operand block: specification".

2. Views
========

The block is delivered with the following views. Every view is built by make
from the repository.

============== ==================================================================
View           Contents
============== ==================================================================
GDS            vrf_top with the slices, SRAM and cell layouts merged
LEF            abstract of vrf_top: outline, pins, obstructions up to M9
Liberty        timing model of vrf_top at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
               and FF (0.77 V, 0 C)
netlist        Verilog of vrf_top and vrf_slice with scan and spare cells
SPEF           parasitics of each level from the kit's extraction rules
SDC            constraints of each level in func and shift mode
============== ==================================================================

The SRAMs have a typical view only. Every SRAM arc of the Liberty models, and
every timing figure that passes through an SRAM, is an estimate derived from
that view with a 10% derate.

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

After rst_n is released, issue_ready of every slice first rises four or five
clk edges later. The first write-back that the block accepts is the one
presented in that cycle. vmem_ready first rises three or four clk edges after
the release. A reset of one
domain leaves the other running. The effects of each reset on the ports are
given in "VRF and LDS operand block: interface, section 2".

In scan mode (scan_mode at 1), the reset synchronizers are bypassed and both
resets act directly, under control of the tester.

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
through buffers only.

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
of one clock domain. In shift mode scan_en and scan_mode are 1 and both clocks
run at 100 MHz. The chains are as follows.

============ ========= ==================== ============== ====================
Chains       Clock     Location             Planned length Inverts
============ ========= ==================== ============== ====================
0 to 7       clk       slice 0 (u_slice0)   about 1,350    when length is odd
8 to 15      clk       slice 1 (u_slice1)   about 1,350    when length is odd
16 to 23     clk       slice 2 (u_slice2)   about 1,350    when length is odd
24 to 31     clk       slice 3 (u_slice3)   about 1,350    when length is odd
32 to 34     clk       top                  about 580      when length is odd
35           reg_clk   top, register port   about 80       when length is odd
============ ========= ==================== ============== ====================

Chain *n* runs from scan_in[*n*] to scan_out[*n*]. The SDFH output is
inverting, so a chain inverts the shifted data when it holds an odd number of
cells. The lengths above are planned, and the stitched length and inversion of
each chain will replace them when the layout has been stitched.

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
       consecutive cycles, and at most one register every four cycles.
     - The write queues are sized for this pattern. Other patterns, which the
       interface does not exclude, can overflow a queue and lose a write-back.
   * - Do not write back a register at edges 1 to 5 after the issue of an
       operation that reads it.
     - The result in that window depends on bank grants. A younger producer
       writes back at edge 13 or later.
   * - Issue a consumer of a loaded register at or after the edge at which its
       vmem_done is sampled high.
     - A load is seen only by operations accepted at or after its return.
       vmem_done pulses in request order.
   * - Issue an LDS-direct read of a stored dword at or after the edge at which
       the store's vmem_done is sampled high.
     - An operation accepted earlier may read the old value.
   * - Present write-backs only from the first cycle in which issue_ready of the
       slice is high after a core reset.
     - Write-backs presented earlier are ignored.

10. Sign-off status
===================

The block is not signed off yet. Until it is, every open check is listed with
its figure in the repository's list of pending sign-off items. The following
stay estimates even after sign-off:

* the timing of every path through an SRAM, and the Liberty arcs that depend on
  it, because the SRAMs have a typical view only,
* the SRAM power, which is taken at the values of section 6,
* the vector-memory completion bound of the specification, until the LDS
  arbitration model has proved it.

The A1 stepping adds two metal-only changes on spare cells. Its views are
delivered separately, with a comparison that shows no difference from A0 on
any layer below M1.
