run,design,stage_reached,clock,setup_wns_ps,setup_tns_ps,hold_wns_ps,gp_overflow,drc_count,cell_area_um2,utilization_pct,die_um
standin_scan_enable,stand-in lane,3_6 placement repair,clk,33.2,0.0,not reported,not recorded,not routed,not recorded,not recorded,134.0 x 67.2
lane_synth_adders,tiller_lane,synthesis,clk,-17 (estimate),not reported,not timed,none,none,6590.2,none,none
lane_place_1,tiller_lane,3_6 placement repair,clk,44.2,0.0,18.9,0.0988,not routed,not recorded,not recorded,175.4 x 88.8
lane_outline_134x67,tiller_lane,2_2 macro placement (stopped),clk,not reached,not reached,not reached,not reached,not routed,6599.7 (synthesized),77 (synthesized),134.0 x 67.2
lane_place_2,tiller_lane,3_6 placement repair,clk,9.0,0.0,19.2,0.0974,not routed,7732 (cells taps macros),51.5,175.4 x 88.8
lane_place_3 first try,tiller_lane (3 engines),2_2 macro placement (stopped),clk,not reached,not reached,not reached,not reached,not routed,5121.8 (synthesized),43.9 (synthesized),154.8 x 78.6
lane_place_3,tiller_lane (3 engines),3_6 placement repair,clk,53.0,0.0,19.3,0.0962,not routed,5912 (cells taps macros),50.7,154.8 x 78.6
top_place_1,tiller_top,3_6 placement repair,clk,-645.7,-874610.6,28.7,not recorded,not routed,not recorded,not recorded,265.1 x 360.5
top_place_1,tiller_top,3_6 placement repair,cclk,-107.6,-501.7,24.0,not recorded,not routed,not recorded,not recorded,265.1 x 360.5
top_place_2,tiller_top,3_6 placement repair,clk,-37.6,-291.2,24.1,not recorded,not routed,not recorded,not recorded,274.8 x 360.5
top_place_2,tiller_top,3_6 placement repair,cclk,-98.6,-393.8,23.5,not recorded,not routed,not recorded,not recorded,274.8 x 360.5
lane_place_4,tiller_lane (ready RTL),3_6 placement repair,clk,60.1,0.0,18.8,0.0966,not routed,6030 (cells taps macros),50.6,156.5 x 79.4
top_place_3,tiller_top (ready RTL),3_6 placement repair,clk,160.5,0.0,25.0,0.0963,not routed,not recorded,71.0,274.8 x 360.5
top_place_3,tiller_top (ready RTL),3_6 placement repair,cclk,206.3,0.0,39.9,0.0963,not routed,not recorded,71.0,274.8 x 360.5
lane_route_1,tiller_lane (ready RTL),6 final and GDS (sign-off FAIL),clk,32.2 (sign-off SS),0.0,5.3 (sign-off FF),0.0966,0 (router and drc),5716.4,not recorded,156.5 x 79.4
lane_route_2,tiller_lane (ready RTL),6 final and GDS (sign-off stopped after clocks),clk,36.4 (sign-off SS),0.0,6.2 (sign-off FF),not recorded,0 (router),not recorded,not recorded,156.5 x 79.4
lane_route_3,tiller_lane (ready RTL),6 final and GDS (SIGNOFF PASS),clk,37.4 (sign-off SS),0.0,5.3 (sign-off FF),0.0966,0 (router and drc),5693.4,52.1,156.5 x 79.4
lane_route_4,tiller_lane (ready RTL),6 final and GDS (SIGNOFF PASS),clk,57.1 (sign-off SS),0.0,5.4 (sign-off FF),0.0977,0 (router and drc),5679.7,52.0,156.5 x 79.4
top_route_1,tiller_top (ready RTL),5_1 global route (stopped: congestion),clk,-182.4 (flow at the tree),-608.4,5.3 (flow FF at the tree),not recorded,not routed,not recorded,not recorded,274.8 x 360.5
top_route_2,tiller_top (ready RTL),6 final and GDS (not signed off),clk,2.6 (flow SS),0.0,6.1 (flow FF),0.0958,0 (router),68774 (design area),71,274.8 x 360.4
top_route_3,tiller_top (ready RTL),6 final and GDS (not signed off),clk,2.0 (flow SS),0.0,2.1 (flow FF),0.0961,0 (router),68887 (design area),72,274.8 x 360.4
lane_route_5,tiller_lane (frozen outline),6 final and GDS (SIGNOFF PASS),clk,57.1 (sign-off SS),0.0,5.4 (sign-off FF),0.0977,0 (router and drc),5679.7,52.0,156.5 x 79.4
lane_route_6,tiller_lane (frozen outline and pins),6 final and GDS (SIGNOFF PASS),clk,57.1 (sign-off SS),0.0,5.4 (sign-off FF),0.0977,0 (router and drc),5679.7,52.0,156.5 x 79.4
top_route_4,tiller_top (scan from u_lane3 and FIFO straps),6 final and GDS (partial sign-off: electrical fails),clk,16.0 (sign-off SS),0.0,5.2 (sign-off FF),not recorded,0 (router),6910.4,71.6,274.8 x 360.5
top_route_5,tiller_top (RTL 295cccd),6 final and GDS (stopped: ECO left 4 slew misses),clk,0.1 (flow SS),0.0,6.4 (flow FF),not recorded,0 (router),not recorded,not recorded,274.8 x 360.5
top_route_6,tiller_top (scan enable repaired at the tree),6 final and GDS (sign-off stopped at 45 min: all finished checks pass),clk,2.0 (flow SS),0.0,6.8 (flow FF),not recorded,0 (router),not recorded,not recorded,274.8 x 360.5
top_route_7,tiller_top (RTL 92b1dd6 and frozen pins),6 final and GDS (stopped: 11 slew misses),clk,0.7 (flow SS),0.0,5.7 (flow FF),not recorded,0 (router),not recorded,not recorded,274.8 x 360.5
top_route_9,tiller_top (M8 and M9 straps at 10 um; experiment),6 final and GDS (ir only: FAIL 2.35%; not adopted),clk,8.0 (flow SS),0.0,6.2 (flow FF),not recorded,0 (router),not recorded,not recorded,274.8 x 360.5
top_route_8,tiller_top (frozen RTL and pins),6 final and GDS (sign-off FAIL: ir drc mutants),clk,62.3 (sign-off SS),0.0,6.0 (sign-off FF),not recorded,18028 (drc; router 0),6556.7,71.2,274.8 x 360.5
lane_route_7,tiller_lane (0.312 um M5 straps),6 final and GDS (SIGNOFF PASS),clk,42.4 (sign-off SS),0.0,6.7 (sign-off FF),not recorded,0 (drc; router 0),5662.5,51.8,156.5 x 79.4
top_route_10,tiller_top (M8 pairs over the lanes' middles; DRC-clean stacks),6 final and GDS (ir only: PASS 1.41%),clk,35.3 (flow SS),0.0,7.4 (flow FF),not recorded,0 (router),not recorded,not recorded,274.8 x 360.5
top_route_11,tiller_top (bottom M8 pair; wider FIFO straps),6 final and GDS (own drop analysis only),clk,17.2 (flow SS),0.0,7.8 (flow FF),not recorded,0 (router),not recorded,not recorded,274.8 x 360.5
top_route_12,tiller_top (west M5 pair),6 final and GDS (sign-off OPEN: mutants),clk,38.7 (sign-off SS),0.0,7.5 (sign-off FF),not recorded,0 (drc; router 0),6548.4,not recorded,274.8 x 360.5
top_route_13,tiller_top (lanes balanced on the tree by their registers' mean),6 final and GDS (slack electrical clocks only: PASS),clk,32.5 (sign-off SS),0.0,8.1 (sign-off FF),0 (real tracks),0 (router),6436.5,71.1,274.8 x 360.5
clean_signoff_1,tiller_lane (make signoff from a clean checkout of df7fb3c),6 final and GDS (SIGNOFF PASS),clk,42.4 (sign-off SS),0.0,6.7 (sign-off FF),0 (real tracks),0 (drc; router 0),5662.5,51.8,156.5 x 79.4
clean_signoff_1,tiller_top (make signoff from a clean checkout of df7fb3c),6 final and GDS (SIGNOFF OPEN: mutants),clk,32.5 (sign-off SS),0.0,8.1 (sign-off FF),0 (real tracks),0 (drc; router 0),6436.5,71.1,274.8 x 360.5
keyed_lane_route_1,tiller_lane keyed (key select in each engine),5_1 global route (failed: congestion over the engines),clk,not reached,not reached,not reached,46% of the die over capacity,not reached,not recorded,54.8 placed,156.5 x 79.4
keyed_lane_route_2,tiller_lane keyed (one start-key bus),6 final and GDS,clk,27.2 (flow SS),0.0,5.6 (flow FF),0 (real tracks),0 (router),not recorded,53.6 placed,156.5 x 79.4
keyed_top_route_1,tiller_top keyed (on keyed_lane_route_2),6 final and GDS,clk,41.6 (flow SS),0.0,7.0 (flow FF),0 (real tracks),0 (router),not recorded,not recorded,274.8 x 360.5
keyed_lane_route_2,tiller_lane keyed (whole sign-off with the keyed bench),6 final and GDS (SIGNOFF PASS),clk,36.4 (sign-off SS),0.0,5.6 (sign-off FF),0 (real tracks),0 (drc; router 0),6138.4,55.8,156.5 x 79.4
keyed_top_route_2,tiller_top keyed (flat hold of the inputs at the routed ECO),6 final and GDS,clk,21.8 (flow SS),0.0,7.0 (flow FF),0 (real tracks),0 (router),not recorded,not recorded,274.8 x 360.5
release_1_0,tiller_lane (make signoff from a clean checkout of 1de0b98),6 final and GDS (SIGNOFF PASS),clk,42.4 (sign-off SS),0.0,6.7 (sign-off FF),0 (real tracks),0 (drc; router 0),5662.5,51.8,156.5 x 79.4
release_1_0,tiller_top (make signoff from a clean checkout of 1de0b98),6 final and GDS (SIGNOFF OPEN: mutants),clk,32.5 (sign-off SS),0.0,8.1 (sign-off FF),0 (real tracks),0 (drc; router 0),6436.5,71.1,274.8 x 360.5
release_1_0,tiller_lane keyed (make signoff from a clean checkout of 1de0b98),6 final and GDS (SIGNOFF PASS),clk,36.4 (sign-off SS),0.0,5.6 (sign-off FF),0 (real tracks),0 (drc; router 0),6138.4,55.8,156.5 x 79.4
release_1_0,tiller_top keyed (make signoff from a clean checkout of 1de0b98),6 final and GDS (SIGNOFF OPEN: mutants),clk,45.3 (sign-off SS),0.0,6.9 (sign-off FF),0 (real tracks),0 (drc; router 0),6574.4,71.2,274.8 x 360.5
keyed_top_eco_1,tiller_top keyed 1.1 (routed ECO of the 1.1 RTL into the 1.0 keyed top),6 final and GDS (sign-off slack FAIL),clk,-121.8 (sign-off SS),-64250 (1236 endpoints),-5.8 (sign-off FF),0,0 (router),not recorded,not recorded,274.8 x 360.5
release_1_1,tiller_top keyed 1.1 (new layout in the frozen floorplan; clean clone of ffb391a),6 final and GDS (SIGNOFF PASS),clk,8.3 (sign-off SS),0.0,8.0 (sign-off FF),0 (real tracks),0 (drc; router 0),7190.1,not recorded,274.8 x 360.5
release_1_1,tiller_top keyed 1.1 (one make signoff from a clean checkout of 847999f),6 final and GDS (SIGNOFF PASS),clk,8.3 (sign-off SS),0.0,8.0 (sign-off FF),0 (real tracks),0 (drc; router 0),7190.1,not recorded,274.8 x 360.5
release_1_1,tiller_top keyed 1.1 (signoff run --release on 847999f),6 final and GDS (SIGNOFF PASS; record 21 of 21),clk,8.3 (sign-off SS),0.0,8.0 (sign-off FF),0 (real tracks),0 (drc; router 0),7190.1,not recorded,274.8 x 360.5
release_1_2,tiller_top (new layout of the release 1.2 RTL in the frozen floorplan),6 final and GDS (SIGNOFF PASS),clk,42.0 (sign-off SS),0.0,6.0 (sign-off FF),not recorded,0 (drc; router 0),6418.2,71.1,274.8 x 360.5
release_1_2,tiller_top keyed (new layout of the release 1.2 keyed RTL in the frozen floorplan),6 final and GDS (SIGNOFF PASS),clk,39.0 (sign-off SS),0.0,6.0 (sign-off FF),not recorded,0 (drc; router 0),7043.1,71.7,274.8 x 360.5
release_1_2,tiller_top (signoff run --release on c65ca55),6 final and GDS (SIGNOFF PASS; record 21 of 21),clk,42.0 (sign-off SS),0.0,6.0 (sign-off FF),not recorded,0 (drc; router 0),6418.2,71.1,274.8 x 360.5
release_1_2,tiller_top keyed (signoff run --release on c65ca55),6 final and GDS (SIGNOFF PASS; record 21 of 21),clk,39.0 (sign-off SS),0.0,6.0 (sign-off FF),not recorded,0 (drc; router 0),7043.1,71.7,274.8 x 360.5
