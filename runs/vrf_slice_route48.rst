.. ===========================================================================
.. vrf_slice_route48.rst: slice routed at its 48% start
.. ===========================================================================

========================================
Slice route at a 48% start
========================================

1. Result
=========

The slice now starts at 48% and routes with no router or antenna violation.
The first attempt at 48% (run route-slice-u48, chains stitched by location)
took 13,530 hold buffers and overflowed by 1,525 tracks. Once the chains were
regrouped by clock leaf the hold buffers fell to about 5,000, and the same
start routed. Four further changes came out of these runs: wires are
extracted as sign-off extracts them, the M5 straps are twice as dense, the
scan-enable tree is split by location before its repair, and the routed ECO
repairs setup as well as hold.

========================================= ============================================
Figure                                    Run route-slice-2
========================================= ============================================
Die                                       177.984 um x 134.460 um
Start utilization (own targets check)     48.7%
Global route overflow                     531 tracks over the 25% derated capacity,
                                          none over the tracks
Router and antenna violations             0 and 0
Setup SS, hold SS, hold FF (flow)         +37.2 ps, +21.4 ps, +10.6 ps
Port registers, clock latency at SS       305 ps mean, spread about 20 ps
Spare share and reach                     2.58% of cell area, 12.9 um
========================================= ============================================

2. Extraction
=============

The flow's hold at FF on the routed top was +9.4 ps (route-top-4), while
flat timing on sign-off's parasitics missed hold by 6.3 ps at the top's
register-port inputs::

    Startpoint: rp_addr[6] (input port clocked by reg_clk)
    Endpoint: u_reg_port.address_q[6]$_DFF_P_
                                   -6.3   slack (VIOLATED)

The capture clock of that register reached it at 113.7 ps in the flow and at
127.4 ps in sign-off's parasitics. The router's own extraction gave the top's
clock nets 12% to 16% less capacitance than sign-off's (net ``clk``: 13.4 fF
against 15.0 fF), and no option of it changed that. Setting the cuts'
resistance alone changed nothing. The flow now writes the stage's DEF and
extracts it with OpenROAD and the platform's cut resistances. On the same
routed top the mean clock arrival then reads 507.6 ps at SS, which is
sign-off's figure to the tenth of a picosecond, against 482.7 ps before.

3. Supply grid
==============

At 48% the sign-off IR drop of the slice was 0.71% on VDD and 0.80% on VSS,
against its 0.5% share, with the worst points at the root clock buffers::

    fail drop/VDD: 0.70686 % (at most 0.5), 4.95 mV at clkbuf_5_3__f_clk (20.574, 75.87)
    fail drop/VSS: 0.80314 % (at most 0.5), 5.62 mV at clkbuf_0_clk (69.336, 81)

The average drop was 0.46 mV, a tenth of the worst, so the drop was local:
the M1 and M2 rails carried the clock buffers' current 2.7 um to the nearest
M5 strap of their net. With the M5 straps every 2.7 um instead of 5.4 um the
same settings gave 0.24% and 0.22%. A trial at 44% on the old grid gave 0.44%
and 0.48%.

4. Scan-enable slew
===================

Sign-off's electrical check failed slew at the SE pins of clock gates on
every routed slice of this series::

    fail slew/func/SS: 55 pins over; worst u_write_buffer.g_bank[3].g_entry[1].u_entry_gate.u_icg/SE 0.4292 ns (at most 0.32)

Functional mode holds scan_en by case analysis, so no repair after the scan
stitch looked at its nets. Lifting the case analysis for a repair at the
clock-tree stage cut the count to 13 to 24 pins, with slews up to 0.39 ns at
any slew margin, because one repaired net still had 64 loads spread over
110 um by 85 um behind a BUFx8 at the slice's corner. Each net of the
scan-enable tree is now split into 30 um bins, with one buffer for the loads
of each bin, before the repair (272 buffers in the slice). Sign-off
electrical then passed 13 of 13 items. A rebuild that only renamed the new
nets routed slightly differently and left one SE pin at 0.341 ns, which the
tree-stage estimate had within the limit. The routed ECO therefore also
repairs the test-mode nets on extracted wires, with their case analysis
lifted and a 10% slew margin (6 violations mended in run route-slice-2).

5. Runs
=======

The trials are listed below, all judged on the routed database. Runs
route-slice-u48b to route-slice-u44 were made in separate build folders with
the settings named.

=================== ============================================ ========= ========= ========= ============
Run                 Settings                                     Setup SS  Hold FF   Overflow  Sign-off
=================== ============================================ ========= ========= ========= ============
route-slice-u48     48%, chains by location                      -29.0     +4.7      1,525     not run
route-slice-u48b    48%, chains by leaf, router's extraction     +51.6     +10.8     1,149     not run
route-slice-48a     as u48b, sign-off's extraction               +27.5     +5.1      1,411     IR 0.71% and
                                                                                               0.80%
route-slice-u48g    as 48a, M5 straps every 2.7 um               +43.4     +10.2     1,239     IR 0.24%,
                                                                                               slew 13 pins
route-slice-u44     as 48a at 44%                                +59.4     +11.3     940       IR 0.48%,
                                                                                               slew 16 pins
route-slice-2       as u48g, scan-enable tree split by bins,     +37.2     +10.6     531       electrical
                    test-mode slews repaired in the ECO                                        passes
=================== ============================================ ========= ========= ========= ============

6. Not checked
==============

Overflow is still measured against the platform's 25% derated capacity and
was not zero in any run. Detailed routing left no violation in every one of
them. The whole sign-off record of the routed slice is in the run record "Whole sign-off runs".
