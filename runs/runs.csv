run,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,note
closure-r1,24c8743,place,-311.6,-228.1,-14.0,0.099,-,15771,111490,6.9,starting point on the 289 x 170 die; synthesis misses its estimate by 98 ps
closure-s1,ad787c4,place,-366.3,-165.1,-16.4,0.100,-,15959,114709,7.2,synthesis margin and estimate settings; placement swaps late cells to RVT
closure-t1,-,place,-102.0,-10.7,-13.9,0.099,-,15290,109739,14.7,old synthesis settings with the scan_en setup exception and the adder bar in the layout (trial)
closure-s3,-,place,-119.4,-1.8,-13.9,0.100,-,15265,108638,12.0,new synthesis settings with the scan_en setup exception and no repair after placement (trial)
closure-p1,ec08658,place,15.5,0.0,-11.3,0.100,-,15209,109183,12.9,scan_en setup exception and setup repair after placement
closure-q1,7c56905,place,18.6,0.0,-6.1,0.099,-,15323,111022,13.6,sticky bits and load element class off the long chains
closure-final,5469e6d,place,21.7,0.0,-11.3,0.099,-,15160,107803,12.9,square-root flag copied in fp_divsqrt; stage slack, fanout and SLVT checks pass
integ-place,427443c,place,21.7,0.0,-11.3,0.099,-,15160,107803,12.9,integration build on the 289 x 170 outline; early sign-off and the equivalence check of the placed scan netlist pass
ir-first,4630d30,route,-,-,-,-,-,-,-,-,static IR at TT on the first routed layout: VDD 1.97% and VSS 1.51% against 3%
backend-b3,-,route,-432.1,-8.6,8.5,1276,31,15627,107866,15.3,first routed trial; M8 straps 0.9 um apart break the spacing rule; core_clk WNS -60.6 ps; overflow in tracks over the adjusted capacity
backend-b4,-,route,-337.9,-4.8,8.1,142,0,15592,107380,15.7,M8 straps of 1.5 um with 1 um gaps and a smaller M6 reserve; core_clk WNS -2.4 ps; the scan_in crossings set the WNS
backend-b7,-,route,-240.9,-2.7,9.4,10,0,15472,106390,17.3,leaf clusters of 20 um; core_clk WNS +6.5 ps
backend-b9,6e7ee9c,route,-228.8,-2.6,1.7,8,0,15482,106441,17.4,first committed flow to GDS; core_clk WNS +6.1 ps; the scan_in crossings set the WNS; port registers 48 ps off the mean at SS
backend-final,e213ecf,route,-249.7,-2.7,9.4,32,0,15531,107052,17.4,port registers on leaf buffers of their own and 33.3 ps off the mean at SS; core_clk WNS +7.0 ps; the scan_in crossings set the WNS
