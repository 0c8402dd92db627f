run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-slice-slots2,2026-12-19,41d2a50,vrf_slice,synthesis,107,0,,,,4796.6,26615,STAGE_SLOTS=2 (chosen); slack is the synthesis estimate with ideal clocks; proved equal to the RTL
synth-slice-slots3,2026-12-19,41d2a50,vrf_slice,synthesis,106,0,,,,5898.5,30765,STAGE_SLOTS=3 for the slot count only; not used
synth-slice-slots2,2026-12-19,345f0a6,vrf_slice,synthesis,107,0,,,,4545.1,24461,after the write-buffer change (7e2e954); STAGE_SLOTS=2; SLVT 1.2%
synth-slice-slots3,2026-12-19,345f0a6,vrf_slice,synthesis,107,0,,,,5637.8,28535,after the write-buffer change; STAGE_SLOTS=3 for the count only
equiv-slice-synth,2026-12-19,345f0a6,vrf_slice,equivalence,,,,,,4545.1,24461,synthesized netlist proved equal to the RTL with scan_en held at 0
equiv-slice-stitch,2026-12-19,19e2f06,vrf_slice,equivalence,,,,,,,,netlist after global placement with scan swapped and stitched proved equal to the RTL; 3443 tap cells dropped
synth-top,2026-12-19,8b27b12,vrf_top,synthesis,68,0,,,,1822.7,12196,slice as a black box with its placed slow view; SLVT 4.7%; slack is the synthesis estimate
synth-top,2026-12-19,bde5e78,vrf_top,synthesis,68,0,,,,1821.6,12234,rerun on a newer slice view; SLVT 2.7%; slack is the synthesis estimate
place-slice-1,2026-12-19,ebc0246,vrf_slice,5_stitch,51.0,0.0,-8.1,,,,28036,first full-size slice through placement; hold with ideal clocks; 15 of 15 floorplan and scan checks pass
place-top-1,2026-12-19,ebc0246,vrf_top,5_stitch,-68.9,-2016.4,-6.7,,,,30902,operand port buffers found no rows under the slices and were placed up to 100 um away
place-top-2,2026-12-19,7c91754,vrf_top,5_stitch,-73.2,-512.4,-7.3,,,,30198,rows under the slices for port buffers; worst path now the reset from u_core_reset to u_slice3/rst_n
place-slice-2,2026-12-19,c892086,vrf_slice,5_stitch,48.9,0.0,-8.1,799,,5776.6,28278,load-return and reset pins in the middle third; trial global route 799 tracks over on 786 gcell edges
place-top-3,2026-12-19,c892086,vrf_top,5_stitch,11.4,0.0,-7.5,,,4103.8,30555,reset port beside the clock and slice reset pin central; reset path +70.3 ps; netlists resynthesized in between
place-slice-bands,2026-12-19,f26a0f9,vrf_slice,4_gplace,,,,,,,,flops of each band fenced to its band; placement stopped (GPL-0301) since the fences closed the bands to the ungrouped logic; not kept
place-slice-3,2026-12-19,f26a0f9,vrf_slice,5_stitch,49.8,0.0,-8.1,,,5781.3,28348,resynthesized slice of 24451 cells; 15 of 15 checks pass
place-top-4,2026-12-19,f26a0f9,vrf_top,5_stitch,4.2,0.0,-7.6,,,4097.0,30448,resynthesized top of 12225 cells; worst are write-back ports to slice pins; 17 of 17 checks pass
place-slice-4,2026-12-19,2ac3131,vrf_slice,5_stitch,53.9,0.0,-8.1,,,5936.5,29392,115 spare groups (2.65%) on a 14.1 um grid and on the chains; row reach 14.3 um; 17 of 17 checks pass
place-top-5,2026-12-19,2ac3131,vrf_top,5_stitch,8.3,0.0,-7.6,,,4509.9,33599,245 spare groups (7.45%) for the 25 um reach over the sparse top; worst path the register-port replay counter; 19 of 19 checks pass
flat-placed-ss,2026-12-20,a5d7628,vrf_top,flat 5_stitch,1.1,0.0,-7.4,,,,158491,both levels flat at SS on estimated parasitics with ideal clocks; slice placed 01:07; port clock arrival not measured
flat-placed-ff,2026-12-20,a5d7628,vrf_top,flat 5_stitch,222.8,0.0,-9.6,,,,158491,both levels flat at FF on estimated parasitics with ideal clocks; setup not judged at FF
route-slice-channels,2026-12-20,4fc5fe4,vrf_slice,trial global route,50.5,0.0,,184,,,,25% density blockage over each channel's read-data part and mouth during global placement; 902 tracks before; wider channels and a full-height blockage overflowed by over 5000
route-slice-u48,2026-12-20,4fc5fe4,vrf_slice,9_groute,-29.0,,4.7,1525,,,,clock tree and hold at 48%: 13530 hold buffers; not kept
route-slice-regroup,2026-12-20,4fc5fe4,vrf_slice,9_groute,41.6,0.0,9.0,324,,,,44% with scan chains regrouped by leaf net nearest flop first: hops between leaves 9896 to 1420 and hold buffers 13140 to 5126
route-slice-1,2026-12-20,9eba4d3,vrf_slice,12_finish,44.0,0.0,9.3,957,0,7327,41300,routed with 0 router violations on a newer netlist; hold +29.7 SS and +9.3 FF on extracted wires after an ECO of 815 hold buffers; port buffers on every port
route-top-1,2026-12-20,9eba4d3,vrf_top,12_finish,24.3,0.0,7.5,220,0,4880,37900,routed on the slice's final views with 0 router violations; hold +31.9 SS and +7.5 FF; slice clocks within 23 ps of the top's mean at SS and FF
signoff-slice-1,2026-12-20,adf4bf3,vrf_slice,signoff,82.4,,8.3,,0,7221.9,,whole run SIGNOFF FAIL: mutants 83.3% against 85% the one real miss; every other failing check only has its stale pending row; IR 0.46% against 0.5%; DRC 0; clock skew 34.5 ps; port skew 16.0 ps
route-top-2,2026-12-20,655949e,vrf_top,12_finish,14.9,0.0,11.7,225,0,,,scan_mode net repaired with its case analysis lifted; 0 router violations; hold +33.9 SS; partial sign-off on route-top-1 showed shift-mode rst_n recovery at -72.8 ps from the constraints
route-top-3,2026-12-20,8694e81,vrf_top,12_finish,-87.5,,6.6,,0,,,rebuilt after the crossing bounds took each mode's core period; the register-port counters' 32-bit ripple (u_reg_port.ldsd_wait_count_q[0] to [31]) missed setup by 87.5 ps behind a launch flop with 360 ps slew; not kept
route-top-4,2026-12-20,9e22c13,vrf_top,12_finish,24.6,0.0,9.4,109,0,,,event counters with a split carry; 0 router violations and 0 antenna violations; hold +26.3 ps SS and +9.4 ps FF
flat-signoff-ss,2026-12-20,9e22c13,vrf_top,flat final,8.2,0.0,26.8,,,,,both levels' sign-off netlists and SPEF at SS; slice port registers 14.4 to 34.1 ps off the top's mean (u_slice1 30.3 and u_slice3 34.1 over the 30 ps limit)
flat-signoff-ff,2026-12-20,9e22c13,vrf_top,flat final,232.6,-28.9,-6.3,,,,,"both levels' sign-off netlists and SPEF at FF; hold -6.3 ps inside the slices, which time +8.3 ps alone"
own-checks-final,2026-12-20,9e22c13,vrf_top,own checks,,,,,,,,scan shift 8 of 8 slice chains and 36 of 36 top chains on sign-off's routed netlists; four-state reset test clean at both levels
route-slice-u48b,2026-12-20,abf2889,vrf_slice,12_finish,51.6,0.0,10.8,1149,0,,,48% start and 3.0% spares set on the command line; chains regrouped by leaf; the router's own extraction; 0 router and antenna violations
route-slice-48a,2026-12-20,0de0f5a,vrf_slice,12_finish,27.5,0.0,5.1,1411,0,,,48% with sign-off's extraction and M5 straps every 5.4 um; sign-off ir 0.71% VDD and 0.80% VSS against 0.5%; electrical slew at 55 SE pins; not kept
route-slice-u48g,2026-12-20,0de0f5a,vrf_slice,12_finish,43.4,0.0,10.2,1239,0,,,as 48a with M5 straps every 2.7 um; sign-off ir 0.24% and 0.22%; electrical slew at 13 SE pins
route-slice-u44,2026-12-20,0de0f5a,vrf_slice,12_finish,59.4,0.0,11.3,940,0,,,as 48a at 44%; sign-off ir 0.44% and 0.48%; electrical slew at 16 SE pins; not kept
route-top-5a,2026-12-20,0de0f5a,vrf_top,12_finish,-5.8,,7.5,,0,,,on the slice of run 48a; vmem_addr[17] to a vector-memory entry register missed setup on extracted wires; the ECO then repaired hold only
route-slice-2,2026-12-20,a2cafbe,vrf_slice,12_finish,37.2,0.0,10.6,531,0,,,"48% start (48.7% by the targets check); M5 straps every 2.7 um; scan-enable tree split by 30 um bins; test-mode slews repaired in the ECO; 6,175 hold buffers"
route-top-5,2026-12-20,7f414d8,vrf_top,12_finish,34.2,0.0,7.9,98,0,,40953,"on the views of route-slice-2; setup repaired in the ECO; 8,000 to 9,000 hold buffers, most at the slice inputs; 0 router and antenna violations"
flat-final-ss,2026-12-20,7f414d8,vrf_top,flat final,39.6,0.0,30.4,,,,202181,both levels' final netlists and flow SPEF (sign-off's extraction) at SS; slice port registers 17.1 to 21.5 ps off the top's mean
flat-final-ff,2026-12-20,7f414d8,vrf_top,flat final,234.7,0.0,7.2,,,,202181,both levels' final netlists and flow SPEF at FF; port registers 14.9 to 17.4 ps off the top's mean
own-checks-final-2,2026-12-20,7f414d8,vrf_top,own checks,,,,,,,,"scan shift 8 of 8 and 36 of 36 chains and four-state reset clean on the routed netlists; targets 7 of 9 (top spare share 3.81%, placed instances 202,181)"
signoff-slice-3,2026-12-20,7f414d8,vrf_slice,signoff,73.5,,10.3,,0,7073.3,40307,whole run SIGNOFF PASS with --record; IR 0.23%; power 102.9 mW; mutants 28 of 30 and 20 of 20; coverage 100% lines and branches
signoff-top-2,2026-12-20,7f414d8,vrf_top,signoff,34.5,,8.0,,11354,4621.6,40953,"whole run SIGNOFF FAIL with --record: 27 checks pass (crossings and levels included); ir fails (2111.5% VDD, 8.10% VSS) and drc fails three grid rules (V6 spacing, M6 and M7 maximum width); power 520.1 mW"
signoff-slice-4,2026-12-20,ab6cecc,vrf_slice,signoff,73.5,,10.3,,0,7073.3,40307,whole run on a new machine of the layout of route-slice-2 rebuilt from a clean build folder: SIGNOFF PASS in 22 min at -j 6 with the same figures as signoff-slice-3
route-top-6,2026-12-20,cf1fae1,vrf_top,12_finish,31.2,0.0,11.0,19,0,,,grid of M7 straps over the slices and M8 1.92 um and M9 3.0 um every 10.8 um; own grid-drop 1.14% VDD and 1.09% VSS against 1.5%
ir-top-a,2026-12-20,ab6cecc,vrf_top,signoff ir,,,,,,,,M7 straps over the slices with M8 1.6 um every 10.8 um and M9 1.6 um every 21.6 um: drop 4.76% VDD (u_slice2) and 5.66% VSS (u_slice3); the solver draws each slice's current at its centre column
ir-top-b,2026-12-20,cf1fae1,vrf_top,signoff ir,,,,,,,,M8 1.8 um and M9 2.0 um every 10.8 um with bumps spread over the die: 3.94% VDD (u_slice1) and 3.82% VSS (u_slice0); own grid-drop 1.48% on the same layout
drc-top-b,2026-12-20,cf1fae1,vrf_top,signoff drc,,,,,0,,,deck on 370 of 1850 windows in 47 min: V6.S.1-2-3 and M6.W.2 and M7.W.2 gone; M8.S.6 and M8.S.8 between pdngen's two narrowed band straps among the 18 classes that stock blocks break
route-top-7,2026-12-20,dcf7c7b,vrf_top,6_check,,,,,,,,diamond spare lattice: 133 groups but spare reach 34.2 um at the die's north-west corner; the lattice's first and last rows then moved onto the core edges
route-top-9,2026-12-20,dcf7c7b,vrf_top,6_check,,,,,,,,diamond lattice of 23 um with rows on the core edges and a hole pass: 160 groups (share 3.79% of the cell area at the check) and reach still 25.3 um
route-top-10,2026-12-20,dcf7c7b,vrf_top,6_check,,,,,,,,"reach 25.3 um between SRAM columns, where points moved off the keep-outs leave holes; the hole pass sampled every fourth row segment rather than every fourth row height, and missed them"
route-slice-3,2026-12-20,91ac6f9,vrf_slice,12_finish,56.0,0.0,5.1,1428,0,6948,36732,"hold plan: SRAMs one tree buffer ahead, 30 ps input hold budget, hold repair only at ends that miss: 2,365 hold buffers against 6,072"
route-top-11,2026-12-20,91ac6f9,vrf_top,12_finish,16.2,0.0,5.0,,0,,,"hold plan on the views of route-slice-3: 2,294 hold buffers against 11,811; top spare share 3.45% with a NOR4 in each group"
route-top-12,2026-12-20,842f9a6,vrf_top,12_finish,0.7,0.0,5.1,,0,4554,34957,"one whole M8 strap in the band under the slices; six-cell spare groups (2.73%, reach 23.3 um); the ECO's hold repair took setup from +12.6 to +0.7 ps"
route-top-13,2026-12-20,a3a7bfc,vrf_top,12_finish,12.6,0.0,5.1,,0,4554,34957,the ECO's hold repair keeps the 10 ps setup margin
flat-final-ff-2,2026-12-20,a3a7bfc,vrf_top,flat final,216.6,0.0,-2.2,,,,181885,"flat hold misses by 2.2 ps (TNS -22.1) at vmem_addr inputs to vector-memory entry registers: the flat mean of all registers lies about 7 ps from the top's own, against which the top held them to 5 ps"
route-top-14,2026-12-20,15faca2,vrf_top,12_finish,10.5,0.0,10.1,,0,,,"the top keeps 10 ps of hold in hand (the slice 5 ps): 3,574 hold buffers"
flat-final-ff-3,2026-12-20,15faca2,vrf_top,flat final,216.6,0.0,0.2,,,,,flat hold passes at FF (+0.2 ps) and SS (+7.1 ps); setup +38.2 ps at SS
groute-slice-pins,2026-12-20,e6ea549,vrf_slice,9_groute,33.5,0.0,4.3,2132,,,,trial: banks 1 and 2 shifted 0.432 um so their pin gcells lie at least 72% in the channel; seeds 2 and 3 gave 1014 and 2091; not kept
groute-slice-write,2026-12-20,e6ea549,vrf_slice,9_groute,37.0,0.0,5.1,1802,,,,trial: write part and north mouth of each channel at 35% placement density; overflow moved to the south band; seeds 2 and 3 gave 1566 and 1835; not kept
route-slice-4,2026-12-20,b33a4bf,vrf_slice,12_finish,61.7,0.0,5.1,22,0,,,global route keeps 15% of M3 to M6 and 25% of M2; setup +37.6 ps and hold +5.4 ps at FF at global route; 0 router violations; seeds 2 and 3 gave 190 and 25
mutants-top-rerun,2026-12-20,a36e95b,vrf_top,mutants,,,,,,,,--only mutants -j 4 (403 s) with the bank case of 6a7eb3e: 30 of 30 and 19 of 20 caught; vmem_port store term proved equivalent by sign-off; survivor replay counter 0 carry (fails the replay_carry run outside the lists)
mutants-slice-rerun,2026-12-20,a36e95b,vrf_slice,mutants,,,,,,,,--only mutants -j 4 (98 s): 28 of 30 and 20 of 20; survivors entry clock and bypass bit proved equal at the ports (make mutant-proofs)
signoff-release-1-slice,2026-12-20,048b809,vrf_slice,signoff,90.2,,5.2,22,0,6857.5,36763,"make signoff from a fresh clone with an empty build folder, --record: SIGNOFF PASS; IR 0.27%; power 103.6 mW; mutants 28 of 30 and 20 of 20; coverage 100% and 100%"
signoff-release-1-top,2026-12-20,048b809,vrf_top,signoff,15.2,,8.7,36,0,4131.8,34601,"same run: SIGNOFF OPEN, 28 passed, ir open: VDD 42.9% at a port buffer in the band under the slices (one whole VSS M8 strap there), VSS 3.28% at u_slice2; power 517.3 mW; mutants 30 of 30 and 19 of 20"
own-checks-release-1,2026-12-20,048b809,vrf_top,own checks,11.4,0.0,5.1,,,,181653,"same build: scan shift 8 and 36 chains, reset clean, flat timing pass (hold +5.1 ps FF), targets 8 of 9 (placed instances), grid-drop 1.22% VDD and 1.06% VSS"
ir-top-c,2026-12-20,f835040,vrf_top,signoff ir,,,,,,,,"not used: the band's VDD read right (worst VDD node an LDS SRAM, 9.65 mV) but the slices drew no current, since this build folder's slice run was of another slice GDS"
eco-a1-slice-1,2026-12-20,0cf8424,vrf_slice,A1 ECO,6.2,0,5.0,,0,6845.7,36732,registered bank priority: 57 spare gates and 1 flop in 17 groups against under 25 gates; proved equal to the A1 sources; sign-off frozen equiv placement routing PASS; no difference below M1
eco-a1-top-1,2026-12-20,0cf8424,vrf_top,A1 ECO,-1285.3,-16001.6,4.9,,0,4103.9,34557,conflict flag: 137 spare gates and 1 flop in 59 groups against about 10; -51.7 ps at u_slice*/wb_valid from the A1 slice views alone; proved equal; sign-off frozen equiv placement routing PASS; no difference below M1
ir-top-d,2026-12-20,f835040,vrf_top,signoff ir,,,,,,,,"the release run's build with the band's two M8 straps restored, on the slice run of the same slice GDS: 2.66% VDD and 2.80% VSS, worst at the slices' centres; the band's 301 mV gone"
eco-a1-slice-2,2026-12-20,f1ebf7c,vrf_slice,A1 ECO,61.7,0,5.1,,0,,,busy count in the map's shape (sources of f1ebf7c without the written form): 34 spare gates and 1 flop; 71 nets rerouted
eco-a1-slice-3,2026-12-20,4d4bbae,vrf_slice,A1 ECO,60.7,0,5.1,,0,,,and the map as a written form: 23 spare gates and 1 flop in 8 groups; patch setup +153.4 ps; 53 nets rerouted
eco-a1-slice-4,2026-12-20,4d4bbae,vrf_slice,A1 ECO,61.5,0,5.1,,0,,,and the new flop drawn to its D driver: 23 spare gates (at most 24) and 1 flop; patch setup +189.9 ps; proved equal to the A1 sources; no difference below M1
eco-a1-top-2,2026-12-20,f1ebf7c,vrf_top,A1 ECO,-559.5,,9.8,,0,,,set term per bank without kept nets: 90 spare gates and 1 flop in 31 groups; 213 nets rerouted
eco-a1-top-3,2026-12-20,f1ebf7c,vrf_top,A1 ECO,-178.8,,10.1,,0,,,per-bank vectors kept: 37 spare gates and 1 flop in 20 groups; 104 nets rerouted
eco-a1-top-4,2026-12-20,4d4bbae,vrf_top,A1 ECO,-179.0,-270.1,10.0,,0,,,and the new flop drawn to its D driver: 37 spare gates (about 10) and 1 flop in 21 groups; setup misses on the set term (head_access) and on the clear term; no difference below M1
signoff-release-2-slice,2026-12-20,ee3105a,vrf_slice,signoff,90.2,,5.2,22,0,6857.5,36763,"make signoff from a fresh clone with an empty build folder, --record: SIGNOFF PASS; IR 0.27%; power 103.6 mW; mutants 28 of 30 and 20 of 20; coverage 100% and 100%"
signoff-release-2-top,2026-12-20,ee3105a,vrf_top,signoff,21.8,,10.1,30,0,4051.8,34657,"same run, top grid mended (f835040): SIGNOFF OPEN, 28 passed, ir open (tool row): VDD 2.66% and VSS 2.80% at the slices' centres; power 517.1 mW; mutants 30 of 30 and 19 of 20; own checks 8 of 9 targets (placed instances 181,709), grid-drop 1.15% and 1.10%, flat setup +16.6 ps"
a1-release-2-slice,2026-12-20,7722ee9,vrf_slice_a1,signoff,61.8,,5.2,,0,6857.5,36763,"make a1-signoff in the build folder of signoff-release-2, --record: SIGNOFF FAIL on design alone (bench list of 14 runs against 12); 23 spare gates; IR 0.27%; power 103.6 mW; mutants 27 of 30 and 18 of 20; coverage 100% and 100%"
a1-release-2-top,2026-12-20,7722ee9,vrf_top_a1,signoff,-179.7,,10.1,,0,4051.8,34657,"same run: SIGNOFF FAIL on design, electrical (slew 0.376 ns on 7 pins of the flag's spare gates) and levels; open: ir (tool, 2.80%) and slack (conflict flag); 37 spare gates; power 517.1 mW; mutants 30 of 30 and 18 of 20"
a1-groups-slice,2026-12-20,240d304,vrf_slice_a1,signoff groups,,,,,,,,design bench coverage mutants gatesim alone on the databases of eco-a1-slice-4 with the 12-run list: all pass; mutants 27 of 30 and 18 of 20
a1-groups-top,2026-12-20,240d304,vrf_top_a1,signoff groups,,,,,,,,design bench coverage mutants gatesim alone on the databases of eco-a1-top-4 with the 12-run list: all pass; mutants 30 of 30 and 18 of 20; coverage 100% and 98.6%
eco-a1-top-5,2026-12-20,7816b05,vrf_top,A1 ECO,-92.6,,7.6,,0,,,lane forms with the clear decoded at one gate: 36 spare gates and 1 flop; slew up to 0.418 ns on 6 pins at the register port's AND4x1; working tree before 7816b05
eco-a1-top-6,2026-12-20,7816b05,vrf_top,A1 ECO,0.1,,10.1,,0,,,address_q[7:4] decoded beside their registers: 36 gates; flag paths +91.2 ps; A0 paths into u_vmem.open_lanes_q at +0.1 ps from tap loads; working tree before 7816b05
eco-a1-top-7,2026-12-20,7816b05,vrf_top,A1 ECO,-9.9,,9.9,,0,,,buffered lane taps and lane_ready through spare inverters: 41 gates; 9.8 fF on lane 4's INVx1; working tree before 7816b05
eco-a1-top-8,2026-12-20,7816b05,vrf_top,A1 ECO,-9.9,,9.9,,0,,,and gates that read only A0 nets drawn to their drivers: 41 gates; no spare choice changed at the crossbar; working tree before 7816b05
eco-a1-top-9,2026-12-20,7816b05,vrf_top,A1 ECO,8.5,,9.9,,0,,,complements for lanes 4 to 7 and an off-path copy for lane 3: 37 spare gates (about 10) and 1 flop in 24 groups; flag paths +86.0 ps; no slew or capacitance violation; 90 nets rerouted
eco-a1-slice-5,2026-12-20,7816b05,vrf_slice,A1 ECO,62.2,,5.1,,0,,,tap gates drawn to their drivers: 23 spare gates and 1 flop in 8 groups; patch +186.1 ps; 53 nets rerouted
a1-flag-groups,2026-12-20,7816b05,vrf_top_a1,signoff groups,8.9,,10.1,,,,,slack electrical frozen alone on the databases of eco-a1-top-9: all items pass but the two open-list rows that nothing failed under any more (removed since); worst slew 0.241 ns at SS; frozen 8 of 8
a1-slice-mutants-4,2026-12-21,a19b6f3,vrf_slice_a1,signoff groups,,,,,,,,mutants alone on the A1 sources with the one-entry priority case in every write-buffer bank: all 28 of 30 (survivor 23 of run signoff-release-3 now caught by a1_cases; 2 and 9 survive as in the A0 draws); control 20 of 20
signoff-release-3,2026-12-21,3f6924c,both,make signoff,21.8,,10.1,,0,,181709,"fresh clone with an empty build folder at 3f6924c (A0 part, 2 h 23 min) moved to 27fa7b2 for the A1 part (A1 sources and ECO only): vrf_slice PASS; vrf_top OPEN (ir tool row 2.66%/2.80%); vrf_slice_a1 PASS (setup +61.8 ps); vrf_top_a1 OPEN (ir tool row; setup +8.9 ps, hold +10.1 ps, mutants 30/30 and 19/20); A0 layouts equal to signoff-release-2"
ir-split,2026-12-21,7b52964,vrf_top,signoff ir,,,,,,,,signoff-release-3's layouts with the slice abstract's M6 supply straps given as 10.8 um segments between the top's M7 crossings: 1.39% VDD (u_lds_bank8) and 1.35% VSS (u_lds_bank5) against 1.5%; slices' nodes 2.3 to 2.7 mV; whole straps had read 2.66% and 2.80%
place-top-deferred,2026-12-21,1a7f111,vrf_top,clock tree,-167.1,-1264.8,-80.2,,,,47315,trial not taken: global_placement -keep_resize_below_overflow 0; the repairs after placement put in nearly as many buffers (14536 against 14784) and TNS fell from -245.0 ps
cts-slice-slew,2026-12-21,1a7f111,vrf_slice,clock tree,-37.2,0,-21.6,,,,39862,"trial not taken: set_max_transition 60 -clock_path in the tree stage, leaves aim at 46.2 ps; tree 1325 cells against 1412, hold buffers 2097 against 2186; 816 fewer cells over the block (0.45%)"
groute-top-15,2026-12-21,1a7f111,vrf_top,global route,10.8,0,10.0,6,,,,trial not taken: global route and repairs of the released top with 15% of M3 to M6 kept in hand as in the slice; overflow 30 to 6 tracks (all at the mouth of the channel between u_slice1 and u_slice2)
signoff-release-4,2026-12-21,943feb1,both,make signoff,8.9,,10.1,,0,,181709,"fresh clone with an empty build folder at 943feb1, A0 and A1 levels signed off side by side, 3 h 48 min at -j 6 each: vrf_slice PASS, vrf_top PASS (ir 1.39% VDD and 1.35% VSS on the segmented slice abstract), vrf_slice_a1 PASS (mutants 28/30), vrf_top_a1 PASS (setup +8.9 ps, hold +10.1 ps); own checks pass but placed instances; A1 checks pass but the top's 37 spare gates; layouts equal to signoff-release-3"
eco-procs,2026-12-21,415f3c3,both,A1 ECO and A0 stages 1 to 12,8.5,,5.1,,0,,,"shared flow procedures (route_steps.tcl, setup.tcl): A1 of both levels rebuilt on release 4's A0 copy in 7 min 53 s and A0 of both levels rerun from the floorplan in 5 min 25 s; every A1 and A0 DEF equal to signoff-release-4 byte for byte, netlists and LEFs equal, GDS equal but for dates, ECO summary lines equal; setup and hold are the ECO's own (top setup, slice hold at FF)"
own-checks-a1-1,2026-12-21,4d5653e,vrf_top_a1,own checks,8.5,0.0,5.1,,,,,"A1 own checks on the release-4 results (sign-off's A1 netlists and SPEF): scan 8 of 8 slice and 36 of 36 top chains; xprop pass, u_arbiter.write_first_q (slice and each slice of the top) and u_reg_port.conflict_flag_q 0 at reset release and never unknown; flat setup +8.5 ps at SS (A0 +16.6, lane 6's OR5x1 tapped by spare_141_3_AOI22x1), hold +9.0 ps at SS and +5.1 ps at FF, port registers within 27.4 ps of the top's mean; every A1 bad input fails; A0 own checks unchanged"
drop-path-release-4,2026-12-21,b66b290,both,drop path,,,,,,,,"own check drop-path on signoff-release-4's ir outputs: top node 2.74 mV VDD (u_slice0) and 2.79 mV VSS (u_slice3), M6 span 1.70 and 1.75 mV, slice 1.87 and 1.65 mV, sum 0.90% VDD and 0.88% VSS against 2%; the one-node model understates by at most 7.2 mV, giving 1.93% and 1.92%, with the top's part 1.66% and 1.68% against its 1.5% share; 18 s"
route-top-band,2026-12-21,4703cd4,vrf_top,finish,22.5,,10.0,27,0,,,"top rerun from its grid stage with one 0.48 um M8 strap of each net in the band under the slices; hold +21.0 ps at SS and +10.0 ps at FF, FF setup +218.5 ps; overflow 27 tracks at global route"
ir-band,2026-12-21,4703cd4,vrf_top,signoff ir,,,,,,,,"ir alone on route-top-band in 991 s: 1.38% VDD (9.65 mV, u_lds_bank8) and 1.34% VSS (9.36 mV, u_lds_bank5); the band's about 6150 cells (y under 5.4 um) read 2.87 mV VDD and 2.37 mV VSS, which a whole run does not repeat (signoff-release-5 on the same layout: 5.13 and 4.65 mV)"
eco-a1-top-10a,2026-12-21,4703cd4,vrf_top,A1 ECO,-16.7,,,,,,,"flag map with S1 moved to net20673 on route-top-band: 37 gates; missed setup through the tap on lane 3's copy of lane_ready; not kept"
eco-a1-top-10,2026-12-21,f464968,vrf_top,A1 ECO,19.4,,10.0,,0,,,"lane 3 from the A0 complement _03518_: 36 spare gates and 1 flop in 24 groups, 89 nets rerouted, no router violation, wiring fault or antenna violation; patch paths +32.9 ps at SS"
mutants-a1-flag-top,2026-12-21,4f62247,vrf_top_a1,mutants,,,,,,,,"--only mutants -j 2 (2352 s) with the conflict flag model judging STATUS in the A1 random runs: 30 of 30 and 19 of 20 caught (1 proved equivalent, 3 set aside); survivor 100 replay counter 0 carry as before"
mutants-a1-flag-slice,2026-12-21,4f62247,vrf_slice_a1,mutants,,,,,,,,"--only mutants -j 2 (1850 s), same bench: 28 of 30 and 20 of 20; survivors 2 and 9 as in the A0 draws (proved equal at the ports)"
tb-a1-top,2026-12-21,8dd6313,vrf_top_a1,signoff bench coverage,,,,,,,,"--only bench,coverage -j 2 (2626 s) with the conflict flag model: 12 of 12 A1 runs pass, throughput 4007 cycles, lines 100% (576 of 576), branches 98.6% (140 of 142)"
signoff-release-5,2026-12-21,addf2e1,both,make signoff,23.8,,10.0,,0,4214.8,183432,"fresh clone with an empty build folder, THREADS=6, 12:32 to 17:55: vrf_slice PASS, vrf_slice_a1 PASS, vrf_top FAIL on record alone (cell area 4214.8 against 4051.8 recorded, 2% allowed), vrf_top_a1 killed by the out-of-memory killer after 29 checks passed while side runs took memory; own checks pass but targets (top hold buffers 3598 against 2800 planned); A1 own checks pass; A1 checks stopped by hand"
own-checks-release-5,2026-12-21,addf2e1,both,own checks,21.6,,5.1,,,,183432,"side run of make own-checks and own-checks-a1 on signoff-release-5's results in a linked build folder: the same lines as the release's own checks; A1 flat setup +18.5 ps at SS; top hold classes: 2412 from input ports, 439 at slice inputs, 577 on slice outputs that need none"
layout-top-base,2026-12-22,76fdc1b,vrf_top,final,22.5,0.0,10.0,,,,,"flow and RTL of release 1.2 built again in a build folder of its own: 3,581 hold buffers; flat setup +21.6 ps at SS, hold +9.0 ps SS and +5.1 ps FF; repeats signoff-release-5 within 1.3 ps"
layout-top-mend1,2026-12-22,a8cc61a,vrf_top,final,10.7,,10.0,,,,,"mended RTL on the flow of release 1.2 (the same layout as at ae4da60): 9,214 hold buffers, 6,045 of them at global route on outputs that met; 10 slew misses at the final extraction; flat setup -25.8 ps and hold -5.3 ps at SS, slice port registers 39.1 ps off the mean; not kept"
layout-top-mend2,2026-12-22,a8cc61a+trial,vrf_top,final,-7.9,-7.9,10.0,,,,,"trial: budgets' reference register picked again at global route and after the tree's wires: 4,952 hold buffers; slices 42.9 ps early at SS; flat setup -21.2 ps; not kept"
layout-top-mend3,2026-12-22,a8cc61a+trial,vrf_top,final,-0.1,,10.1,,,,,"trial: and slice clock delay aimed at the middle of the port registers: 4,802 hold buffers; flat setup -8.1 ps, slices 44.3 ps off; not kept"
layout-top-mend4,2026-12-22,7401504,vrf_top,final,11.2,,2.0,,,,,"middle aimed 20 ps after the estimated mean: 4,671 hold buffers, flat setup -5.6 ps at SS, slices within 25.2 ps; 23 slew misses at the final extraction (up to 709 ps); not kept"
layout-top-mend5,2026-12-22,224bc22,vrf_top,final,13.6,,6.6,12,0,,,"slew and capacitance repair after the tree (100 misses at the top, 31 at the slice): 3,409 hold buffers, no slew miss; flat setup +5.1 ps, hold +7.2 ps SS and +4.8 ps FF, slices within 21.3 ps; slice +52.2 ps setup, 2,307 hold buffers"
eco-a1-mend5,2026-12-22,224bc22,vrf_top,A1 ECO,-28.1,-9.9,6.9,,0,,,"maps carried by eco/retap_map.py; flag set term over spare groups up to 606 um apart, patch -28.1 ps at SS; slice patch +201.9 ps, slice +44.7 ps; not kept"
eco-a1-mend5-swap,2026-12-22,224bc22+trial,vrf_top,A1 ECO,-4.2,,6.8,,0,,,"trial: spare swaps at both levels: top patch +26.6 ps, but the A1 slice views cost the top 8.8 ps (-4.5 ps before the ECO); slice +35.9 ps; not kept"
eco-a1-mend5-top,2026-12-22,6c4fb7c,vrf_top,A1 ECO,4.6,,6.8,,0,,,"spare swaps at the top alone (--swap-spares): patch +26.6 ps, A1 top +4.6 ps at SS, 0 router violations; slice as eco-a1-mend5"
signoff-release-6,2026-12-22,c5a5155,both,make signoff,10.2,,5.9,8,0,4187.4,182485,"make signoff from a fresh clone of 6c4fb7c (01:44), stopped twice for flow faults and resumed in the same folder at f3d3db2 and c5a5155; vrf_slice PASS, vrf_slice_a1 PASS, vrf_top PASS (setup +10.2 ps, hold +5.9 ps, 517.5 mW, IR 1.39%), vrf_top_a1 FAIL on levels alone (its slice GDS written again after its sign-off; setup +1.1 ps); own checks fail flat setup at SS (-6.9 ps A0, -5.8 ps A1), u_slice3 port registers 31.9 ps off, top hold buffers 4208 against 2800"
signoff-release-7,2026-12-22,3bc30d7,both,make signoff,12.4,,10.4,,0,,182589,"all four levels SIGNOFF PASS; A1 top setup +1.1 ps with the wb_valid layout budget; own checks: flat setup +10.1 ps A0 and +1.0 ps A1, hold +7.2 ps SS and +5.3 ps FF; u_slice3 port registers 33.2 ps off (FAIL); top hold buffers over plan (FAIL)"
port-clock-base,2026-12-22,3bc30d7,vrf_top,final (flow),10.1,,10.2,,0,,,"3bc30d7 built again; flat timing on the flow's final views: u_slice3 port registers 33.1 ps off the top's mean at SS (FAIL), others within 26.8 ps; slice latency file 290.7 to 313.6 ps at SS, with the slice port driver's delay"
port-clock-1,2026-12-22,ac6559d,vrf_top,final (flow),11.8,,10.2,,0,,,"latency read from the slice clock pin (267.1 to 290.1 ps at SS), tree aim 10 ps before the estimated mean: flat ports within 22.7 ps at SS and 16.1 ps at FF, flat setup +8.7 ps; A1 top -5.4 ps after its reroute (flag AOI22 36 um from an OR5x1 tap, A0 path +45.8 ps)"
port-clock-1-side,2026-12-22,ac6559d+trial,vrf_top,A1 ECO,-16.5,,9.0,,0,,,"trial, not kept: wires from tapped nets with under 100 ps of A0 slack weigh 16 in the spare choice; 14 of 21 taps qualified, the flag's patch fell to -16.5 ps"
port-clock-2,2026-12-22,4b0c986,vrf_top,final (flow),9.6,,10.0,,0,,180426,"60 ps more setup uncertainty in the layout at the registers behind the flag's lane terms, stage signatures hash the constraints: flat ports within 20.9 ps at SS and 21.5 ps at FF, flat setup +5.5 ps; A1 top ECO +10.7 ps (patch +98.6 ps), 88 nets rerouted; top hold buffers 2,491"
signoff-release-8,2026-12-22,4b0c986,both,make signoff,8.2,,10.0,,0,,180426,"make signoff from a fresh clone (16:43 to 19:44): all four levels SIGNOFF PASS (A1 top setup +9.2 ps, hold +9.4 ps); own checks pass: flat setup +5.5 ps A0 and +6.5 ps A1, hold +7.2 ps SS and +5.3 ps FF, slice port registers within 20.9 ps SS and 21.5 ps FF, targets 9 of 9 (top hold buffers 2,491); A1 checks pass, both A1 netlists equivalent"
