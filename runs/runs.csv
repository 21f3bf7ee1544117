run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells
tile-01,cmu_tile,3_3_place_gp,-199.8,-18653.0,-7.6,0,n/a,14079.8,44195
tile-02,cmu_tile,3_3_place_gp,60.0,0.0,-8.3,0,n/a,14079.8,39082
tile-03,cmu_tile,3_5_place_dp,59.0,0.0,-8.2,0,n/a,14079.8,39082
tile-04,cmu_tile,3_3_place_gp,40.8,0.0,-8.1,0,n/a,14079.8,38998
tile-05,cmu_tile,3_3_place_gp,81.9,0.0,-6.2,0,n/a,12124.9,30886
top-01,cmu,3_3_place_gp,-99.4,-3167.4,-87.0,n/a,n/a,109760,45890
top-02,cmu,3_3_place_gp,-61.4,-8285.1,-83.4,n/a,n/a,152760,40277
top-03,cmu,3_5_place_dp,-123.9,-19364.4,-86.9,20487,n/a,152760,42846
top-04,cmu,3_5_place_dp,-58.9,-7981.8,-5.1,15214,n/a,133371,42523
top-05,cmu,3_5_place_dp,-74.8,-7512.5,-5.3,2667,n/a,134826,42570
tile-06,cmu_tile,6_final,73.8,0.0,-0.9,0,0,12125.0,33536
tile-07,cmu_tile,6_final,77.9,0.0,0.4,0,0,12125.0,33093
top-06,cmu,3_5_place_dp,-43.1,-707.4,-5.3,2229,n/a,134826,42240
top-07,cmu,3_5_place_dp,-342.9,-1218309.9,-8.8,31917,n/a,134826,43019
top-08,cmu,3_5_place_dp,-40.4,-447.4,-8.5,1049,n/a,134826,43721
top-08,cmu,4_1_cts,-85.0,-3701.3,-58.5,n/a,n/a,134826,46819
top-08,cmu,5_1_grt,-137.6,-15961.1,-130.6,0,n/a,134826,46819
tile-08,cmu_tile,6_final,69.5,0.0,10.7,0,0,12125.0,35061
top-09,cmu,3_5_place_dp,-161.0,-400.3,-8.3,n/a,n/a,180133,46527
top-09,cmu,4_1_cts,-46.5,-269.9,-88.0,n/a,n/a,180133,47480
top-09,cmu,5_1_grt,n/a,n/a,n/a,288,n/a,180133,n/a
top-10,cmu,3_5_place_dp,-36.7,-53.5,-8.5,n/a,n/a,180133,46746
top-10,cmu,4_1_cts,31.7,n/a,-53.8,n/a,n/a,180133,47672
top-10,cmu,5_1_grt,-22.9,-364.9,-30.2,0,n/a,180133,50079
top-10,cmu,6_final,-91.0,-246.1,-60.3,0,0,180133,50079
top-11,cmu,3_5_place_dp,-42.9,-108.7,-12.5,n/a,n/a,180133,45908
top-11,cmu,4_1_cts,36.2,n/a,-19.7,n/a,n/a,180133,46865
top-11,cmu,5_1_grt,n/a,n/a,n/a,406,n/a,180133,n/a
top-12,cmu,3_5_place_dp,-19.9,-169.7,-12.8,n/a,n/a,180133,46497
top-12,cmu,4_1_cts,39.1,n/a,-9.7,n/a,n/a,180133,n/a
tile-09,cmu_tile,6_final,68.8,0.0,10.4,0,0,12125.0,35408
eco-tile-01,cmu_tile,eco 6_final,29.4,0.0,10.4,0,0,12125.0,35408
top-13,cmu,3_5_place_dp,-27.9,-124.6,-14.5,n/a,n/a,180133,46496
top-13,cmu,4_1_cts,30.4,n/a,-24.6,n/a,n/a,180133,n/a
top-13,cmu,5_1_grt,-56.9,-187.4,-61.9,0,n/a,180133,n/a
top-13,cmu,6_final,22.3,0.0,-69.4,0,0,180133,47873
tile-10,cmu_tile,6_final,68.8,0.0,10.4,0,0,12125.0,35408
top-14,cmu,3_5_place_dp,-43.1,-280.1,-8.9,n/a,n/a,180133,46581
top-14,cmu,4_1_cts,29.1,n/a,-11.2,n/a,n/a,180133,47537
top-14,cmu,5_1_grt,-24.7,-54.9,10.0,0,n/a,180133,49040
top-14,cmu,6_final,31.1,0.0,-36.4,0,0,180133,49494
eco-tile-02,cmu_tile,eco 6_final,29.4,0.0,10.4,0,0,12125.0,35408
top-15,cmu,5_2_route (repaired),-25.9,-264.3,-36.2,n/a,0,180133,n/a
top-16,cmu,5_1_grt,-40.3,-80.2,28.0,0,n/a,180133,n/a
top-16,cmu,6_final,-19.4,-199.1,8.0,0,0,180133,61239
top-17,cmu,6_final,4.2,0.0,7.7,0,0,180133,61264
eco-top-01,cmu,eco 6_final,-38.1,-40.0,10.0,0,0,180133,61290
top-18,cmu,6_final,10.6,0.0,7.7,0,0,180133,61264
eco-top-02,cmu,eco 6_final,11.3,0.0,10.0,0,0,180133,61290
tile-11,cmu_tile,6_final,68.8,0.0,10.4,0,0,12125.0,35408
eco-tile-03,cmu_tile,eco 6_final,29.4,0.0,10.4,0,0,12125.0,35408
top-19,cmu,5_1_grt,-40.3,-80.2,28.0,0,n/a,180133,n/a
top-19,cmu,6_1_close (route stopped),-20.4,-20.4,5.0,0,53,180133,n/a
top-19,cmu,6_final (closing round 3),-5.3,-14.5,-44.0,0,0,180133,61280
top-19,cmu,6_final (closing round 5),-0.3,-0.3,8.8,0,0,180133,61302
top-19,cmu,6_final (closing round 6),-1.5,-1.7,8.8,0,0,180133,61304
top-19,cmu,6_final (closing round 6 and close_swap at ddf1baa; ten nets open),13.7,0.0,8.8,0,0,180133,61304
top-19,cmu,6_final (closing round 6 and close_swap at ca66ab5),7.1,0.0,8.8,0,0,180133,61304
eco-top-03,cmu,eco 6_final,12.0,0.0,8.5,0,0,180133,61329
release-1.0,cmu_tile,6_final,68.8,0.0,10.4,0,0,12125.0,35408
release-1.0,cmu,5_1_grt,-40.3,-80.2,28.0,0,n/a,180133,n/a
release-1.0,cmu,6_final,7.1,0.0,8.8,0,0,180133,61304
tile-12,cmu_tile,6_final,68.8,0.0,10.4,0,0,12125.0,35408
eco-tile-04,cmu_tile,eco 6_final (869.5 ps),29.3,0.0,10.4,0,0,12125.0,35408
top-20,cmu,6_final (closing round and close_swap),9.0,0.0,4.2,0,0,180133,64438
eco-top-04,cmu,eco 6_final (869.5 ps; final report),5.7,0.0,7.8,0,n/a,180133,n/a
top-21,cmu,6_final (closing round with the island rule and close_swap),5.8,0.0,4.4,0,0,180133,64438
eco-top-05,cmu,eco 6_final (869.5 ps; final report),3.3,0.0,7.8,0,0,180133,64456
