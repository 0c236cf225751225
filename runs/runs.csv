run,date,commit,level,stage,contexts,cells,flops,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r001,2026-12-23,9f279eb,fhr_port_south,synthesis,32,29813,13105,,,,,,,trial synthesis at the slow corner
r001,2026-12-23,9f279eb,fhr_port_south,synthesis,28,27894,11841,,,,,,,trial synthesis at the slow corner
r001,2026-12-23,9f279eb,fhr_port_south,synthesis,26,26729,11209,,,,,,,trial synthesis at the slow corner
r001,2026-12-23,9f279eb,fhr_port_south,synthesis,25,26266,10893,,,,,,,chosen: nearest 26000
r001,2026-12-23,9f279eb,fhr_port_south,synthesis,24,25251,10577,,,,,,,trial synthesis at the slow corner
r002,2026-12-23,ff0b6cb,fhr_port_south,detailed placement,25,27708,10766,0.0449,0.000,0.0177,0.0996,,9851,ideal clocks; SS with 5% derates and uncertainty
r002,2026-12-23,ff0b6cb,fhr_port_west,detailed placement,25,27708,10766,0.0505,0.000,0.0145,0.0961,,9851,ideal clocks; SS with 5% derates and uncertainty
r003,2026-12-23,9fce0a2,fhr_top,detailed placement,25,70794,18243,-0.0549,-0.850,0.0144,0.0968,,282231,partition views with the reset arcs as first written (test bypass); reset to partitions -0.1205 ns; ideal clocks; SS with 5% derates and uncertainty
r003,2026-12-23,9fce0a2,fhr_top,detailed placement,25,71909,18243,0.0248,0.000,0.0311,0.0992,,282231,run A: partition views with functional reset arcs; top RTL of 61c8561; ideal clocks; SS with 5% derates and uncertainty
r003,2026-12-23,668232a,fhr_top,detailed placement,25,74180,18339,0.0123,0.000,0.0301,0.0979,,286221,run B: four-lane link with one stage each way; ideal clocks; SS with 5% derates and uncertainty
r003,2026-12-23,781e41e,fhr_port_south,detailed placement,25,27731,10766,0.0571,0.000,0.0183,0.0995,,9851,partition RTL of 23c1e5f (initial credits 12); ideal clocks; SS with 5% derates and uncertainty
r003,2026-12-23,781e41e,fhr_port_west,detailed placement,25,27642,10766,0.0478,0.000,0.0160,0.0961,,9851,partition RTL of 23c1e5f (initial credits 12); ideal clocks; SS with 5% derates and uncertainty
r003,2026-12-23,781e41e,fhr_top,detailed placement,25,70689,16771,-0.0054,-0.005,0.0283,0.0990,,282231,run C: receive FIFO at 12 entries; one failing end (register read bus); ideal clocks; SS with 5% derates and uncertainty
r003,2026-12-23,8c879ae,fhr_top,detailed placement,25,72122,17219,-0.1775,-4.013,0.0155,0.0997,,282231,run D: complement registers and new bank priority; 81 ends miss from the release skid buffer through ECC to the stream registers; ideal clocks; SS with 5% derates and uncertainty
r004,2026-12-23,36ebba1,fhr_port_south,detailed placement,25,27648,10924,0.0653,0.000,0.0177,0.0988,,9851,synthesis 26242 cells; ideal clocks; SS with 5% derates and uncertainty
r004,2026-12-23,36ebba1,fhr_port_west,detailed placement,25,27694,10924,0.0569,0.000,0.0092,0.0948,,9851,synthesis 26242 cells; ideal clocks; SS with 5% derates and uncertainty
r004,2026-12-23,36ebba1,fhr_top,detailed placement,25,69857,17419,-0.2378,-128.932,0.0164,0.0960,,282231,correction on arrival from the banks: the half-row select and the long wire in one cycle with the decoder; 1410 buffer ends miss
r004,2026-12-23,c285bb4,fhr_top,detailed placement,25,69657,18027,0.0077,0.000,0.0101,0.0966,,282231,half row registered beside the bank pairs; core_clk met; scan_clk -50.3 ps on scan_en into the partitions' falling-edge flops (0.5% of 10 ns)
r005,2026-12-23,d7100e5,fhr_top,detailed placement,25,69064,18027,0.0807,0.000,0.0165,0.0983,,282231,link FREEs ahead of the reclaim at the free maps; every group met incl. scan_clk +56.0 ps; ideal clocks; SS with 5% derates and uncertainty
r007,2026-12-23,7a044fb,fhr_port_south,sign-off,25,37159,10924,0.0457,0.000,0.0101,,0,9856,routed and filled; extracted SS setup and FF hold from the sign-off; SIGNOFF PASS
r007,2026-12-23,7a044fb,fhr_port_west,sign-off,25,36642,10924,0.0595,0.000,0.0109,,0,9856,routed and filled; extracted SS setup and FF hold from the sign-off; SIGNOFF PASS
r007,2026-12-23,7a044fb,fhr_top_flat,flat timing,25,,,0.0130,0.000,0.0106,,,282231,both levels' netlists and parasitics; SS setup and FF hold over func and shift; every figure within its target
r007,2026-12-23,7a044fb,fhr_top,sign-off,25,55560,18033,0.0165,0.000,0.0127,,,282231,routed clean; run stopped in DRC; mutants 21 of 30 and constrained (scan_clk crossings) fail
r009,2026-12-23,7393458,fhr_port_south,sign-off,25,37159,10924,0.0457,0.000,0.0101,,0,9856,layout of r007; whole run on the bench of d0b1832; SIGNOFF PASS
r009,2026-12-23,7393458,fhr_port_west,sign-off,25,36642,10924,0.0595,0.000,0.0109,,0,9856,layout of r007; whole run on the bench of d0b1832; SIGNOFF PASS
r009,2026-12-23,7393458,fhr_top_flat,flat timing,25,,,0.0130,0.000,0.0106,,,282231,both levels' netlists and parasitics; every figure within its target
r009,2026-12-23,7393458,fhr_top,sign-off,25,55533,,0.0165,0.000,0.0127,,0,282231,crossings bounded; DRC on 769 of 3844 windows; SIGNOFF PASS
r010,2026-12-23,5e482f8,fhr_top_flat,flat timing,25,,,0.0062,0.000,0.0106,,,282231,SRAM clock pins fed by arrival and counted in the skew; top and block skew 69.9 ps; insertion 544.9 ps
r010,2026-12-23,5e482f8,fhr_top,sign-off slack electrical clocks,25,55533,,0.0163,0.000,0.0080,,,282231,timing groups only on the layout with the new SRAM clock feeds
r011,2026-12-24,f37148e,fhr_port_south,sign-off,25,37122,10893,0.0339,0.000,0.0114,,0,10137,closing run from a clean checkout; SIGNOFF PASS; DRC seeds 2 to 4 clean
r011,2026-12-24,f37148e,fhr_port_west,sign-off,25,37388,10893,0.0534,0.000,0.0106,,0,10137,closing run from a clean checkout; SIGNOFF PASS; DRC seeds 2 to 4 clean
r011,2026-12-24,f37148e,fhr_top_flat,flat timing,25,,,0.0010,0.000,0.0071,,,282231,every sink in the skew: 66.0 ps top and block; insertion 581.7 ps; every figure within its target
r011,2026-12-24,f37148e,fhr_top,sign-off,25,93364,,0.0242,0.000,0.0038,,0,282231,closing run; run again alone after running out of memory beside a DRC draw; IR at the bump sites; DRC on 769 of 3844 windows; SIGNOFF PASS
r012,2026-12-24,3071a37,fhr_port_south,sign-off,25,37122,10893,0.0339,0.000,0.0114,,0,10137,release 1.0 from a clean checkout; SIGNOFF PASS with the release bars; record within 2%; layout equal to r011
r012,2026-12-24,3071a37,fhr_port_west,sign-off,25,37388,10893,0.0534,0.000,0.0106,,0,10137,release 1.0 from a clean checkout; SIGNOFF PASS with the release bars; record within 2%; layout equal to r011
r012,2026-12-24,3071a37,fhr_top_flat,flat timing,25,,,0.0010,0.000,0.0071,,,282231,release 1.0; every figure equal to r011
r012,2026-12-24,3071a37,fhr_top,sign-off,25,93364,,0.0242,0.000,0.0038,,0,282231,release 1.0 from a clean checkout; SIGNOFF PASS with the release bars (31 checks); record within 2%; DRC on 769 of 3844 windows
r012,2026-12-24,3071a37,fhr_top,drc seed 2,25,,,,,,,0,282231,the top's DRC on the seed-2 draw of 769 of 3844 windows after the release run; PASS
r013,2026-12-24,cd5ae6e,fhr_port_south,sign-off slack,25,,,0.0446,0.000,0.0105,,,10571,layout trial of the release 1.1 RTL; job queue of 8; partition core 10350 um2 at 58% (was 9851); slack and electrical checks only
r013,2026-12-24,03c0378,fhr_top,sign-off slack,25,67956,,-0.0027,-0.003,0.0065,,,294283,layout trial; side 626.40 um at 52.33% (54.56% on the frozen 613.44 um); setup miss on u_port_7/cfg_ack behind the cfg bound that the flow did not see
r013,2026-12-24,c24f144,fhr_top,sign-off slack,25,70339,,-0.1023,-0.197,0.0068,,,294283,layout trial; the cfg bound written -from the partition pins dropped the view's clock-to-output arc in the flow; 4 endpoints miss
r013,2026-12-24,5f6be5b,fhr_top,sign-off slack,25,67838,,0.0197,0.000,0.0118,,,294283,layout trial; the cfg bound -through the partition pins; slack 36 of 36 and electrical pass; the closing run started from this state
r014,2026-12-24,a732817,fhr_port_south,sign-off,25,27468,,0.0446,0.000,0.0105,,0,10571,first closing run of release 1.1 from a clean checkout; SIGNOFF PASS (26 checks); mutant survivors 92 97 98
r014,2026-12-24,a732817,fhr_port_west,sign-off,25,27468,,0.0466,0.000,0.0112,,0,10571,first closing run of release 1.1; SIGNOFF PASS (26 checks); mutant survivors 92 97 98
r014,2026-12-24,a732817,fhr_top,sign-off,25,,,,,,,,294283,first closing run of release 1.1; rebuilt failed on the power sources of the frozen side (fixed in 447d0bb); the rest of the report lost with the machine
r014,2026-12-24,a732817,fhr_top_flat,flat timing,25,,,-0.0338,-0.136,0.0109,,,294283,insertion 637.0 ps over 595; setup misses on the scan-in bound into rx_fifo entry 1 (ports 0 to 3) and on m_axis_tready; hold 25.9 ps SS and 10.9 ps FF; top skew 72.7 ps
r015,2026-12-24,ab78159,fhr_port_south,sign-off,25,27468,,0.0581,0.000,0.0111,,0,10571,closing run of release 1.1; SIGNOFF PASS (26 checks); mutant survivors 97 98; power 7.37 mW; logs lost with the machine
r015,2026-12-24,ab78159,fhr_port_west,sign-off,25,27468,,0.0466,0.000,0.0112,,0,10571,closing run of release 1.1; SIGNOFF PASS (26 checks); mutant survivors 92 97 98; power 7.61 mW; logs lost with the machine
r015,2026-12-24,ab78159,fhr_top,sign-off,25,,,,,,,,294283,closing run of release 1.1; cut off by the machine's shutdown after 11 checks passed (bench 25 of 25); no verdict
r015,2026-12-24,ab78159,fhr_top_flat,flat timing,25,,,0.0370,0.000,0.0116,,,294283,own checks all passed; insertion 563.0 ps; top skew 77.8 ps; hold 21.2 ps SS and 11.6 ps FF
r016,2026-12-24,c04aa4f,fhr_port_south,sign-off,25,27468,,0.0581,0.000,0.0111,,0,10571,closing run of release 1.1 from a clean checkout; SIGNOFF PASS (26 checks); mutant survivors 97 98; power 7.37 mW; record written (21 figures)
r016,2026-12-24,c04aa4f,fhr_port_west,sign-off,25,27468,,0.0466,0.000,0.0112,,0,10571,closing run of release 1.1; SIGNOFF PASS (26 checks); mutant survivors 92 97 98; power 7.61 mW; record written (21 figures)
r016,2026-12-24,c04aa4f,fhr_top_flat,flat timing,25,,,0.0370,0.000,0.0107,,,294283,own checks: hold 21.2 ps SS and 11.6 ps FF functional; 10.7 ps FF shift; insertion 563.0 ps; top skew 77.8 ps; lanes setup 49.0 to 78.0 ps at SS; read-back 114 arcs; 0 misses
r016,2026-12-24,c04aa4f,fhr_port_south,drc draws,25,,,,,,,0,10571,DRC seeds 2 3 4 (36 of 121 windows each); PASS each (508 to 566 s at 3 cores)
r016,2026-12-24,c04aa4f,fhr_port_west,drc draws,25,,,,,,,0,10571,DRC seeds 2 3 4 (36 of 121 windows each); PASS each (515 to 554 s at 3 cores)
r016,2026-12-24,c04aa4f,fhr_top,sign-off,25,67838,,0.0408,0.000,0.0090,,0,294283,closing run of release 1.1; SIGNOFF OPEN (29 passed; open only the listed die-area goal: bounding box 392377 um2 against 376309); power 270.97 mW; IR 0.87% VDD 0.79% VSS; mutants 26 of 30 and 20 of 20 (survivors 10 13 23 30); DRC default draw 794 of 3969 windows; record written (21 figures)
r016,2026-12-24,c04aa4f,block,target check,25,,,,,,,,294283,SLVT 4.36% of the block (11.00% top; 2.13% south; 2.06% west); IR per rail VDD 1.218% (0.344 partition + 0.874 top) and VSS 1.078% (0.286 + 0.793)
r017,2026-12-25,a114c1c,fhr_top,mutants,25,,,,,,,,,sign-off lock design bench coverage mutants on the bench with flow W's 3-page sections; bench 25 of 25 (runs 92 s); mutants 27 of 30 and 20 of 20 (survivors 13 23 30; 10 caught by the late run)
r016,2026-12-25,c04aa4f,fhr_top,drc draws,25,,,,,,,0,294283,DRC seed 2 (794 of 3969 windows); PASS (6062 s at 12 cores); a seed-3 draw was stopped unread; seeds 3 to 5 not run
r018,2026-12-25,0da070f,fhr_port_south,sign-off,25,27468,,0.0581,0.000,0.0111,,0,10571,closing attempt with the store's shared read cycle; SIGNOFF PASS (26 checks); figures equal to r016's; mutant survivors 92 97 98; record not written (run stopped before the top)
r018,2026-12-25,0da070f,fhr_port_west,sign-off,25,27468,,0.0466,0.000,0.0112,,0,10571,closing attempt; SIGNOFF PASS (26 checks); figures equal to r016's; mutant survivors 97 98
r018,2026-12-25,0da070f,fhr_top_flat,flat timing,25,,,-0.0124,-0.031,0.0106,,,294283,own check FAIL: func SS setup -12.4 ps on three endpoints from m_axis_tready into the release engine (top's own timing +12.1 ps); hold 10.6 ps SS and 4.6 ps FF; the top's sign-off stopped after 11 checks passed
r018,2026-12-25,218866d,fhr_top_flat,input ECO trial,25,,,0.0126,0.000,0.0115,,0,294283,stage 5_4_input_eco on a copy of r018's routed top; flat setup +12.6 ps SS and hold 11.5 ps SS and 5.8 ps FF; sign-off slack 36 of 36 (+24.7 / +10.8 ps) and electrical 13 of 13 at three times the slew margin (one slew 0.337 ns over 0.32 at the route ECO's margin)
r018,2026-12-25,0da070f,fhr_port_south,drc draws,25,,,,,,,0,10571,DRC seeds 2 3 4 (36 of 121 windows each); PASS each (526 to 650 s at 3 cores)
r018,2026-12-25,0da070f,fhr_port_west,drc draws,25,,,,,,,0,10571,DRC seeds 2 3 4 (36 of 121 windows each); PASS each (568 to 610 s at 3 cores)
r019,2026-12-25,218866d,fhr_port_south,sign-off,25,27468,,0.0581,0.000,0.0111,,0,10571,closing run of release 1.1 with the input ECO; SIGNOFF PASS (26 checks); figures equal to r016's; mutant survivors 92 97 98; record written (21 figures)
r019,2026-12-25,218866d,fhr_port_west,sign-off,25,27468,,0.0466,0.000,0.0112,,0,10571,closing run; SIGNOFF PASS (26 checks); mutant survivors 97 98; record written (21 figures)
r019,2026-12-25,218866d,fhr_top_flat,flat timing,25,,,0.0126,0.000,0.0058,,,294283,own checks all passed: hold 11.5 ps SS and 5.8 ps FF functional; 10.8 ps FF shift; insertion 579.3 ps; top skew 67.2 ps; lanes setup 48.6 to 78.1 ps at SS; read-back 114 arcs; 0 misses
r019,2026-12-25,218866d,fhr_top,sign-off,25,69790,,0.0247,0.000,0.0108,,0,294283,closing run of release 1.1; SIGNOFF OPEN (29 passed; open only the listed die-area goal); power 270.2 mW; IR 0.79% VDD 0.66% VSS; mutants 27 of 30 and 20 of 20 (survivors 13 23 30); DRC default draw 794 of 3969 windows; LVS pass; bench runs 74 s; record written (21 figures)
r019,2026-12-25,218866d,block,target check,25,,,,,,,,294283,SLVT 4.31% of the block (10.69% top; 2.13% south; 2.06% west); IR per rail VDD 1.13% (0.344 partition + 0.786 top) and VSS 0.94% (0.286 + 0.655)
r020,2026-12-25,9721743,fhr_port_south,sign-off,25,27468,,0.0581,0.000,0.0111,,0,10571,release run of release 1.1 from a clean checkout; SIGNOFF PASS with the release bars (27 checks); record 25 of 25 within r019's; layout byte for byte r019's; mutants 30 of 30 and 18 of 20 (survivors 97 98; 92 caught by the errors run's new phase); bench runs 72 s
r020,2026-12-25,9721743,fhr_port_west,sign-off,25,27468,,0.0466,0.000,0.0112,,0,10571,release run; SIGNOFF PASS with the release bars (27 checks); record 25 of 25; mutants 30 of 30 and 18 of 20 (survivors 97 98); bench runs 74 s
r020,2026-12-25,9721743,fhr_top_flat,flat timing,25,,,0.0126,0.000,0.0058,,,294283,release run; own checks all passed; every figure equal to r019's; lane report differs from r019's only in its header; read-back 114 arcs 0 misses
r020,2026-12-25,9721743,fhr_top,sign-off,25,69790,,0.0247,0.000,0.0108,,0,294283,release run of release 1.1; SIGNOFF FAIL with the release bars (30 passed; failed only the goals: the listed die-area goal 392377 um2 against 376309); record 25 of 25; figures equal to r019's; mutants 27 of 30 and 20 of 20 (survivors 13 23 30); DRC default draw 794 of 3969 windows; bench runs 82 s
r020,2026-12-25,9721743,fhr_top,drc seed 2,25,,,,,,,0,294283,the top's DRC on the seed-2 draw of 794 of 3969 windows of r020's layout after the release run (make drc-draws DRC_SEEDS=2 DRC_LEVELS=fhr_top DRC_JOBS=12; 5501 s); PASS
r021,2026-12-26,5072c52,fhr_port_south,synthesis,25,28577,12210,,,,,,,the repaired RTL: receive FIFO of 32 words and BUFFER_DROP; link credits of 20
r021,2026-12-26,5072c52,fhr_top,synthesis,25,77392,26815,,,,,,,the repaired RTL: link FIFOs of 20 entries; one page and one descriptor grant a cycle
r021,2026-12-26,cc3cec3,fhr_top,signoff slack+electrical,25,77392,,0.0002,0.000,-0.0072,,,306586,first layout of the repaired RTL at the 639.36 um side; FAIL: hold scan_in[30] to u_port_7/scan_in[2] -7.2 ps TT and m_axis_tready -1.6 ps shift FF; led to the hold ECO stage 5_5_hold_eco
r021,2026-12-26,cfbbffe,fhr_port_south,sign-off,25,28577,,,,,,,,first sign-off of the repaired RTL; stopped after clocks FAILED: capture flops 65.4 ps ahead of the forwarded clock's mean arrival at SS (limit 64.3); led to the BUFx6f RVT capture buffer
r021,2026-12-26,5072c52,fhr_top,signoff slack+electrical+clocks,25,77392,,,,,,,306586,final layout with 5_5_hold_eco: slack 36 of 36 and electrical passed; stopped before clocks reported to free the cores for the partitions
r021,2026-12-26,5072c52,fhr_port_south,sign-off,25,28577,,0.0917,0.000,0.0101,,0,11208,closing run; SIGNOFF PASS (26 checks) with --record; mutants 29 of 30 and 16 of 20 (survivors 19 93 99 101 102); bench runs 106 s
r021,2026-12-26,5072c52,fhr_port_west,sign-off,25,28577,,0.0796,0.000,0.0099,,0,11208,closing run; SIGNOFF PASS (26 checks) with --record; mutants 29 of 30 and 16 of 20 (survivors 19 93 99 101 102)
r021,2026-12-26,5072c52,fhr_top_flat,flat timing,25,,,0.0175,0.000,0.0104,,,306586,own checks: flat setup and hold met in both modes; core_clk insertion 606.7 ps at SS over the 595 target and the top's skew 81.9 ps over 80 (FAILED); lane report, floorplan checks of both levels, scan shift simulation, four-state run and read-back passed
r021,2026-12-26,5072c52,fhr_top,sign-off (unfinished),25,77392,,0.0195,0.000,0.0033,,,306586,closing run with --record; not finished at the landing: 21 checks passed (slack 36 of 36; mutants 27 of 30 and 19 of 20 with survivors 13 23 30 and 102); lvs drc clocks routing sdc constrained exceptions levels goals record not reported; DRC 230 of 794 windows at 07:00
r022,2026-12-26,5072c52,fhr_top,clock eco trial,25,77392,,0.0088,0.000,0.0103,,,306586,trial of 5_6_clock_eco on r021's routed database: latest top core_clk sink 607.4 -> 584.9 ps at SS in 30 flavour swaps; a first version without the setup guard reached 584.0 ps with setup -0.4 ps
r022,2026-12-26,56a3e9b,fhr_top,layout,25,77392,,0.0088,0.000,0.0103,,,306586,top laid out again with 5_6_clock_eco (same 30 swaps); partitions unchanged from r021
r022,2026-12-26,56a3e9b,fhr_top_flat,flat timing,25,,,0.0086,0.000,0.0107,,,306586,own checks passed: core_clk insertion 584.3 ps at SS (595 allowed) and top skew 59.5 ps (80 allowed); lane report; floorplan checks; scan shift simulation; four-state run; read-back
r022,2026-12-26,56a3e9b,fhr_top,sign-off,25,77365,,0.0099,0.000,0.0033,,0,306586,closing run of the top with --record; SIGNOFF OPEN (29 passed; goals open on the listed die-area goal only); mutants 27 of 30 and 19 of 20 (survivors 13 23 30 102); lvs drc clocks routing levels passed; 109 min on 12 cores
r023,2026-12-26,5344dfc,fhr_port_south,sign-off,25,28577,,0.0917,0.000,0.0101,,0,11208,partitions again with the bench of 5344dfc (same layout); SIGNOFF PASS (26 checks) with --record; mutants 30 of 30 and 17 of 20 (survivors 94 99 101); bench runs 88 s
r023,2026-12-26,5344dfc,fhr_port_west,sign-off,25,28577,,0.0796,0.000,0.0099,,0,11208,partitions again with the bench of 5344dfc (same layout); SIGNOFF PASS (26 checks) with --record; mutants 30 of 30 and 17 of 20 (survivors 94 99 101); bench runs 89 s
r024,2026-12-26,b4b1a7f,fhr_port_south,synthesis,25,30429,12322,,,,,,,the four repairs: closes beside the context pipeline and the give-up of a frame whose own context's close is pending
r024,2026-12-26,ef8eb3c,fhr_top,synthesis,25,88191,27138,,,,,,,the four repairs: move of N by whole laps; two page and two descriptor grants a cycle; page map of four whole FREEs a cycle
r024,2026-12-26,b4b1a7f,fhr_port_south,layout,25,,,0.0491,0.000,0.0102,,,11208,partition laid out again from the repaired RTL (flow's own final timing at SS and FF)
r024,2026-12-26,b4b1a7f,fhr_port_west,layout,25,,,0.0738,0.000,0.0111,,,11208,partition laid out again from the repaired RTL (flow's own final timing at SS and FF)
r024,2026-12-26,faed426,fhr_top,layout trial,25,,,0.0049,0.000,0.0133,,,306586,first layouts of the repaired RTL: flat timing failed the top's skew (152.3 ps: bank 6's SRAM 106 ps early from a 149 um branch; then 97.3 ps at a gated branch of the release engine); led to the SRAM feed estimate without a wire term and the clock ECO's slower swaps
r024,2026-12-26,5ce8b7d,fhr_top,layout,25,,,0.0075,0.000,0.0106,,,306586,closing layout: clock ECO 1 faster and 39 slower swaps (top sinks 498.7 to 576.2 ps at SS in the stage's timing)
r024,2026-12-26,5ce8b7d,fhr_top_flat,flat timing,25,,,-0.0137,-0.0427,-0.0096,,,306586,own check failed: setup -13.7 ps m_axis_tready into the release engine and hold -9.6 ps at the m_axis_tdata outputs at SS; core_clk insertion 591.2 ps (595) and top skew 77.6 ps at SS, 79.8 ps at FF (80) met
r024,2026-12-26,e7d0b77,fhr_port_south,sign-off,25,30429,,0.0573,,0.0100,,0,11208,not finished at landing: 24 checks passed (slack lvs drc routing clocks bench coverage equiv among them); gatesim FAILED by time-out (gate-level fragments run over 20 min on the loaded machine); mutants running; no record
r024,2026-12-26,e7d0b77,fhr_port_west,sign-off,25,30429,,0.0891,,0.0107,,0,11208,not finished at landing: 22 checks passed (slack lvs drc routing clocks bench coverage equiv among them); gatesim FAILED by time-out (gate-level errors run over 20 min); mutants power ir running; no record
r024,2026-12-26,5ce8b7d,fhr_top,sign-off,25,88191,,,,,,,306586,stopped by the out-of-memory killer in mutants (two 20 GB compiles beside the partitions' runs) after 10 checks passed (lock rebuilt design size structure equiv crossings grid placement bench); no verdict
r024,2026-12-26,5ce8b7d,fhr_top,sign-off partial,25,88191,,0.0078,,0.0041,,,306586,--only the remaining checks without mutants gatesim drc; see runs/r024_closing.rst for what reported before landing
r025,2026-12-26,cef1033,fhr_port_south,synthesis,25,28972,12329,,,,,,,lone-wait give-up: a frame that has waited 64 cycles for a page or descriptors while no other open context holds a page is given up
r025,2026-12-26,cef1033,fhr_port_south,layout,25,,,0.0624,0.000,0.0108,,,11317,partition laid out again from the repaired RTL (flow's own final timing at SS and FF); a second build from the same inputs gave the same DEF
r025,2026-12-26,cef1033,fhr_port_west,layout,25,,,0.0453,0.000,0.0106,,,11317,partition laid out again from the repaired RTL (flow's own final timing at SS and FF)
r025a,2026-12-26,0d69f9c,fhr_top,layout trial,25,,,,,,,,314928,L at 648.00 um with the LVT tree: 9 to 20 levels and 412.7 to 696.8 ps at the tree's estimate (639.36 um: 319.0 to 589.8 ps); top sinks 628.9 to 703.3 ps at the clock ECO; stopped there
r025b,2026-12-26,0d69f9c,fhr_top,layout trial,25,,,-0.1800,-5.693,0.0146,,,314928,SLVT tree (273.7 to 571.6 ps) with the block's budgets in the constraints from the tree on: read before extraction they put the block's mean 77 ps after the top's; -179.9 ps after the tree stage; stopped at detailed routing and the budgets moved to the ECOs alone
r025,2026-12-26,1c48c7f,fhr_top,layout,25,,,0.0071,0.000,0.0125,,,314928,closing layout: SLVT tree; input ECO offsets +7.7 ps (block after top at SS) and -6.3 ps (FF); clock ECO no swap (top sinks 500.5 to 559.8 ps)
r025,2026-12-26,1c48c7f,fhr_top_flat,flat timing,25,,,0.0071,0.000,0.0106,,,314928,own check passed: setup +7.1 ps SS, hold +27.1 ps SS and +10.6 ps FF; core_clk insertion 569.0 ps, top skew 59.5 ps, block skew 69.1 ps at SS; every lane met, spread at most 30.4 ps
r025,2026-12-27,0d69f9c,fhr_port_south,sign-off,25,28972,,0.0703,,0.0104,,0,11317,SIGNOFF PASS 26 checks (5 jobs beside the other variant; 8700 s); mutant survivors 21 99 101
r025,2026-12-27,0d69f9c,fhr_port_west,sign-off,25,28972,,0.0512,,0.0108,,0,11317,SIGNOFF PASS 26 checks (5 jobs; 8594 s); mutant survivors 21 99 101
