.. ===========================================================================
.. signoff_runs.rst: whole sign-off runs of the slice and the top
.. ===========================================================================

=========================
Whole sign-off runs
=========================

1. Slice, run signoff-slice-2
=============================

The routed slice (177.984 um x 139.860 um, 44% start) was run through the
whole sign-off with ``--record`` at RTL commit ``9f9f9c0`` and layout of run
route-slice-1. Every check of the design passed. The verdict was SIGNOFF FAIL
only because two rows of the open list had nothing left under them, which the
command fails by rule:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1721 s
           fail pending/*: nothing fails under the pending row vrf_slice:mutants: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row vrf_slice:record: remove the row
   figures: bench_throughput_cycles=4009 synth_cells=26132 die_area_um2=24893 core_area_um2=24211
            cell_area_um2=7221.9 power_mw=103.8 period_ns=0.938 setup_slack_ns=0.082364
            hold_slack_ns=0.008346 timed_endpoints=47896
   SIGNOFF FAIL vrf_slice (not signed off): 27 passed; failed: mutants, record

Both rows were removed after the run. The slice's mutant draw caught 28 of 30
(20 of 20 in control logic), against 25 of 30 in the first run
(signoff-slice-1), after the queue run was added to the testbench. The two
survivors have no effect at the ports under the interface's write-back rules
(doc/specification.rst, section on verification).

The run's notes say what it left out. The SRAMs are black boxes in the GDS
and in LVS, taken as their LEF pins, because the kit ships no layout for
them. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins. The DRC deck ran on 51 of the 252 windows of the die. Paths
through an SRAM pin, SRAM power and so IR drop rest on the typical-only SRAM
view and are estimates.

=================== ============ ============ ==================================
Figure              signoff-1    signoff-2    Note
=================== ============ ============ ==================================
Setup slack, SS     +82.4 ps     +82.4 ps     func mode, worst over modes
Hold slack, FF      +8.3 ps      +8.3 ps
IR drop             0.46%        0.46%        limit 0.5% (3.2 mV)
Mutants             25 of 30     28 of 30     bar 26 of 30
Verdict             FAIL         FAIL         stale rows only in signoff-2
=================== ============ ============ ==================================

2. Top, run signoff-top-1
=========================

The routed top of run route-top-4 (RTL commit ``9e22c13``, with the slice's
final views) was started through the whole sign-off with ``--record``. It had
not finished after 58 minutes, when it was stopped with placement, macros,
grid, routing, DRC, IR drop and the timing groups still to run, so no top
figures were recorded. The checks that had finished are below. Every failure
except crossings is a row of the open list written before the top was routed,
with nothing left under it.

.. code-block:: text

   PASS  size, design, bench, coverage, mutants
   FAIL  structure, equiv, rtl, antenna, gatesim, power, lvs  (stale open rows only)
   OPEN  crossings    7 of 8 items passed, 1528 s
           fail reset/rst_n: rst_n reaches u_reg_port.u_read_gate.u_icg.ENA, which is no
           flip-flop, rst_n reaches u_slice0.rst_n, which is no flip-flop, ... and 293 more

The crossing is real. Synthesis merged the scan-bypass multiplexer of the
core reset synchronizer (``scan_mode ? rst_n : reset_stage2_q``) with the AND
of each slice's retimed reset into an OA222 cell whose two ``rst_n`` inputs
make the output independent of ``rst_n`` only when ``scan_mode`` is 0. The
function is right, but the structure lets the raw reset reach logic, which
the crossing check forbids. The register-port reset, built from the same
module, kept a plain multiplexer and passes. The fix is to hold the
synchronized reset inactive in test modes (an OR with ``scan_mode``) instead
of passing the raw reset, so that ``rst_n`` feeds only the synchronizer. It
needs a new layout and a whole run of the top.

The top's mutant draw caught 28 of 30. The survivors are a clear of
REPLAY3 decoded from any address (``rtl/reg_port.sv``, the address compare
stuck at 1) and a high counter bit (``rtl/event_counter.sv``), which no short
test reaches.

3. Flat timing
==============

Both levels' sign-off netlists and SPEF (the slices' on their instances) were
timed flat at SS and FF (runs flat-signoff-ss and flat-signoff-ff). Setup is
+8.2 ps at SS and hold +26.8 ps at SS. Hold at FF is -6.3 ps (TNS -28.9 ps) on
paths inside the slices, which time +8.3 ps alone, as the extra hold margin
inside a block is known to need. The slices' port registers are clocked 14.1
to 34.1 ps from the top's mean arrival, and u_slice1 (30.3 ps at SS) and
u_slice3 (34.1 ps at SS) exceed the 30 ps of finding R8.
