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
change of stepping A1, get the same review. The findings made since the
review, by the Murphi models and by the layout and bench runs, are listed
with the review's own in section 2. Cases S1 to S4 come from a second review
of the plan, made by reading it against the requirements. Each was turned
into a directed bench case or a sign-off item and run on the design. Cases T1
to T8 come from the review of the A1 plan, which found T2 in A0, and cases
T9 and T10 from the review of the conflict flag's set term over the lanes. The A1 runs
named with them (priority, conflict_flag, flag_reset, and bank with its A1
replay count) are written from the interface and run with +a1.

2. Findings
===========

Each finding is listed with its failing case, its severity, the fix and the
test or run that covers it. Bench runs, Murphi checks and sign-off checks are
named as make and the testbench name them. Pass means run and passed on the
current RTL unless the entry says otherwise.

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
     - Murphi pipeline_v0q0 and pipeline_v1q3 pass, pipeline_queue2 fails as
       it must. Bench run bank (the pair, the conflict and a load return at
       leads 0 to 4, and a write-back in every cycle with loads) passes.
   * - R2
     - Four slices issue LDS-direct reads of dwords 0x010, 0x020, 0x030 and
       0x040, one cycle apart, so LDS bank 0 is busy on every edge. A store
       lane to dword 0x000 never wins, vmem_ready stays low for all traffic,
       and a later LDS-direct read of 0x000 returns data 100 cycles stale.
     - serious
     - A lane that has waited eight cycles raises the LDS hold, which keeps
       issue_ready low at every slice for a cycle. The specification states
       the completion bound.
     - Murphi lds_arbiter passes for two lanes, lds_no_hold fails as it
       must. The eight-lane bound is derived, not model-checked. Bench run
       vmem passes (hold seen, store done in 12 cycles).
   * - R3
     - A load had no completion signal and no fixed time, so the consumer of
       a loaded register could not be scheduled, and a load accepted during
       a reading operation's window could be seen or not.
     - serious
     - vmem_done pulses once per request in order. The load register is
       neither bypassed to nor drained past an older operation that still
       reads the quarter. Stores against LDS-direct reads are ordered by
       vmem_done.
     - Bench run vmem passes: a consumer on the vmem_done edge, load returns
       one edge before, on and after a reading operation's acceptance, and
       LDS-direct reads before, on and after a store's vmem_done. Murphi
       lds_arbiter passes (a read at or after vmem_done sees the store).
   * - R4
     - A slot reused two operations later took its scalar and tag at the
       younger operation's decode, edge 9 of the older one, while the older
       one still sent quarters 2 and 3 at edges 10 and 11 with them.
     - serious
     - The scalar value and tag are written into the slot at edge 4 of their
       operation, from the issue register.
     - Bench run bank passes: back-to-back scalar operations with new
       immediates and tags, checked on every quarter. Not in the models.
   * - R5
     - The sizing rule could pick one staging slot. Either the slot is
       overwritten by the operation four cycles later, or operations go
       eight cycles apart and the throughput run takes 8,003 cycles against
       4,010.
     - serious
     - STAGE_SLOTS is 2 or 3, whichever synthesizes nearer 24,000 cells.
       The issue spacing follows from it, and elaboration stops on a value
       that breaks the spacing rule.
     - Runs synth-slice-slots2 and synth-slice-slots3 (two slots chosen).
       Bench run workload passes at 4,007 cycles at each of seeds 1 to 39.
       The slot-count elaboration check passes (2 and 3 elaborate, 0 and 4
       stop).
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
     - Bench run regport passes (late write data read back). Sign-off
       crossings on the routed top (signoff-top-1) pass for the register-port
       handshake. They fail for the core reset, whose synchronizer bypass
       synthesis merged into a gate that the raw reset reaches (open).
   * - R7
     - Slot columns placed in the bank channels put 6,144 nets across the
       lower edge of the macro row, where M3 in the channels and M5 give
       about 4,550 vertical tracks before supply straps.
     - serious
     - Slot storage is in the south band beside the crossbar. The channels
       hold only address and write-data drivers. The outline follows from
       the row width and the cell count.
     - Trial global route of run place-slice-4: 902 tracks over, at the
       channels' south ends. Run route-slice-2 routes with 0 router
       violations at a 48% start and sparse channel mouths.
   * - R8
     - issue_ready launched in the slice's north band runs up to 187 um to
       the top's north edge. With a 470 ps output delay, 440 ps are left, and
       a port register clocked far from the mean arrival loses the budget.
       Operand registers fail in the same way.
     - serious
     - issue_ready is a register in the top beside its port. Slice port
       registers are clocked within 30 ps of the top's mean arrival.
     - Flat timing on the final views of run signoff-release-8: every slice's
       port registers within 20.9 ps of the top's mean at SS and
       21.5 ps at FF. The top's tree stage reads the slice's
       port-register latency from the slice's clock pin and delays each
       slice clock pin until the middle of its port registers lies within
       8 ps of an aim 10 ps before the top's estimated mean (specification,
       section 2.3).
   * - R9
     - A spare grid of 35 um leaves points up to 35 um from a group by
       routed distance, and grid points that fall on macros move into the
       channels.
     - minor
     - A grid of at most 24 um in bands and channels, with reach measured by
       Manhattan distance on the placed design.
     - Layout spare check passes in runs route-slice-2 (12.9 um) and
       route-top-5 (24.7 um on a 23 um grid), and failed on the first two
       sparse placements.
   * - R10
     - The first write-back after a core reset was kept or dropped depending
       on how the synchronizer resolved, and the sender cannot see which.
     - minor
     - Write-backs are accepted from the first cycle in which issue_ready is
       high after a core reset.
     - Bench run core_reset passes: write-backs in every cycle through the
       release, the first one taken one edge after the last one ignored.
   * - R11
     - The A1 flag's set term, an OR over 16 banks, is nearer 30 two-input
       gates than 10. A1 change 1 adds the queue occupancy to the one-cycle
       grant path.
     - minor
     - Both counts were low, and the occupancy term adds more than one level
       to the grant path. Replaced by the fixes of T7 and T8.
     - See T7 and T8.
   * - F1
     - Slice pipeline model: a load drains into a queue with one free entry,
       and the write-back that arrives next in that bank is lost.
     - serious
     - The load register drains only into an empty queue, with no
       write-back to that bank in the input register.
     - Murphi pipeline_load_fill fails as it must, the passing checks hold.
       Bench run bank (the pair with a load return) passes.
   * - F2
     - Slice pipeline model: a load waiting in the load register drains
       after a later write-back to the same quarter and overwrites it, so a
       read returns data out of order.
     - serious
     - A write-back accepted at or after a load to the same quarter cancels
       the load. At a common edge the write-back is kept.
     - Murphi pipeline_load_order fails as it must. Bench run vmem (a
       write-back and a load return on one edge) passes.
   * - F3
     - Slice pipeline model: one issue_stall pulse frees one cycle in every
       bank, a queued write takes it, and the load register never drains.
     - serious
     - issue_stall is held in every cycle while the load has waited four or
       more cycles. The load then leaves within 15 edges (T2).
     - Murphi pipeline_stall_pulse fails as it must. Bench run bank (load
       stall under full bank traffic) passes.
   * - F4
     - Slice pipeline model: write-back quarters in any order put more than
       two quarters into one bank in four cycles and overflow its queue.
     - serious
     - A register is written back whole, in quarter order on consecutive
       cycles. The interface states the pattern.
     - Murphi pipeline_wb_any_order fails as it must. The testbench sends
       whole registers only, so the rule rests on the sequencer.
   * - L1
     - First clock-tree run of the slice: the write-back pins reach the
       enables of the queue-entry clock gates through the bank sum and tail
       decode, worst -48.2 ps, TNS -420 ps, 12 endpoints.
     - serious
     - A write-back input register. The arbiter counts a waiting write-back
       as queued, so grants, replay counts and ordering are unchanged.
     - All nine bench runs and the mutant check (30 of 30) pass with the
       register. Run route-slice-1, on a later netlist, meets setup at
       +44.0 ps.
   * - L2
     - Bench run workload, with one load return per slice in 16 cycles, gave
       4,009 cycles at seed 1 but up to 4,013 at other seeds, 3 over the
       4,010 limit, because its loads wait for an empty queue.
     - minor
     - Load returns are conflicts and are left out of the throughput
       measurement (specification, section 11.4). The empty-queue drain is
       kept, because a looser rule loses write-backs (F1).
     - Bench run workload, without vector-memory traffic, gives 4,007 cycles
       at each of seeds 1 to 39. Run workload_loaded gives 4,007 to 4,013 at
       the same seeds and has no limit.

   * - L3
     - The flow's hold at FF on the routed top was +9.4 ps, but flat timing
       on sign-off's parasitics missed hold by 6.3 ps from rp_addr into the
       register port. The router's own extraction gave clock nets 12% to 16%
       less capacitance than sign-off's, so the top's tree read 25 ps early.
     - serious
     - Wires are extracted by OpenROAD with the platform's cut resistances,
       as sign-off extracts them. The top's mean clock arrival then matches
       sign-off's (507.6 ps at SS on the same layout).
     - Flat timing on route-slice-2 and route-top-5: hold +7.6 ps at FF.
   * - L4
     - At a 48% start the slice's IR drop was 0.71% on VDD and 0.80% on VSS
       against its 0.5% share, at the root clock buffers, 2.7 um of rail from
       the nearest M5 strap of their net.
     - serious
     - M5 straps every 2.7 um instead of 5.4 um.
     - Sign-off ir of a trial with the same grid: 0.24% and 0.22%. Whole
       slice sign-off (run record "Whole sign-off runs").
   * - L5
     - scan_en is held by case analysis in functional mode, so no repair
       looked at its nets. Routed slews at clock-gate SE pins were up to
       0.43 ns against 0.32 ns. A repair with the case analysis lifted still
       left one net of 64 loads over 110 um by 85 um at 0.39 ns.
     - minor
     - Each net of a test-mode tree is split into 30 um bins, one buffer a
       bin, then repaired with the case analysis lifted.
     - Sign-off electrical of the slice passes 13 of 13 items.
   * - S1
     - Three-source operations accepted every four edges let bank 0 write
       only at edges 2, 6 and 10. Write-backs for the bank arrive at edges
       1, 5 and 9, and three loads enter its queue at edges 3, 5 and 7, each
       finding room. The write-back at edge 9 finds the queue full and is
       lost, and no load has waited long enough to raise issue_stall.
     - serious
     - Already handled by F1: a load leaves the load register only for an
       empty queue with no write-back to that bank in the input register,
       so two entries stay free for write-backs. A waiting load relies on
       issue_stall (F3).
     - Bench run queue (case S1: five loads into bank 0 at write-back
       phases 0 to 3 and load leads 0 to 4, and bursts that put quarter 3
       and the next quarter 0 into bank 0 between two of its writes) passes,
       longest load wait 13 cycles. The case fails with the drain rule
       loosened to any queue with room, with or without counting the
       waiting write-back, and with two-entry queues.
   * - S2
     - All four slices accept LDS-direct operations at edges 0, 4, 8 and
       so on, reading different rows of LDS bank 0, so the bank is read on
       every edge. A hold that lowers issue_ready for one cycle lands in a
       cycle in which ready is already low, frees no bank cycle, and a
       vector-memory lane waits forever. A one-cycle issue_stall has the
       same fault.
     - serious
     - Already handled: the LDS hold stays raised until the request's last
       lane is served (specification, section 5.4), and issue_stall is
       held while the load waits (F3).
     - Bench run vmem (case S2: a store lane and a load lane to dword 0x000
       at every phase of the issue cadence, and four loads behind busy
       queues) passes. Stores finish 12 to 15 edges after acceptance and
       loads 14 to 17, within the bound. With the hold made a one-cycle
       pulse, or issue_stall a pulse, the case fails.
   * - S3
     - The top's IR-drop run counts only the LDS macros at 2.5 mW each. The
       slices' SRAMs alone take 4 x 8 x 7 mW, and the top's grid carries
       all of the slices' current, so both levels could pass while the real
       drop is several times larger.
     - serious
     - Already handled by the sign-off configuration: each hardened slice
       counts in the top's power and IR-drop runs with the power of its own
       whole run (103.8 mW, its eight SRAMs at 7 mW each included), drawn
       at its supply pins.
     - Sign-off power of the top (signoff-top-2) notes that each vrf_slice
       counts with the 102.9 mW of its own run, 520 mW in all. The top's IR
       check itself fails on its grid (open).
   * - S4
     - A core reset alone, asserted just after the read's acknowledge
       enters the synchronizer and released about 20 ns later, makes the
       core serve the request again. The stale acknowledge then answers the
       host's next read, which returns the data of the old address.
     - serious
     - The registered request falls at the reg_clk edge at which the
       synchronized acknowledge is seen, and the core's acknowledge follows
       the synchronized request. A core reset keeps that acknowledge while
       the synchronized request is high, so the access is not made again and
       its read data hold until the request falls. The interface states what
       a core reset does to an access in flight (section 2).
     - Bench run regport (case S4: the core reset swept every 4 ns over two
       reg_clk periods, reads and writes, reset lengths from 2 clk cycles to
       20 ns) passes. With the request and acknowledge taken straight from
       the pins and the synchronizer, the case fails.
   * - T2
     - Bench run random at seed 83, slice 2: a load for bank 2 is taken at
       edge 1856 and leaves the load register at edge 1870, 14 edges, against
       the 13 of the interface. Whole registers are written back in every
       cycle, so bank 2's queue holds one or two entries until the replays
       of the last operation before the stall end, and at edge 1869 a
       write-back waiting in the input register keeps the load out. Only
       run queue checked the bound, so the bench passed.
     - medium
     - The bound is derived again with the input register, write-back pairs
       at every phase against the last operations before the stall, loads
       and replays. A load leaves by edge *t* + 15, and the specification
       (section 4.5) and the interface (sections 6.2 and 7.3) state it. The
       design is unchanged. The vector-memory completion bound stays as it
       was, because the load register frees the load before by *A* + 15.
     - Every bench run checks each load's wait against 15 edges, judged from
       issue_ready, and passes. Run queue has the case of seed 83 (14 edges)
       and the longest wait (15 edges) on every slice, each checked to its
       drain edge, and fails on the 15-edge cases with the bound set to 14.
       Murphi pipeline_v0q0 and pipeline_v1q3 pass with a limit of 15, and
       pipeline_load_wait14 (a limit of 14) fails as it must.
   * - T1
     - A1 as planned let first tries go ahead of a waiting write while the
       four queues held fewer than two entries. At full issue rate with
       loads, a write that a first try holds back keeps its queue busy for
       three more cycles, a load that waits for an empty queue drains at
       edge 6 instead of edge 3 and raises issue_stall, and the throughput
       run with loads gave 4,015 cycles against 4,010 (slice 0 stalled 66
       cycles against 3 in A0).
     - high
     - The whole write buffer counts: the input register, the queues, the
       load register, and the write-back and load accepted at edge 1
       (specification, section 10.1, interface, section 10.1). A load that
       waits always makes the write go first beside a queued write.
     - Bench run workload_loaded with +a1: 4,007 to 4,013 cycles at seeds 1
       to 39, as the whole-buffer count after edge 1, where the plan's rule
       gives up to 4,016 (30 of 39 seeds over 4,010). Run workload: 4,007 at
       every seed. A1 run priority, cases "X issued, s = -4, d = 1, two
       entries" and "0 to 2, a write-back accepted and a load taken at edge
       1", pass on the A1 sources.
   * - T3
     - The slice pipeline model queued a write-back at its acceptance, while
       the planned A1 term read count_q alone, so the model's grants were not
       the RTL's: random seed 6, slice 1, a write-back waits in the input
       register at edge 1858, the RTL lets three first tries take bank 0 and
       the model writes first, and the replay lasts 2 cycles instead of 3.
     - medium
     - The count holds the input register. The model holds each write-back
       in the input register for one edge and counts the buffer at the
       decode edge with that edge's grants, as the RTL does.
     - Murphi pipeline_a1_v0q0 and pipeline_a1_v1q3 pass, and
       pipeline_a1_load_wait14 and pipeline_a1_no_bypass fail as they must.
   * - T4
     - A1's replay counts were not specified, and bench run bank fails on
       A1 at its case "replay count: 1 to 3 VGPR sources, write-back from
       edge 1": register 08 reads 9 against 18, because each operation
       replays in *n* - 1 cycles.
     - medium
     - The interface (section 10.1) gives the busy rule, the edge at which it
       is judged, the replay cycles of an operation of *n* VGPR sources in
       each case, and sequences on both sides of the rule. The reference
       model does not predict the counters, in either stepping.
     - A1 run bank with the A1 replay count, and run priority (the three
       threshold sequences, and entries, loads and replays meeting at edge 1
       on each side of two entries), pass on the A1 sources. Cases still to
       add to run priority: a queue of two that writes one entry at edge 1,
       and a load dropped at edge 1 beside one other entry, both with *n*
       replay cycles.
   * - T5
     - The planned set term, an OR over 16 banks of an LDS-direct read and a
       lane wanting the bank, reads the open lanes of the request buffer,
       which copy vmem_lane_en while no request is held, and an address
       entry that is X after power-up. Run lds, which sends no vector-memory
       request, would set the flag first at edge 1037.
     - medium
     - The set term holds head_access: the oldest request may use the LDS.
       The ECO takes the OR over the banks and joins head_access once. The
       interface states that no set is made while no request is held.
     - A1 run conflict_flag (lanes in other banks, disabled lanes in the
       bank, lanes that wait for each other, and a store behind a load taken
       at edges 0 to 3) passes on the A1 sources. make a1-refcheck.
   * - T6
     - The flag's outcome was not stated for a set and a clear at one edge,
       nor its latency, the lanes that count, a lane on the LDS-direct read's
       own dword, or a request that may not yet use the LDS.
     - medium
     - The interface (section 10.2) states the set edge, that a set at the
       access edge of a clearing write leaves the flag set, which sets a
       read or a clear sees, which lanes count (the own dword included), and
       what each reset does. The RTL takes the set over the clear and the
       core reset over both.
     - A1 run conflict_flag (the set table for *t* = -2 to 3, sets swept over
       the access edge of a read, of a clearing write and of a clearing write
       with two sets) and run flag_reset (each reset alone in mid-traffic,
       accesses in the first cycles after each reset) pass on the A1
       sources.
   * - T7
     - The flag was planned from four-input gates that top groups did not
       hold, at about 10 gates. Built from the top's cells it takes about 35,
       with two long nets across the top and no plan for where it stands.
     - medium
     - The flag is built from two written forms placed by arrival: the set
       term over the eight selected lanes with head_access in its last two
       gates, the decode beside the register port's registers, and the
       clear and the flag carried about 330 um through four inverters each,
       37 gates and the spare flop (specification, section 10.4).
     - make a1-check-maps checks both forms on random vectors and fails with
       one input changed. The A1 ECO proves both forms on its vectors and
       fails where a form is not taken. eqcheck proves the A1 top equal to
       the A1 sources, and sign-off's slack and electrical groups pass on the
       routed A1 top (run a1-flag-groups, setup +8.9 ps). The gate count
       stays over the plan (open list).
   * - T8
     - The timing claim of change 1 came from a placed run. On the routed A0
       slice at SS the term from the registers after edge 1 missed by
       72.3 ps through first_try_q, and on the present database by 173.3 ps.
     - low
     - The count is taken at the decode edge and registered in a spare flop
       that takes over first_try_q's loads, 23 gates and the flop in six
       groups beside the arbiter (specification, section 10.2).
     - make a1-estimate-slice on the routed A0 slice: new flop to the macro
       pins +168.3 ps (first_try_q +177.9 ps in A0), its input +89.9 ps,
       the tightest loaded path +37.5 ps, no failing setup path. The A1
       sign-off times the routed ECO.

   * - T9
     - Specification section 5.3 and the Murphi model said that the lanes of
       a bank are served lowest lane first, but the RTL serves the highest
       open lane first (lane_selected), and the A1 set term relies on that.
       A store with lanes 0 and 1 in bank 5 at different dwords and no
       LDS-direct read gives lane_ready = 0b10 in its first cycle.
     - low
     - Section 5.3 gives the RTL's order, and section 11.2 states the
       model's order as a difference. The interface leaves the order free.
     - No port-level run, since the order is not visible at the ports.
   * - T10
     - A scan test can leave a head entry whose same-bank relation disagrees
       with its addresses: one entry, lane 0 in bank 5 and lane 1 in bank 6
       with pair (0, 1) marked as one bank, both lanes open and an LDS-direct
       read pending at bank 5. The lane form of the set term gives 0 where
       the per-bank form gives 1.
     - low
     - The integration notes (section 7) require the core reset and the
       register-port reset before functional use after a scan test.
     - No run: the state is reached by scan shift alone.

3. Checked without a failing case
=================================

The reviewers also checked the following points and found no failing case.
Each is derived in the specification and covered by the run named, which has
passed unless the entry says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Point
     - Specification
     - Covered by
   * - Register sources finish reading by edge 5, and the previous
       operation's replays end by its successor's edge 1.
     - section 4.3
     - Murphi pipeline_v0q0 and pipeline_v1q3, bench run workload
   * - The bypass returns the newest queued value.
     - section 4.6
     - Murphi pipeline_v0q0 and pipeline_v1q3, bench runs random and bank
   * - An LDS-direct read waits at most three cycles and reaches the slot by
       edge 7.
     - section 5.2
     - Murphi lds_direct and lds_arbiter, bench run lds
   * - Unit interfaces agree in width and timing.
     - section 1.2
     - elaboration of vrf_top, own four-state reset check on both levels
   * - Two slots give 4,007 cycles in the throughput run.
     - section 4.4
     - bench run workload, 4,007 at each of seeds 1 to 39 (L2)
   * - The one-cycle bank grant has about 400 ps of slack with the address
       pins near the north band.
     - section 4.3
     - run place-slice-2, 185.2 ps (an estimate, typical SRAM view)
   * - The IR-drop split of 0.5% in the slice and 1.5% in the top.
     - section 8
     - sign-off IR drop of the slice, 0.23% (signoff-slice-3); the top's
       fails on its grid's joins to the slices (signoff-top-2, open)
   * - The SRAM power total of 264 mW.
     - section 8
     - sign-off power of the slice, 102.9 mW each (signoff-slice-3), and of
       the top, 520 mW with the four slices (signoff-top-2)
   * - Reset skew between the top and the slices.
     - section 3.1
     - own flat timing on placed views (+1.1 ps), bench run core_reset
   * - Clock-gate test enables in shift mode.
     - section 6
     - own scan-shift check, 36 of 36 chains on the routed netlists
   * - The A1 set term over the selected lanes equals the per-bank term in
       every state that functional inputs reach: entry writes, the head
       pointer, open-lane updates, lanes on one dword, stores and loads, each
       reset alone in mid-traffic and the first cycle after each reset.
     - section 10.3
     - make a1-flag-proof (the two forms equal by induction, every input
       free, scan_en at 0; a copy that writes the same-bank relation on
       every clock fails), and the A1 runs conflict_flag, flag_reset and
       a1_cases. Random traffic does not check the flag's value.
