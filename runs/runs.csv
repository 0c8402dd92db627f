run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-slice-slots2,2026-12-19,41d2a50,vrf_slice,synthesis,107,0,,,,4796.6,26615,STAGE_SLOTS=2 (chosen); slack is the synthesis estimate with ideal clocks; proved equal to the RTL
synth-slice-slots3,2026-12-19,41d2a50,vrf_slice,synthesis,106,0,,,,5898.5,30765,STAGE_SLOTS=3 for the slot count only; not used
