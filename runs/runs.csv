run,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,note
closure-r1,24c8743,place,-311.6,-228.1,-14.0,0.099,-,15771,111490,6.9,starting point on the 289 x 170 die; synthesis misses its estimate by 98 ps
closure-s1,ad787c4,place,-366.3,-165.1,-16.4,0.100,-,15959,114709,7.2,synthesis margin and estimate settings; placement swaps late cells to RVT
closure-t1,-,place,-102.0,-10.7,-13.9,0.099,-,15290,109739,14.7,old synthesis settings with the scan_en setup exception and the adder bar in the layout (trial)
closure-s3,-,place,-119.4,-1.8,-13.9,0.100,-,15265,108638,12.0,new synthesis settings with the scan_en setup exception and no repair after placement (trial)
closure-p1,ec08658,place,15.5,0.0,-11.3,0.100,-,15209,109183,12.9,scan_en setup exception and setup repair after placement
closure-q1,7c56905,place,18.6,0.0,-6.1,0.099,-,15323,111022,13.6,sticky bits and load element class off the long chains
closure-final,5469e6d,place,21.7,0.0,-11.3,0.099,-,15160,107803,12.9,"square-root flag copied in fp_divsqrt; stage slack, fanout and SLVT checks pass"
integ-place,427443c,place,21.7,0.0,-11.3,0.099,-,15160,107803,12.9,integration build on the 289 x 170 outline; early sign-off and the equivalence check of the placed scan netlist pass
ir-first,4630d30,route,-,-,-,-,-,-,-,-,static IR at TT on the first routed layout: VDD 1.97% and VSS 1.51% against 3%
backend-b3,-,route,-432.1,-8.6,8.5,1276,31,15627,107866,15.3,first routed trial; M8 straps 0.9 um apart break the spacing rule; core_clk WNS -60.6 ps; overflow in tracks over the adjusted capacity
backend-b4,-,route,-337.9,-4.8,8.1,142,0,15592,107380,15.7,M8 straps of 1.5 um with 1 um gaps and a smaller M6 reserve; core_clk WNS -2.4 ps; the scan_in crossings set the WNS
backend-b7,-,route,-240.9,-2.7,9.4,10,0,15472,106390,17.3,leaf clusters of 20 um; core_clk WNS +6.5 ps
backend-b9,6e7ee9c,route,-228.8,-2.6,1.7,8,0,15482,106441,17.4,first committed flow to GDS; core_clk WNS +6.1 ps; the scan_in crossings set the WNS; port registers 48 ps off the mean at SS
backend-final,e213ecf,route,-249.7,-2.7,9.4,32,0,15531,107052,17.4,port registers on leaf buffers of their own and 33.3 ps off the mean at SS; core_clk WNS +7.0 ps; the scan_in crossings set the WNS
main1,a80f1f1,route,-35.6,-3.26,6.6,311,0,15880,110730,16.2,scan ports on their chains' clocks on the 289 x 170 trial outline; 5215 hold buffers at global route after a late lane clock gate; first whole sign-off run (signoff-first)
outline1,-,route,2.6,0.0,6.3,147,0,15773,109739,16.6,derived outline 285.3 x 167.8; 62.3% of the free area; port registers 69.7 ps off the mean at SS
outline2,-,route,1.4,0.0,-0.9,193,0,15578,106918,17.2,port leaves balanced in the tree hook by the estimate; 75.0 ps after routing; dropped
main2,6083ddf,route,3.7,0.0,9.5,65,0,15586,107012,17.0,port buffers kept; 20% slew and capacitance margins; port registers 60.8 ps off the mean at SS
main3,2dda4cb,route,-16.8,-0.017,-7.8,65,0,15586,107012,17.0,port clock ECO without timing limits; port registers 21.2 ps; an earlier port leaf broke setup and hold
main4,-,route,2.0,0.0,-0.0,65,0,15586,107012,17.0,ECO holding setup and hold at zero; one late leaf could not move; port registers 60.0 ps
main5,-,route,-2.3,-0.002,9.9,65,0,15605,107339,16.9,ECO letting hold fall 20 ps and repairing it after; port registers 23.8 ps at SS and 18.6 ps at FF
main6,44325d6,route,-3.2,-0.005,5.4,247,0,15749,109319,15.5,derived outline with the lockup fix and the ECO moving sibling port leaves together; port registers 25.9 ps at SS in sign-off; sign-off fails slack alone at -0.7 ps (signoff-full)
main9,9134905,route,1.7,0.0,5.4,247,0,15749,109318,15.5,port clock ECO repairing setup with 15 ps in hand; port registers 25.8 ps at SS in sign-off; whole sign-off passes with setup +0.5 ps at SS and hold +4.8 ps at FF (signoff-final)
main10a,-,route,4.8,0.0,11.8,118,0,16581,114163,18.0,do-not-use list in force and hold margin 15; ECO reads constraints after extraction and strips stream hold buffers after its moves; port registers 41.1 ps (closure-margin)
main10b,-,route,-12.7,-0.024,6.2,36,0,16599,114200,17.8,M5 and M7 reserve 10%; second ECO pass; legalization with old cells locked; ECO hold margin 12; port registers 32.8 ps (closure-margin)
main10c,-,route,-13.6,-0.027,7.0,36,0,16528,113262,18.0,legalization free again and ECO hold margin 5; port registers 32.7 ps (closure-margin)
fb,77f0d96,route,4.4,0.0,9.7,171,0,15696,109777,15.6,small sizes kept on purpose; ECO strips stream hold buffers before its moves; port registers 26.8 ps; sign-off setup +6.8 ps and hold +9.3 ps (closure-margin)
r2,-,route,15.0,0.0,9.0,222,0,15345,104115,17.1,SRAM clock buffers moved up the tree until the macro inputs meet hold; scan chains ordered by clock leaf after the tree; 77 hold cells at SRAM inputs against 3420; port registers 49.6 ps after the ECO (recovery-1.1)
r3,-,route,11.1,0.0,14.1,137,0,15412,105465,16.2,SRAM clock buffer set beside the tree buffer it drives through; ECO hold margin 12; port registers 28.0 ps; 268 hold cells at V set 1 inputs sized on the placement estimate (recovery-1.1)
r4,-,route,14.1,0.0,14.1,137,0,15387,105152,16.2,ECO strips hold cells at SRAM inputs with the stale stream ones and pads hold again (recovery-1.1)
r6,-,route,12.2,0.0,14.0,8,0,15420,105317,15.1,each SRAM behind a clock gate of its own enabled by its chip enable register; gate sized to ICGx4 beside the macro pin; 0 hold cells at SRAM inputs; port registers 38.8 ps (recovery-1.1)
r7,-,eco,4.5,-,-,8,-,-,-,-,ECO tries the next four candidates while a subtree stays over 30 ps; port registers 39.2 ps; final not run (recovery-1.1)
r8,5116ea4,route,7.1,0.0,14.1,1,0,15419,105176,15.1,20% reserve on M3 and M5; ECO moves single leaves still over 30 ps; port registers 29.4 ps; release 1.1 candidate (recovery-1.1)
r8-full,5116ea4,signoff,12.6,0.0,13.7,1,0,15419,105176,15.1,whole sign-off fails one item: the first flop of a scan chain (u_unload.buffer_q[228]) 40.5 ps from the mean at SS; 117.1 mW (recovery-1.1)
r9,-,route,7.8,0.0,11.3,3,0,15415,105301,15.5,every first flop on core_clk gets its own leaf buffer; gated ones run early; port registers 37.8 ps at SS (recovery-1.1)
r10,-,route,-3.3,0.0,8.8,2,0,15431,105431,15.8,chains opened by a flop on a plain leaf; gated first flops of six chains 42 ps early; ECO thrashes (recovery-1.1)
r11,a10f94b,route,1.5,0.0,14.0,2,0,15384,104823,15.1,only first flops on the plain tree get own leaf buffers and count in the ECO; port registers 31.0 ps; release 1.1 (recovery-1.1)
r12a,d9c7fa3,route,1.5,0.0,14.0,2,0,15384,104823,15.1,shared procedures of the flow scripts from the clock tree step; routed DEF bit-identical to r11 (recovery-1.1)
r12,693727e,route,7.8,0.0,17.4,2,0,15422,105468,15.0,ECO tries weaker leaf buffers on early port register units and pads hold to 15 ps; port registers 30.4 ps; release 1.1 (recovery-1.1)
r12-full,693727e,signoff,13.1,0.0,16.7,2,0,15423,105468,15.0,whole sign-off run of r12 with --record; SIGNOFF PASS; port registers 31.3 ps at SS; 116.97 mW (recovery-1.1)
release-1.1-r11,e3a9f4e,signoff,9.5,0.0,9.9,2,0,15384,104823,15.1,make signoff on a clean checkout: build r11 bit for bit; SIGNOFF PASS; port registers 31.8 ps at SS; 116.9 mW; check-views-sdc fails on outputs 2.7 ps over its 2 ps bound (release-1.1)
release-1.1,adeef66,signoff,13.1,0.0,16.7,2,0,15423,105468,15.0,make signoff on a clean checkout: build r12 bit for bit; SIGNOFF PASS and every own check; port registers 31.3 ps at SS; 116.97 mW; signoff run --release passed (release-1.1)
r13,1607eed,route,7.1,0.0,17.4,2,0,15428,105526,15.0,"functional ECO of release 1.2 on r12's routed database: 3 flops and 56 gates added, 1 gate removed, none of release 1.1 moved or resized (release-1.2)"
r13-full,1607eed,signoff,13.1,0.0,16.7,2,0,15428,105526,15.0,"whole sign-off run of r13 with --record; SIGNOFF PASS with frozen judged (59 added, 1 removed, 219 nets rerouted); port registers 31.3 ps at SS; 116.98 mW (release-1.2)"
release-1.2,9d860b3,signoff,13.1,0.0,16.7,2,0,15428,105526,15.0,make signoff on a clean checkout: release 1.1 and build r13 bit for bit; SIGNOFF PASS with frozen judged and every own check; signoff run --release passed (release-1.2)
r14n,cc78fc3,route,6.2,0.0,17.3,15,0,15664,109429,18.9,release 1.2's netlist folded and laid out anew without spares: utilization 62.7%; port registers 98.5 ps after the port clock ECO behind a delay cell of the clock tree (release-1.3)
r14,7d33522,route,14.7,0.0,17.3,3,0,15668,109064,19.8,34 spare clusters (510 cells) and a clock tree of plain buffers: port registers 33.3 ps; utilization 62.7% (release-1.3)
r18,-,route,15.1,0.0,17.3,2,0,15578,107753,20.1,synthesis following release 1.1's operators from a copy of the script at 7 threads with 34 clusters: port registers 16.8 ps; utilization 62.3% (release-1.3)
r19,7d8fcd2,route,15.7,0.0,17.3,1,0,15503,107215,19.7,27 clusters with the band at 60 um and without XOR2x1 and one BUFx2: utilization 62.0% (62.04%); spare report passes (release-1.3)
r19-full,7d8fcd2,signoff,18.6,0.0,16.9,1,0,15503,107215,19.7,make signoff on build r19 in the working tree: SIGNOFF PASS and every own check; port registers 20.1 ps at SS; 117.26 mW (release-1.3)
release-1.3,5a81415,signoff,18.6,0.0,16.9,1,0,15503,107215,19.7,make signoff on a clean checkout: build r19 byte for byte; SIGNOFF PASS and every own check with the spare report; signoff run --release passed (release-1.3)
r20,40f7ee8,route,15.7,0.0,17.3,-,0,15503,107215,19.7,"metal-only ECO of release 1.4 on r19: 11 spares joined, 41 pins, 35 nets routed again with 0 violations; base DEF equal to r19's at 4 and 8 threads; equivalence proved with the patched hints (release-1.4)"
r20-full,51ada15,signoff,19.9,0.0,16.9,-,0,15503,107215,19.7,"whole sign-off run of r20: frozen, equiv and rtl passed; FAIL on constrained and record because only the functional mode was read from the included [[mode]] tables (12b59ab); mutant 97 new among the survivors (release-1.4)"
r20-modes,12b59ab,signoff,19.9,0.0,16.9,-,0,15503,107215,19.7,"sign-off --only slack clocks constrained sdc on r20 with both modes: all passed; shift setup +424.1 ps and hold +16.9 ps (release-1.4)"
release-1.4,d02ee4b,signoff,19.9,0.0,16.9,-,0,15503,107215,19.7,"make signoff on a clean checkout: r19 and r20 DEFs byte for byte; SIGNOFF PASS with frozen judged (0 added, removed, resized, moved; 35 nets rerouted) and every own check; mutant 97 caught; signoff run --release passed (release-1.4)"
release-1.4-ci,6d04818,signoff,19.9,0.0,16.9,-,0,15503,107215,19.7,"make signoff on a clean checkout of 6d04818: the same DEFs byte for byte, SIGNOFF PASS and every own check (58 min); .ci/run on a clean clone passed in 59 min (release-1.4)"
