.. ===========================================================================
.. design_review.rst: findings of the architecture review and their tests
.. ===========================================================================

========================================
VRF and LDS operand block: design review
========================================

1. Review
=========

The architecture plan was reviewed against the requirements before design
work, by three reviewers who had no part in the plan and were given only the
requirements and the plan. Each worked concrete cases through it for one kind
of fault: ordinary operation, limits and mode changes, and budgets. Only
faults shown by a failing case were reported. Every finding was fixed in the
plan, and the fixed design is the one given in "VRF and LDS operand block:
specification". Later changes to the architecture, such as the arbiter
change of stepping A1, get the same review.

2. Findings
===========

Each finding is listed with its failing case, its severity, the fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quarter 3 of VGPR 0 and quarter 0 of VGPR 3 (wave 0) enter bank 3 at
       edges 2 and 3, while a three-way read conflict holds the bank with
       replays until edge 5 and a load return enters the same queue. A
       two-entry queue needs three entries at edge 3. Write-backs have no
       ready, so a quarter is lost.
     - serious
     - Write queues of three entries. Load returns wait in a separate
       one-entry load register (ld_ready when empty). A load that has waited
       four cycles raises issue_stall, which frees a cycle in every bank.
     - Murphi slice pipeline model (no write-back lost, reads end by edge 5).
       Testbench case r1 with the pair, the conflict and a load return.
       Random run with a write-back in every cycle and loads.
   * - R2
     - Four slices issue LDS-direct reads of dwords 0x010, 0x020, 0x030 and
       0x040, one cycle apart, so LDS bank 0 is busy on every edge. A store
       lane to dword 0x000 never wins, vmem_ready stays low for all traffic,
       and a later LDS-direct read of 0x000 returns data 100 cycles stale.
     - serious
     - A lane that has waited eight cycles raises the LDS hold, which keeps
       issue_ready low at every slice for a cycle. The specification states
       the completion bound.
     - Murphi LDS arbitration model proves the bound. Testbench case r2 with
       the staggered reads and a waiting store, completing within the bound.
   * - R3
     - A load had no completion signal and no fixed time, so the consumer of
       a loaded register could not be scheduled, and a load accepted during
       a reading operation's window could be seen or not.
     - serious
     - vmem_done pulses once per request in order. The load register is
       neither bypassed to nor drained past an older operation that still
       reads the quarter. Stores against LDS-direct reads are ordered by
       vmem_done.
     - Testbench case r3: a consumer issued on the vmem_done edge, a load
       returned on the issue edge of an operation that reads it, and an
       LDS-direct read of a stored dword on and before the vmem_done edge.
   * - R4
     - A slot reused two operations later took its scalar and tag at the
       younger operation's decode, edge 9 of the older one, while the older
       one still sent quarters 2 and 3 at edges 10 and 11 with them.
     - serious
     - The scalar value and tag are written into the slot at edge 4 of their
       operation, from the issue register.
     - Testbench case r4: back-to-back scalar-source operations with
       different immediates and tags, checked on every quarter.
   * - R5
     - The sizing rule could pick one staging slot. Either the slot is
       overwritten by the operation four cycles later, or operations go
       eight cycles apart and the throughput run takes 8,003 cycles against
       4,010.
     - serious
     - STAGE_SLOTS is 2 or 3, whichever synthesizes nearer 24,000 cells.
       The issue spacing follows from it, and elaboration stops on a value
       that breaks the spacing rule.
     - First slice synthesis in the run record "Slice cell count and the
       staging slots" (two slots chosen). Workload run at two slots. Case r5:
       elaboration with STAGE_SLOTS set to 1 and to 4, seen to stop.
   * - R6
     - rp_wdata arriving 4.8 ns after the reg_clk edge, inside its 5 ns
       budget, was sampled in clk about 2.4 ns after that edge, so SCRATCH
       could take a mix of old and new bits. rp_rdata, launched in clk, had
       no reg_clk register, so its budget could not be timed.
     - serious
     - Every rp input is captured in a reg_clk port register. Only the
       request is synchronized, and address and data cross as a qualified
       bus under a bounded delay. rp_rdata is loaded into reg_clk registers
       on the synchronized acknowledge.
     - Sign-off crossing check and the bounded bus paths. Testbench case r6:
       write and read back with data changing late in the budget.
   * - R7
     - Slot columns placed in the bank channels put 6,144 nets across the
       lower edge of the macro row, where M3 in the channels and M5 give
       about 4,550 vertical tracks before supply straps.
     - serious
     - Slot storage is in the south band beside the crossbar. The channels
       hold only address and write-data drivers. The outline follows from
       the row width and the cell count.
     - Congestion map and overflow of the first global route of the slice,
       kept in the run records.
   * - R8
     - issue_ready launched in the slice's north band runs up to 187 um to
       the top's north edge. With a 470 ps output delay, 440 ps are left, and
       a port register clocked far from the mean arrival loses the budget.
       Operand registers fail in the same way.
     - serious
     - issue_ready is a register in the top beside its port. Slice port
       registers are clocked within 30 ps of the top's mean arrival.
     - Flat timing across the hierarchy and the sign-off port budgets from
       the first clock-tree run.
   * - R9
     - A spare grid of 35 um leaves points up to 35 um from a group by
       routed distance, and grid points that fall on macros move into the
       channels.
     - minor
     - A grid of at most 24 um in bands and channels, with reach measured by
       Manhattan distance on the placed design.
     - Spare-cell reach check on every placed level, seen to fail once on a
       sparse placement.
   * - R10
     - The first write-back after a core reset was kept or dropped depending
       on how the synchronizer resolved, and the sender cannot see which.
     - minor
     - Write-backs are accepted from the first cycle in which issue_ready is
       high after a core reset.
     - Resets run. Testbench case r10: core reset alone in mid-traffic, with
       a write-back in that first cycle and in the cycle before.
   * - R11
     - The A1 flag's set term, an OR over 16 banks, is nearer 30 two-input
       gates than 10. A1 change 1 adds the queue occupancy to the one-cycle
       grant path.
     - minor
     - Spare groups include four-input gates and AOI22s. The occupancy term
       starts at flops, so it adds one gate level to a path with about
       460 ps of slack.
     - ECO scripts tried on the A0 routed database during closure. A1
       sign-off timing.

3. Checked without a failing case
=================================

The reviewers also checked the following points and found no failing case.
Each is derived in the specification and covered by the run named.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Point
     - Specification
     - Covered by
   * - Register sources finish reading by edge 5, and the previous
       operation's replays end by its successor's edge 1.
     - section 4.3
     - Murphi slice pipeline model, workload run
   * - The bypass returns the newest queued value.
     - section 4.6
     - Murphi slice pipeline model, random run
   * - An LDS-direct read waits at most three cycles and reaches the slot by
       edge 7.
     - section 5.2
     - Murphi LDS arbitration model, random run
   * - Unit interfaces agree in width and timing.
     - section 1.2
     - elaboration of vrf_top, four-state simulation
   * - Two slots give 4,007 cycles in the throughput run.
     - section 4.4
     - workload run
   * - The one-cycle bank grant has about 400 ps of slack with the address
       pins near the north band.
     - section 4.3
     - slice timing after placement
   * - The IR-drop split of 0.5% in the slice and 1.5% in the top.
     - section 8
     - sign-off IR drop at each level
   * - The SRAM power total of 264 mW.
     - section 8
     - sign-off power grid at each level
   * - Reset skew between the top and the slices.
     - section 3.1
     - flat timing, resets run
   * - Clock-gate test enables in shift mode.
     - section 6
     - scan shift simulation through every chain
