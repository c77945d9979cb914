run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
placement,9ba5eea,place,47.2,0,0.5,0,,32773,ideal clocks at SS; 57395 cells after synthesis; scan chains of 819 over the 800 limit
first_pass_1,working tree,signoff (stopped at 27 min),43.3,0,-130.5,0,0,34229,slack from sign-off with extracted parasitics; hold miss in shift mode only (func hold +7.6 ps at FF); router DRC 0; run stopped by lack of memory before drc
first_pass_2,working tree,signoff (stopped at 18 min),28.6,0,5.7,0,0,34015,newer RTL; slack from the flow's own extraction; run stopped by lack of memory after equiv
second_pass_1,37b8ae4,signoff (complete; FAIL),5.2,0,-12.2,0,0,33701,first complete sign-off; clock window met (293.6 to 335.5 ps routed); fails crossings ir drc slack electrical exceptions (runs/second_pass.rst)
second_pass_clean,3aaa3f5,signoff (complete from a clean checkout; FAIL),18.1,0,7.1,0,0,33754,27 passed; electrical only (30 scan enable pins up to 0.472 ns); clock 298.8 to 336.0 ps; IR 2.83%; DRC clean; own checks pass
second_pass_fix,0e1c8cb,signoff (slack and electrical only),61.9,0,9.1,0,0,,scan_en inverters held; both checks pass; clock 279.9 to 316.1 ps
third_pass_clean_old,8c70319,signoff (complete from a clean checkout; PASS),61.9,0,9.1,0,0,,SIGNOFF PASS before the free-pointer fix; own checks pass; clock 279.9 to 316.1 ps; sign-off cell area 11129 um2 (runs/third_pass.rst)
third_pass_fixed_rtl,73df7a9,signoff (complete from a clean checkout; FAIL),43.0,0,7.1,0,0,33712,27 passed; ir only (3.23% VDD and 3.18% VSS against 3%); clock 284.7 to 314.8 ps; own checks pass
third_pass_grid,d5a57c1,signoff (from a clean checkout; stopped before drc mutants rtl),39.3,0,6.6,0,0,33752,M5 straps 0.216 um; ir 1.81% VDD and 1.99% VSS; electrical failed on scan_out[0] meeting logic unbuffered
third_pass_final,63b837c,signoff (complete from a clean checkout; PASS),46.3,0,6.0,0,0,33701,SIGNOFF PASS: 28 passed; ir 1.86% VDD and 1.97% VSS; clock 276.9 to 326.5 ps; own checks pass (runs/third_pass.rst)
third_pass_restart,a8a6480,signoff (from a clean checkout; stopped after bench),44.4,0,6.7,0,0,,framer restart fix and new bench cases; electrical failed on 36 scan enable pins up to 0.346 ns (0.32); routed estimate setup +55.7 ps hold +6.9 ps
third_pass_tree,8f5ee12,signoff (complete from a clean checkout; PASS),21.0,0,6.9,0,0,33825,SIGNOFF PASS: 28 passed; ir 1.76% VDD and 1.72% VSS; clock 294.7 to 333.3 ps; own congestion check failed for want of a report and passes once fixed (1c0b561) (runs/third_pass.rst)
fourth_outline,55a6638,slack (partial),52.7,0,,,,,outline fixed at the freeze figures (runs/fourth_pass.rst)
fourth_stitch,b4e65f3,slack and electrical (partial),81.9,0,7.1,,,,chains stitched per regional gate with lockup latches; 5464 hold buffers (10482 on 8f5ee12)
fourth_ack,601fe05,slack (partial),117.4,0,6.8,,,,acknowledge fix; clock 285.5 to 349.6 ps with own extraction; 7116 hold buffers
fourth_clusters,ef043a0,slack and electrical (partial),106.5,0,6.0,0,,33314,tree clusters of 50 um; clock 289.0 to 342.6 ps; chains of 805 fail the floorplan check
fourth_chains,df35761,signoff (complete; FAIL),81.7,0,6.7,1,0,33332,29 passed; faults failed on the congestion check (overflow 1 over the macro rows); record written to runs/signoff.csv
fourth_blockages,9b20a3e,slack electrical crossings (partial),94.3,0,6.6,0,,33302,soft blockages at the channel mouths; congestion 0 over the macro rows; clock 298.0 to 337.3 ps; 6975 hold buffers
release_1_0,36047bd,signoff (complete from a clean checkout with --release; PASS),94.3,0,6.6,0,0,33302,SIGNOFF PASS: 31 passed; record compared; ir 1.56% VDD and 1.54% VSS; clock 302.7 to 342.7 ps; own checks pass (runs/release_1_0.rst)
fifth_claim,1609af4,slack electrical (partial),115.9,0,3.1,,,,claim kept across a NAK and R waits on F's slot (peer_faults findings 17 and 18)
fifth_record_try,79cd2cb,signoff --record (stopped after crossings failed),115.9,0,3.1,,,,crossings failed: chain 3's lockup latch on the settings synchronizer's first stage
fifth_scan,e75225f,crossings slack electrical (partial),102.0,0,7.5,0,,,no lockup latch behind a crossing flop; crossings pass; congestion 60 edges
fifth_repair,849354c,crossings slack electrical (partial),96.1,0,7.2,3,,33265,repair engine banks cleared at a NAK; congestion check failed (overflow 3 at the south row's north edge)
fifth_delivery,f1544e6,crossings slack electrical routing (partial),101.1,0,7.5,0,,33280,MAC receive output registers in the delivery guide; congestion 116 edges and none over the rows
fifth_record,ac4a5be,signoff --record (bench size placement routing power slack exceptions constrained sdc),101.1,0,7.5,,,33280,runs/signoff.csv renewed; power 126.6 mW
release_1_1,ac4a5be,signoff (complete from a clean checkout with --release; PASS),101.1,0,7.5,0,0,33280,SIGNOFF PASS: 31 passed; record compared; ir 1.95% VDD and 1.80% VSS; clock 297.2 to 339.2 ps; own checks pass (runs/release_1_1.rst)
eco_first,1cadf48,signoff-eco --record in our own build (FAIL: gatesim equiv rebuilt faults),101.2,0,7.5,0,0,33281,ECO of 6 cells added and 1 removed; equiv undecided on 30 CRC registers against a fresh synthesis; gatesim at cycle 1; views and fault netlist (runs/eco_1_2.rst)
eco_check,037a330,gatesim equiv rebuilt faults (partial) in our own build,,,,,,,all four pass after the fixes: gatesim 24 of 24; equiv against the release synthesis with the change; faults 3 of 3
release_1_2,5a27870,signoff of both levels (complete from a clean checkout with --release; PASS),101.2,0,7.5,0,0,33281,SIGNOFF PASS at both levels (30 and 32 passed); record compared; ECO 6 added 1 removed 0 resized 0 moved 52 nets; own checks pass (runs/eco_1_2.rst)
spares_record,fa7baba,signoff-spares --record in our own build (PASS),100.9,0,6.9,0,0,33384,841 spare cells in 29 clusters and wait_lapped in chain 3; 31 checks passed; own checks pass; spares 841 added 0 removed 1 resized 1 moved 826 nets (runs/spares_1_3.rst)
release_1_3,e73095b,signoff of three levels (complete from a clean checkout with --release; PASS),100.9,0,6.9,0,0,33384,SIGNOFF PASS at all three levels (30 31 and 32 passed); record compared; spares 841 added 0 removed 1 resized 1 moved 826 nets; own checks pass; 123 min (runs/spares_1_3.rst)
record_1_4,d8c6759,signoff --record of both levels (bench size placement routing power slack constrained exceptions; PASS),97.2,0,5.7,0,0,33489,record written for balonne_llr and balonne_llr-spares (runs/release_1_4.rst)
release_1_4_try,b6bdc4d,signoff of both levels (complete from a clean checkout with --release),97.2,0,5.7,0,0,33489,spares SIGNOFF PASS (32 passed; record compared); release level FAIL on faults alone (gate_shut_in_reset not caught by the reset check); own checks pass; 73 min
release_1_4,bb703cb,signoff-release (complete from a clean checkout with --release; PASS),97.9,0,5.8,0,0,33385,SIGNOFF PASS (30 passed; record compared); own checks pass; with the spare level's PASS on b6bdc4d both levels are signed off (runs/release_1_4.rst)
mends_1_5_first,3025fa3,signoff of both levels on our working build (complete without --release),83.0,0,6.4,0,0,33545,flow level SIGNOFF PASS (30 passed); spare level failed frozen and rebuilt on the old except list and views; own checks pass; clock mean 325.3 ps (runs/release_1_5.rst)
mends_1_5_tree,fc520b8,flow layout and clock check only,,,,,,,clock check FAIL: 1713 sinks past 350 ps at SS (mean 342.8 ps); replay bank 1 tree five levels deep (runs/release_1_5.rst)
mends_1_5_aim,f435382,flow layout and clock check only (70 um clusters and BUFx16f with aim 325 ps),,,,,,,clock check FAIL: 11 sinks 0.4 ps past 350 ps (mean 316.8 ps) (runs/release_1_5.rst)
release_1_5,e58214a,signoff of both levels (complete from a clean checkout with --release),84.5,0,7.3,3,0,33457,spares SIGNOFF PASS (32 passed; record compared; own checks pass); flow level FAIL on faults: congestion check overflow 3 over the south macro row at placement; 86 min (runs/release_1_5.rst)
mends_1_6_band,bb7e651,flow layout and own checks (band blockage at 45%),106.6,0,7.2,0,0,,congestion check 2 edges none over the rows on the ack-compare RTL (922 before); flow's own timing (runs/release_1_6.rst)
mends_1_6_seeds,working tree after bb7e651,placement and congestion check over three placer seeds,,,,,,,density 0.60: 1 edge over the rows on 2 of 3 seeds; density 0.58: none on 3 of 3 (runs/release_1_6.rst)
mends_1_6_centroid,5bd6af6,flow layout and clock check only,95.7,0,6.8,0,0,,clock check FAIL: 403 sinks past 350 ps at SS (most 363.4 ps); replay bank 0 gate at its sinks' centroid (runs/release_1_6.rst)
release_1_6_first,5613aa9,signoff of both levels (complete from a clean checkout with --release),108.9,0,6.0,0,0,33473,every check passed at both levels but record (wire length +5.4% and 3 more excepted endpoints against release 1.4's rows); own checks pass; congestion 59 edges none over the rows; 79 min (runs/release_1_6.rst)
release_1_6,a6e4805,signoff of both levels (complete from a clean checkout with --release),108.9,0,6.0,0,0,33473,both levels SIGNOFF PASS (30 and 32 passed; record compared with the renewed rows); own checks pass; congestion 59 edges none over the rows; 84 min (runs/release_1_6.rst)
mends_1_7_first,227da16,signoff of both levels (working build; testbench of release 1.6),96.5,0,6.5,0,0,33568,every physical check passed at both levels; bench failed with the old testbench; own reset check FAIL: no mid-traffic port reset within 3000 cycles (quiet time) (runs/release_1_7.rst)
mends_1_7_record,077988c,signoff --record --only bench power at both levels,96.5,0,6.5,,,33568,runs/signoff.csv renewed: 25224 workload cycles; power 117.9 and 118.0 mW (runs/release_1_7.rst)
release_1_7,077988c,signoff of both levels (complete from a clean checkout with --release),96.5,0,6.5,0,0,33568,both levels SIGNOFF PASS (30 and 32 passed; record compared); own checks pass; congestion 49 edges none over the rows; 111 min beside CI (runs/release_1_7.rst)
