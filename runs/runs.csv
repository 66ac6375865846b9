run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001-first-synthesis,2026-12-24,e1a5fed (working tree),synthesis,,,,,,29500,97189,two header contexts
001-first-synthesis,2026-12-24,07e3df5,synthesis,,,,,,28300,87784,one header context
003-first-placement,2026-12-24,07e3df5,placement,-71.1,-8077,,,,30374,91343,55% utilization; 12.7% SLVT; die 335.8 x 169.9 um
004-placement-met,2026-12-24,7bf0e79,placement,22.7,0,,,,30335,88126,55% utilization; 13.1% SLVT; setup met with ideal clocks
005-first-clock-tree,2026-12-24,e5b87d4+,cts,-13.9,,-14.6,,,,107680,intermediate tree; 12105 hold buffers; 11.6% SLVT
006-clock-tree-trials,2026-12-24,7bf0e79 netlist,cts trials,,,,,,,,eight tree-only trials; best skew 138 ps with M5 clock wires
007-global-route-overflow,2026-12-24,1915496,global route,-2.9,,-20.3,2733 gcells at iteration 15,,,104405,stopped at extra iteration 19 of 30; overflow over the template macros
008-template-channel,2026-12-24,8708d5f,placement,40.0,0,,4.51% tiles (placer estimate),,,87475,52 um template channel; 54.48% starting utilization; 12.1% SLVT; stopped in the clock tree step
009-first-full-pass,2026-12-24,8708d5f,signoff,-34.4,-757,-11.4,0 gcells,0 (detailed route),13941,104555,first GDS; whole signoff in both modes; IR 8.86%; clock tree 453.5/140.6 ps at SS routed
010-clock-tree-trials,2026-12-24,8708d5f placement,cts trials,,,,,,,,twelve tree-only trials; lowest insertion 418.4 ps and skew 97.5 ps (M5 estimates); none within the limits
011-closing-eco,2026-12-24,af1e8b1 on run 009,eco,,,,,10633,,,session repair met 10 ps setup and 8 ps hold margins; 100 clock drivers split; 17 scan enable buffers; incremental detailed route stuck at 10633 violations along the west edge
012-own-clock-tree,2026-12-25,0446377 placement,cts trials,,,,,,,,nineteen tree-only trials of an own H-tree; v19 328.7 ps insertion 43.8 ps skew 59.7 ps slew at SS (M6 estimate)
013-second-full-pass,2026-12-25,0446377,signoff,-62.3,-3348,-2.2,0 gcells,0 (detailed route),13655,98604,own H-tree; denser grid; record[2] supply cut off (grid; macros; lvs); clock tree 351.2/63.0/98.1 ps at SS routed; closing ECO met 10/8 ps margins in session but its route stopped on DRT-1231
014-third-full-pass,2026-12-25,ed1cc15,signoff (flow block),-24.6,-240,met,0 gcells,0 (detailed route),,,fitted wire RC; repeated tree arms; record SRAM grid; hold margin 6 ps (2654+517 hold buffers); clock tree 347.1/58.5/80.6 ps at SS routed; power and IR unreadable (buffers named after their nets)
014-third-full-pass,2026-12-25,ed1cc15,signoff (first closing ECO),-237.4,,-0.9,0 gcells,0 (detailed route),13623,96073,ECO routed in its second attempt after DRT-1231; IR 2.41% VDD 2.58% VSS; HB1xp67 wire repeater on 139 um; clock tree 420.6/94.9/128.9 ps at SS
014-third-full-pass,2026-12-25,9ff4bc3,signoff slack and electrical (second closing ECO),-12.4,-100,-0.9,0 gcells,0 (detailed route),,,cells not to use applied and clock split off; routed in its second attempt after DRT-1231 on the same two pins; 5 slew misses
015-second-closing-round,2026-12-25,9ff4bc3,signoff (first closing ECO; whole run),-12.4,-100,-0.9,0 gcells,0 (detailed route),13609,,26 classes pass; record fails on the older figures; clock tree re-read 418.4/92.7/128.8 ps at SS once nets no longer share cell names
015-second-closing-round,2026-12-25,026b499,signoff (second closing round),-47.2,-738,5.2,0 gcells,0 (detailed route),13708,97419,20 ps setup and 10 ps hold margin; 1323 hold buffers; three route attempts (DRT-1231 twice); repair put a second BUFx2 on a long wire; 1 slew miss; clock tree 419.9/93.1/128.8 ps at SS
016-b0-round,2026-12-25,bfcaf9a,signoff tso_b0 (B0 round at 870 ps),-29.8,-461,met,allowed (GRT-0115),0 (detailed route),,97423,threshold swaps sizing and pin swaps; 416 logic instances changed (0.43%); two route attempts (DRT-1231 once); IR 2.47% VDD 2.67% VSS; 1 slew miss; SLVT 14.50%
017-threshold-closing,2026-12-26,e2bb20a,signoff (second closing round redone with BUFx2 and BUFx3 kept out),-20.3,-231,5.5,0 gcells,0 (detailed route),13709,,1 slew pin at SS and 22 at FF; 568 and 1324 hold buffers; route attempts 2 and 3 (DRT-1231 on the same pins as run 015)
017-threshold-closing,2026-12-26,ffc787f,signoff (threshold swaps with sign-off's SPEF; no route),7.0,0,5.5,unchanged,unchanged,13709,,12 threshold swaps; slack class failed only on the stale pending row; 1 slew pin at SS and 22 at FF
017-threshold-closing,2026-12-26,74b05cb,signoff tso_b0 (threshold round at 870 ps on eco3; no route),-24.6,-514,5.5,unchanged,unchanged,,97423,280 threshold swaps (0.29%); IR 2.47% VDD 2.67% VSS at 240.8 mW; slew as A0; SLVT 14.35%
018-fourth-full-pass,2026-12-26,25f205b,route (flow's block; flow timing with sign-off's extraction),-7.2,,-2.4,0 gcells,0 (detailed route),,95703,post-freeze RTL and fixed outline; tree without head buffers 372.2/71.1/79.1 ps at SS; chains ordered by clock net; 2033 hold buffers (4158 in run 015); 3 h to GDS
018-fourth-full-pass,2026-12-26,88819aa,signoff (routed round and threshold round with sign-off's extraction),10.2,0,8.0,0 gcells,0 (detailed route),13693,,360 instances in the routed round (one route attempt) and 10 threshold swaps; open electrical only: 2 slew pins at SS and 11 at FF up to 327.9 ps on long wires; IR 2.41% VDD 2.73% VSS at 236.4 mW; SLVT 13.51%
018-fourth-full-pass,2026-12-26,24c23ec,signoff (second routed round with slew repeaters and threshold round; SIGNOFF PASS tso),10.4,0,8.0,0 gcells,0 (detailed route),13694,,5 repeaters (one route attempt) and 6 threshold swaps; worst slew 302 ps; IR 2.41% VDD 2.73% VSS at 236.4 mW; SLVT 13.51%; views within 0.4 ps of flat timing
018-fourth-full-pass,2026-12-26,7bf56a1,signoff tso_b0 (threshold round alone at 870 ps on the signed-off A0 block; no route),-8.1,-46,8.0,unchanged,unchanged,13694,,167 threshold swaps (0.17%); IR 2.47% VDD 2.85% VSS at 241.4 mW; slew passes; electrical read FAIL only on its stale pending row; routed B0 round not run
019-b0-round,2026-12-26,289f4e3,signoff tso_b0 (routed step with every move on the threshold round's block; sign-off's extraction after the route),-10.5,-106,,0 gcells,0 (detailed route),,,55 instances and 4 hold buffers; the flow read +7.6 ps: one pin swap left a 121-pin net timed without its wire; route 52 min on 8 threads (38.4 GB)
019-b0-round,2026-12-26,289f4e3,signoff tso_b0 (routed step with threshold swaps and sizing only; sign-off's extraction after the route),-3.4,,8.0,0 gcells,0 (detailed route),,,110 resized (43 up and 67 thresholds) and 4 hold buffers; route 33.6 min on 14 threads (40.6 GB)
019-b0-round,2026-12-26,f9fea30,signoff tso_b0 (the B0 round: routed step then threshold swaps and 8 slower clock buffers; SIGNOFF OPEN tso_b0),-0.33,-0.33,7.2,0 gcells,0 (detailed route),13696,,1 of 30792 endpoints (m_axis_tready to the u_egress/entry[2].slice[4] clock gate); IR 2.47% VDD 2.89% VSS at 241.3 mW; SLVT 13.71%; views within 0.4 ps of flat timing
020-release-1.0,2026-12-26,059df3a,release part 1: full pass from an empty build folder (detailed route on 14 threads),-7.15,,-0.46,0 gcells,0 (detailed route),,,flow timing with sign-off's extraction; detailed route 1 h 24 min (42.3 GB); 1118868 um of wire as run 018; 2 h 15 min to GDS
020-release-1.0,2026-12-26,059df3a,release part 1: eco eco2 eco3 (A0 rounds; probe signoff --only slack electrical on eco3),10.3,0,7.8,0 gcells,0 (detailed route),,,each routed round in one attempt; probe is not the release verdict
020-release-1.0,2026-12-26,059df3a,release part 1: B0 round b0r and b0 at 870 ps (probe signoff --only slack on b0),-0.13,-0.13,7.2,0 gcells,0 (detailed route),,,1 of 30792 endpoints (m_axis_tready to the u_egress/entry[2].slice[4] clock gate); part 1 4 h 47 min; probe is not the release verdict
020-release-1.0,2026-12-26,059df3a,release part 2: signoff tso on eco3 (SIGNOFF PASS tso: 28 passed),10.35,0,7.83,0 gcells,0 (detailed route),13683,95871,IR 2.41% VDD 2.73% VSS at 236.4 mW; SLVT 13.54%; own clock tree check fails (372.2 ps insertion and 79.2 ps slew at SS); ring reset window fails; views within 0.38 ps of flat timing
020-release-1.0,2026-12-26,059df3a,release part 2: signoff tso_b0 on b0 (SIGNOFF OPEN tso_b0: 28 passed; open: slack),-0.125,-0.125,7.20,0 gcells,0 (detailed route),13686,95873,1 of 30792 endpoints (m_axis_tready to the u_egress/entry[2].slice[4] clock gate); IR 2.47% VDD 2.89% VSS at 241.3 mW; SLVT 13.74%; 299 logic instances changed (0.31%); views within 0.38 ps
020-release-1.0,2026-12-27,059df3a,release part 3: signoff tso --release on eco3 (SIGNOFF PASS tso: 29 passed),10.35,0,7.83,0 gcells,0 (detailed route),13683,95871,release bars; mutants 28 of 30 by the design's own bench (the carry mutant of the parser's IPv4 sum is caught only by the extra bench run ipv4_fields)
020-release-1.0,2026-12-27,059df3a,release part 3: signoff tso_b0 --release on b0 (SIGNOFF FAIL tso_b0: 29 passed; failed: slack),-0.125,-0.125,7.20,0 gcells,0 (detailed route),13686,95873,release bars fail the open slack item; mutants as A0
021-fifth-full-pass,2026-12-27,0f56ddd (working tree),clock tree trials on run 020's placement,,,,,,,,placement estimate at SS of the latest sink: release 1.0's tree 385.9 ps; the committed tree (G) 357.7 ps; the wide rule's 0.16 um wire reads the minimum width's 11.9 ohm/um in extraction
021-fifth-full-pass,2026-12-27,3d7bb61,full pass: final (base),-2.73,,-12.60,0 gcells,0 (detailed route),,,setup and hold with sign-off's extraction before the closing rounds; own clock tree check: insertion 328.5 ps and skew 56.5 ps pass at SS and slew 93.3 ps fails on four nets; m_axis_tready worst path +25.8 ps at 870 ps
022-sixth-full-pass,2026-12-27,45502d6,full pass: global route with the tree's rule shown on the trunk and first-level arms (stopped),,,,17 edges after 37 iterations,,,,each net with the rule charged about 200 tracks on edges of 22 to 27; stopped and the rule hidden again at e517915
022-sixth-full-pass,2026-12-27,e517915,full pass: final (base),-54.14,,-0.71,0 gcells,0 (detailed route),,,setup and hold with sign-off's extraction before the closing rounds (u_buffer/count[1] to a bank's wd_in[53]); own clock tree check: insertion 334.7 ps and skew 70.4 ps pass at SS and slew 78.9 ps (SS) 77.8 (TT) 79.5 (FF) fails on three east third-stage trunk nets; m_axis_tready worst path +37.5 ps at 909 ps and +18.0 ps at 870 ps
022-sixth-full-pass,2026-12-27,e517915,closing rounds: eco eco2 eco3,8.54,,7.98,0 gcells,0 (detailed route),,,threshold round's reading with sign-off's extraction of the second round's block; first round 96 instances changed; second round none; threshold round 3 SLVT swaps; sign-off not run
023-seventh-full-pass,2026-12-27,d348622,full pass: final (base),-14.29,,-19.76,0 gcells,0 (detailed route),,,setup and hold with sign-off's extraction before the closing rounds; own clock tree check: insertion 345.0 ps and skew 62.6 ps pass at SS and slew 114.5 ps (SS) 116.0 (TT) 120.8 (FF) fails on one west fourth-stage trunk net routed 57.8 um on M4; every east net within the limit; m_axis_tready worst path +34.6 ps at 909 ps and +15.1 ps at 870 ps; closing rounds not ended
024-turnaround-repair-synthesis,2026-12-28,51b2cf0,synthesis (OpenSTA on the netlist at SS 909 ps),78.7,,,,,,,release 1.0's RTL for comparison; worst u_csum/g_entry[3].info_q[15]
024-turnaround-repair-synthesis,2026-12-28,b775d3a,synthesis (OpenSTA on the netlist at SS 909 ps),-241.1,,,,,,,worst u_segmenter/issue_j[10]; u_parser/rec_a0[15] -221.8
024-turnaround-repair-synthesis,2026-12-28,d4a02eb,synthesis (OpenSTA on the netlist at SS 909 ps),-12.5,,,,,,,worst u_segmenter/header_context[0].u_context/length[14]
024-turnaround-repair-synthesis,2026-12-28,90a0caf,synthesis (OpenSTA on the netlist at SS 909 ps),28.5,,,,,,,worst u_csum/cs_space_ok; parser +48.0 at pr_busy
025-repaired-rtl-trial-passes,2026-12-28,74112bb,placement,-46.0,-14298,,,,,,flow placement repair; OpenSTA placed: u_parser/lk_cut_base[16] -47.2 lk_rest -39.1 lk_tcp_len -33.8 u_segmenter/combined[17] -36.8; tree step repair stalled at -104.0 on a u_parser/u_fields_gate clone; stopped
025-repaired-rtl-trial-passes,2026-12-28,d9df04d,placement,-18.0,-13683,,,,,,flow placement repair; worst u_parser/rec_fields[24]
025-repaired-rtl-trial-passes,2026-12-28,d9df04d,cts,-43.8,,6.00,,,,,tree step repair; worst u_parser/rec_fields[24]
025-repaired-rtl-trial-passes,2026-12-28,d9df04d,global route,-71.7,,6.01,0,,,,repair; worst u_parser/lk_cut_base[16]; 1409928 um; stopped when the finish step resynthesized
026-repaired-rtl-layout,2026-12-28,5ec023e,synthesis,,,,,,29093,94865,make signoff from an empty build folder
026-repaired-rtl-layout,2026-12-28,5ec023e,placement,-14.3,-13484,,,,,,flow placement repair; worst u_parser/rec_fields[14]; starting utilization 55.96%
026-repaired-rtl-layout,2026-12-28,5ec023e,cts,-50.5,-32549,6.01,,,,,tree step repair; worst u_parser/rec_k2[10]; 1743 hold buffers
026-repaired-rtl-layout,2026-12-28,5ec023e,global route,-72.2,-35337,6.01,0,,,,repair; worst u_parser/rec_fields[26]; 1365490 um; 1331 hold buffers
026-repaired-rtl-layout,2026-12-28,5ec023e,detailed route,-77.7,-26877,11.25,,0,,,OpenSTA with the flow's SPEF and no OCV; 1206 endpoints short; u_egress/m_axis_tdata[145] -77.7 u_parser/rec_fields[16] -74.8; 1181385 um
026-repaired-rtl-layout,2026-12-28,5ec023e,first closing round (sign-off extraction),-30.8,-26984,8.01,,102,,,read -63.94 hold -4.53 before the repair; 727 instances changed; its route stopped on DRT-1231 at 102 violations and the run was stopped in the second attempt
027-parser-crossing,2026-12-28,5ec023e,first closing round after its route (sign-off extraction),-75.5,,7.95,,0,,,run 026's round finished from its repaired block; OpenSTA with sign-off's SS SPEF and no OCV: 156 endpoints short; u_parser/rec_fields[16]; 1182400 um
027-parser-crossing,2026-12-28,e58c2e4,synthesis,,,,,,29067,94091,header end compares per data offset; proved equal to 5ec023e by scripts/parser_equiv.sh
027-parser-crossing,2026-12-28,e58c2e4,placement,-27.95,,,,,,,repair; worst u_desc_in/in_tail[5]
027-parser-crossing,2026-12-28,e58c2e4,clock tree,-67.19,,6.01,,,,,repair; worst u_parser/lk_cut_base[9]; 1829 hold buffers
027-parser-crossing,2026-12-28,b318205,synthesis,,,,,,29358,97197,parser's copy of the rotated beat (168.6 um2)
027-parser-crossing,2026-12-28,b318205,placement,25.35,,,,,,,repair; 56.46% starting utilization; 57.87% after repair
027-parser-crossing,2026-12-28,b318205,clock tree,-11.07,,6.01,,,,,repair; worst u_parser/rec_fields[26]; 1673 hold buffers
027-parser-crossing,2026-12-28,b318205,global route,-5.95,,6.02,0,,,,repair; worst u_parser/lk_cut_base[12]; 1349013 um; 211 hold buffers
027-parser-crossing,2026-12-28,b318205,detailed route,,,,,0,,,1 h 53 min on 14 threads; 1161457 um; not timed
027-parser-crossing,2026-12-29,b318205,closing round 1,-14.69,,-5.03,,,,,sign-off extraction of the routed block; repair vt_swap and sizeup to +10.29 with 17 swaps and 1 upsize; 101 hold buffers
027-parser-crossing,2026-12-29,b318205,closing round 1 route,,,,,33,,,stopped in the seventh iteration; 33 violations since the fifth
029-empty-frame-layout,2026-12-29,f27b482,synthesis,,,,,,29573,99593,empty-frame repair
029-empty-frame-layout,2026-12-29,f27b482,placement,3.73,,,,,,,repair; worst u_egress/m_axis_tdata[253]; 56.86% starting utilization; 58.71% after repair
029-empty-frame-layout,2026-12-29,f27b482,clock tree,-28.87,,6.01,,,,,repair from -131.16; worst u_egress clock gate enable from m_axis_tready; 1751 hold buffers
029-empty-frame-layout,2026-12-29,f27b482,global route,-1.47,,6.03,0,,,,repair from -85.80; worst u_parser/lk_cut_base[9]; 1385249 um; 111 hold buffers
029-empty-frame-layout,2026-12-29,f27b482,detailed route,,,,,0,,,1 h 40 min on 14 threads; 8 iterations; 1193408 um
029-empty-frame-layout,2026-12-29,f27b482,closing round 1,-20.58,,-0.56,,0,,,sign-off extraction of the routed block; 138 instances; repair reads +2.66; route 0 violations on the second attempt
029-empty-frame-layout,2026-12-29,f27b482,closing round 2,1.91,,7.92,,0,,,sign-off extraction of round 1; 1 slew repeater; route 0 violations
029-empty-frame-layout,2026-12-29,f27b482,threshold round,8.41,,7.92,,,,,sign-off extraction of round 2; 3 swaps to SLVT
029-empty-frame-layout,2026-12-29,f27b482,A0 sign-off,8.405,,7.917,,0,15203,90947,SIGNOFF OPEN tso: 29 passed; open: goals (IR 2.41% VDD 2.30% VSS); 236.1 mW; clock tree slew 67.7 ps fails
029-empty-frame-layout,2026-12-29,f27b482,B0 routed step,-21.46,,8.03,,0,,,870 ps; from -30.59 on the A0 block; 430 swaps then 271 resized; sign-off's extraction after the route
029-empty-frame-layout,2026-12-29,f27b482,B0 sign-off,-18.87,,5.12,,0,15208,,870 ps; SIGNOFF FAIL tso_b0: 27 passed; failed: rebuilt (old views); open: slack (103 endpoints), goals (IR 2.47%); 743 changes (0.67%)
030-parser-decision-trials,2026-12-30,f27b482,synthesis,,,,,,29573,,rebuilt on a new machine; equal to run 029; 870 ps without wires: pr_need_end +130.4 pr_cut_at +86.8 rec_a0 +79.8
030-parser-decision-trials,2026-12-30,f27b482,placement repair,3.73,,,,,,,equal to run 029; 870 ps placement estimate: -37.5 ps and 1056 failing endpoints
030-parser-decision-trials,2026-12-30,f27b482,global route,-1.47,,6.03,0,,,,equal to run 029; 1385249 um; tree step -131.16 to -28.87
030-parser-decision-trials,2026-12-30,2ca7f65,synthesis,,,,,,29511,,decisions regrouped (variant A); 870 ps without wires: pr_need_end +173.5 pr_cut_at +142.3 rec_a0 +90.2
030-parser-decision-trials,2026-12-30,2ca7f65,placement repair,-21.40,,,,,,,variant A; starting utilization 56.75%; 870 ps placement estimate: -57.7 ps and 2863 failing endpoints; stopped in the tree step
030-parser-decision-trials,2026-12-30,2ca7f65 (working tree),synthesis,,,,,,29611,,variant B (second copy of the beat's control registers); 870 ps without wires: pr_need_end +133.9 rec_a0 +22.5
030-parser-decision-trials,2026-12-30,2ca7f65 (working tree),placement repair,-5.14,,,,,,,variant B; starting utilization 56.92%; 870 ps placement estimate: -44.8 ps and 1442 failing endpoints; after the tree step -60.9 ps; stopped
030-parser-decision-trials,2026-12-30,2ca7f65 (working tree),synthesis,,,,,,29833,,variant C (decision module); stopped after synthesis
031-parser-decisions-from-registers,2026-12-31,9dc7bfc (working tree),synthesis,,,,,,29572,,first step (copy registers; early header enables; per-step drops); 870 ps without wires: pr_need_end +216.6 pr_cut_at +51.1 rec_fields +31.4; placed at 870 ps: -39.4 ps and 1806 failing endpoints
031-parser-decisions-from-registers,2026-12-31,9dc7bfc (working tree),synthesis,,,,,,29590,,with one-hot data offset picks and lk_doff_pos kept; placed at 870 ps: -36.8 ps and 342 failing endpoints
031-parser-decisions-from-registers,2026-12-31,20ba856,synthesis,,,,,,29550,,870 ps without wires: pr_need_end +259.7 pr_cut_at +140.5 decided +168.4 rec_fields +89.6
031-parser-decisions-from-registers,2026-12-31,e139fc4,placement repair,12.20,,,,,,,starting utilization 56.82%; placed at 870 ps: -37.3 ps and 282 failing endpoints
031-parser-decisions-from-registers,2026-12-31,e139fc4,tree step repair,11.20,,6.00,,,,,-52.15 ps before the repair
031-parser-decisions-from-registers,2026-12-31,e139fc4,global-route repair,23.69,,6.02,0,,,,-62.31 ps before the repair; 1360761 um
032-parser-decisions-layout,2027-01-01,e139fc4,synthesis,,,,,,29550,,parser decisions from registers; same as run 031
032-parser-decisions-layout,2027-01-01,e139fc4,placement,12.20,,,,,,,repair; worst u_parser/hs_a0_sum[14]; 56.82% starting utilization; 58.57% after repair
032-parser-decisions-layout,2027-01-01,e139fc4,clock tree,11.20,,6.00,,,,,repair from -52.15; worst u_parser/rec_k2[15]; 1603 hold buffers
032-parser-decisions-layout,2027-01-01,e139fc4,global route,23.69,,6.02,0,,,,repair from -62.31; worst u_csum/g_entry[31].info_q[1]; 1360761 um; 186 hold buffers
032-parser-decisions-layout,2027-01-01,e139fc4,detailed route,,,,,0,,,1 h 18 min on 14 threads; 12 iterations; 1176307 um; 43.2 GB peak
032-parser-decisions-layout,2027-01-01,e139fc4,closing round 1,14.54,,2.10,,0,,,sign-off extraction of the routed block; 10 slew buffers and 59 hold buffers; route 0 violations at the first attempt
032-parser-decisions-layout,2027-01-01,e139fc4,closing round 2,14.62,,8.00,,0,,,sign-off extraction of round 1; no change
032-parser-decisions-layout,2027-01-01,e139fc4,threshold round,14.62,,8.00,,,,,sign-off extraction of round 2; 4 swaps to SLVT; worst u_unpack/s2_shift[4] to u_egress/m_axis_tdata[44]; clock tree passes (333.2/55.1/55.2 ps at SS); SLVT 14.84%; scan shift passes
032-parser-decisions-layout,2027-01-01,e139fc4,B0 A0 block at 870 ps,-24.38,,8.00,,,,,sign-off extraction of the threshold round's block
032-parser-decisions-layout,2027-01-01,e139fc4,B0 routed step repair,-0.56,,,,,,,870 ps; 131 threshold swaps (-14.52 ps) then 102 resized (47 up 55 VT); the repair's own timing before its route
032-parser-decisions-layout,2027-01-01,e139fc4,B0 routed step,1.04,,8.01,,0,,,870 ps; sign-off extraction after the route (35 min 50 s; 0 violations); the last step's start
