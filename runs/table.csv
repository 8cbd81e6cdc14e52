run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
ldpc_engine_place,ldpc_engine,place,17.6,0,,,,15409,61.7,planned core 125.01 x 200.07 um
ldpc_engine_place,ldpc_engine,place,-131.1,-17052,,,,15483,54.2,core 133.65 x 213.84 um
ldpc_engine_place,ldpc_engine,place,56.9,0,,,,15404,53.9,scan_en on two cycles in the flow SDC
ldpc_engine_cts,ldpc_engine,cts,17.8,0,14.8,,,,,SRAM clocks on the nearest leaf; 2411 hold buffers
ldpc_engine_cts,ldpc_engine,cts,42.4,0,11.8,,,15806,55.3,SRAM clock buffers fed from the matching tree level; 2836 hold buffers
ldpc_top_place,ldpc_top,place,-3430.8,-261858,,,,,,stand-in engine views; test_mode and reset bounds timed paths through the reset bypass
ldpc_top_place,ldpc_top,place,-296.3,-29713,,,,,,scan_out feedthroughs held to the 423 ps budget
ldpc_top_place,ldpc_top,place,-33.8,-34,,,,,,scan ports bounded by two periods outside shift
ldpc_top_place,ldpc_top,place,-268.2,-808,,,,,,out_first gated by out_valid in the RTL; repair before legalization
ldpc_top_place,ldpc_top,place,2.1,0,,,,2926,6.4,die 675 x 450 um for the 135.81 x 216 um engine
ldpc_engine_route,ldpc_engine,route,,,,0,,,,detailed route killed at 19.1 GB on eight threads
ldpc_engine_route,ldpc_engine,final,24.8,0,4.2,0,5,15848,55.5,M4 spacing at each stacked SRAM joint; 11 nets on M6 in the band
ldpc_top_cts,ldpc_top,place,-1924.2,-1426168,,,,,,stand-in engine views; scan flops; crossing bounds lost in the swap
ldpc_top_cts,ldpc_top,place,-13.0,-13,,,,3067,,stand-in engine views; constraints read again after swap and stitch
ldpc_top_cts,ldpc_top,cts,-74.3,-236,10.3,,,3820,,stand-in engine views; 4494 hold buffers
ldpc_top_cts,ldpc_top,place,-63.3,-101,,,,3042,,routed engine views
ldpc_top_cts,ldpc_top,cts,-187.0,-1111,10.0,,,3925,,routed engine views; 6759 hold buffers at a 50% buffer limit
ldpc_top_cts,ldpc_top,cts,-185.0,-285,10.5,,,3898,,delay buffers at the engine clock pins; mbist_en on two cycles; 6369 hold buffers
ldpc_top_cts,ldpc_top,global_route,-152.9,-1828,-48.6,2014,,,,three congestion iterations; 1716 of 1758 congested gcells over the inner engines
ldpc_engine_route,ldpc_engine,final,10.0,0,2.3,0,0,15938,55.8,SRAMs 0.192 um apart; band blocked in slabs around every strap
ldpc_engine_grid,ldpc_engine,cts,,,,,,,,own drop estimate 404 mV (57.7%) with SRAM grids of their own on M6
ldpc_engine_grid,ldpc_engine,cts,,,,,,,,own drop estimate 13.2 mV (1.89%) with the core M6 over the SRAMs
ldpc_engine_grid,ldpc_engine,cts,,,,,,,,own drop estimate 8.5 mV (1.22%) with M5 straps at 2.7 um
ldpc_engine_route,ldpc_engine,place,-10.2,-17,,,,15473,54.1,M5 straps at 2.7 um; BIST pattern into the SRAM data pins
ldpc_engine_route,ldpc_engine,cts,34.7,0,11.7,,,,,BUFx4f SRAM clock buffers; 2477 hold buffers
ldpc_engine_route,ldpc_engine,final,-53.7,-559,2.5,0,0,15928,55.7,bist_mode to the SRAM inputs; 49 slew pins over 320 ps; router peak 20.0 GB
ldpc_engine_route,ldpc_engine,place,0.0,0,,,,15745,55.0,BIST command registered in each SRAM wrapper; repair 20% under slew and capacitance limits
ldpc_engine_route,ldpc_engine,cts,26.6,0,11.8,,,,,3163 hold buffers
ldpc_engine_route,ldpc_engine,global_route,11.1,0,,0,,,,
ldpc_engine_route,ldpc_engine,final,-69.5,-685,-1.1,0,0,16280,57.0,canceller net of 124 loads routed at 474 ps slew
ldpc_top_route,ldpc_top,cts,5.2,0,13.8,,,,,in_ pin stage loads on in_ready; previous engine views; 6308 hold buffers
ldpc_top_route,ldpc_top,global_route,,,,12207,,,,engine abstract closed below M6; link stages placed freely
ldpc_top_route,ldpc_top,cts,-33.7,,14.5,,,,,fourth engine's views; link regions; 1685 hold buffers
ldpc_top_route,ldpc_top,global_route,,,,37028,,,,three congestion iterations; over the inner engines' bands
ldpc_engine_eco,ldpc_engine,final,-87.7,-1216,,0,,,,ECO round 1: repair_design on the routed database; 95 slew misses left
ldpc_engine_eco,ldpc_engine,final,-31.0,-355,,0,0,,,ECO round 2: fanout limit on the one slew net; nine buffers in a row
ldpc_engine_eco,ldpc_engine,final,21.3,0,7.9,0,0,16281,57.0,ECO round 3: slew net split into six clusters by place
ldpc_engine_signoff,ldpc_engine,signoff,11.1,,6.4,,0,16281,57.0,third whole sign-off run on the ECO; IR drop 1.22% open
ldpc_top_route,ldpc_top,global_route,,,,57038,,,,repeaters moved back to the spine after repair
ldpc_top_route,ldpc_top,global_route,,,,16278,,,,link nets placed level with their pins before repair
ldpc_top_route,ldpc_top,global_route,,,,8156,,,,same with M6 without routing reserve
ldpc_top_route,ldpc_top,cts,6.9,,13.8,,,,,final build on the ECO engine views; 4506 hold buffers
ldpc_top_route,ldpc_top,global_route,-90.4,,-13.1,2412,,,,final build; ten congestion iterations; no repair after global route
ldpc_top_route,ldpc_top,final,-62.8,-2560.8,-8.4,2412,1759,4313,80.0,detailed route capped at nine passes on twelve threads; 2010 slew pins on unrepeated link nets
ldpc_top_route,ldpc_top,global_route,-215.5,,-6.0,3778,,,,trial: BUFx6f at the spine's edge on 817 outer inputs; not kept
ldpc_top_signoff,ldpc_top,signoff,-62.8,,-5.2,,1759,4132,80.0,first whole sign-off run; IR 2.24%/2.59%; port skew 113 ps
ldpc_engine_grid,ldpc_engine,global_route,10.9,0,,0,,,,trial: table SRAM on an M6 pair with wide M5; drop estimate 0.39%/0.31%
ldpc_engine_rebuild,ldpc_engine,place,62.7,0,,,,,54.5,rebuild: 60 fF link load and BUFx6f output drivers; chains end on reset-cleared flops
ldpc_engine_rebuild,ldpc_engine,cts,11.3,0,14.4,,,,,3643 hold buffers
ldpc_engine_rebuild,ldpc_engine,global_route,,,,0,,,,475524 um
ldpc_engine_rebuild,ldpc_engine,detailed_route,,,,,0,,,six passes on eight threads; first attempt killed by the kernel for memory beside a CI run
ldpc_engine_rebuild,ldpc_engine,eco,,,,,12,,,not kept: DRT-1231 on an SE pin then 12 markers after two reroutes
ldpc_engine_rebuild,ldpc_engine,signoff,12.7,0,2.6,,0,6076,56.4,SIGNOFF PASS; drop 0.243%/0.308% at virus power 82.36 mW
ldpc_top_cts_trial,ldpc_top,cts,4.1,,11.9,,,,,own trunk and balance; own skew 66.7/78.5 ps; 1557 hold buffers; third engine's views
ldpc_top_links_trial,ldpc_top,global_route,-122.8,-1172,-25.6,2360,,,,planned link drivers and swapped regions; 0 link inputs over slew; third engine's views
ldpc_top_trial,ldpc_top,global_route,-200.8,-9097,-0.5,1176,,,,"all fixes together, third engine's views; worst functional -125 ps on cfg_data"
ldpc_top_trial,ldpc_top,global_route,-225.5,-1547,3.5,2907,,,,"all fixes together, rebuilt engine's views; CTS setup -6.9 ps, 1441 hold buffers"
ldpc_top_rv_trial,ldpc_top,global_route,,,,600,,,,rebuilt engine's trial database with the engine routing view and the top's M5 obstruction; 10 iterations
ldpc_top_rv_trial,ldpc_top,global_route,,,,0,,,,same with 30 iterations (1:55)
ldpc_top_build,ldpc_top,global_route,-105.4,-655,0.7,0,,,,first build on the routing view and engine M7 pairs (3c81c58); shared drivers for outer pairs
ldpc_top_build,ldpc_top,global_route,-218.1,-1935,0.2,0,,,,a driver on every outer pin; 93 outer nets detoured through the central channel
ldpc_top_build,ldpc_top,global_route,-29.7,-135,-0.5,0,,,,critical nets 10% and resistance-aware (12:19); 363 detoured nets left
ldpc_engine_clean,ldpc_engine,signoff,12.7,0,2.6,,0,6076,56.4,clean clone of 1f66b41 by make signoff; SIGNOFF PASS; every figure as the rebuild
ldpc_top_rebuild,ldpc_top,cts,6.4,,10.9,,,,,own tree on the rebuilt engine's views (flow of 1f66b41); 1817 hold buffers
ldpc_top_rebuild,ldpc_top,global_route,-29.7,-135,-0.5,0,,,,same as the previous session's build of the same flow
ldpc_top_rebuild,ldpc_top,detailed_route,,,,,34,,,eight passes on 12 threads in 99.6 min and 29.0 GB; all M7 south-edge pins against the straps
ldpc_top_rebuild,ldpc_top,final,-72.1,-269.6,-30.1,0,34,,,1267 slew pins; flow drop VDD 4.78% VSS 32.96% (channel edge rows)
ldpc_top_grid_trial,ldpc_top,place,,,,,,,,engines' cover 0.54 um above and below: flow drop VSS 58.4 to 11.8 mV at placement; floorplan check passed
ldpc_top_signoff_named,ldpc_top,signoff,-53.5,,-1.1,,34,4092,,route-stage database of 1f66b41 with nets renamed; IR 1.70%/1.63% at 664 mW; output setup -74.4 ps; 1267 slew pins
ldpc_top_grid_fix,ldpc_top,global_route,-304.1,-1336,-6.5,42,,,,engine grid halo 0.54 um above and below (af5105c); 40 gcells of M7 overflow; taken back
ldpc_top_rows_trial,ldpc_top,global_route,-19.0,-65,2.2,0,,,,rows 1.35 um from the engines; flow drop at placement VSS 11.6 mV; kept (cd3442b)
ldpc_top_next,ldpc_top,global_route,-19.0,-65,2.2,0,,,,"build of cd3442b (rows 1.35 um, clock nets renamed); same as the rows trial; detailed route not finished in the session"
ldpc_top_route_cd3442b,ldpc_top,route,-45.2,-305,-6.3,0,30,,,build of cd3442b; detailed route 68.6 min on 12 threads; 29 of 30 markers at the south-edge M7 pins; 1212 slew pins
ldpc_top_eco_grt_probe,ldpc_top,eco_global_route,,,,0,,,,incremental route of the ECO on the 1f66b41 top: 25% reserve did not end; no reserve 1110 nets in 293 s without overflow (30a68dd)
ldpc_top_eco1,ldpc_top,eco,-37.2,-75,0.4,,0,,,first ECO of the cd3442b top (c328e9d): out_ gate ICGx8DC; route took up every net (13910 markers after pass 1) and ended clean; 91 slew pins; sign-off: LVS and routing pass
ldpc_top_eco2,ldpc_top,eco,-20.1,-20,1.1,0,0,,,second ECO of the cd3442b top (c4ed1a0): link drivers free; slew margin 30%; setup margin 20 ps; full global route 3.5 min; route 7 passes to 0; sign-off --only: output setup -17.2 ps on out_first; slew 0
ldpc_top_eco3,ldpc_top,eco,-37.6,-38,5.0,0,12,,,third ECO of the cd3442b top (ebd6bdc): engine arcs derated 0.76 early and 70 ps more setup uncertainty at engine pins for the repair; 629 hold buffers; out_first gate moved; 9 chains re-ended; setup and hold from the repair's model; route 9 passes to 12 markers
ldpc_top_eco3_route,ldpc_top,eco_route,10.9,0,3.3,,0,,80.09,route stage of the third ECO (5a6f864): 8 marker nets routed again 49 min; whole sign-off: 27 pass; slew 88 pins (86 outer engine link pins 730 ps); flat setup -56.1 ps at SS; four-state 15 of 15
ldpc_top_link,ldpc_top,link_route,10.4,0,1.8,0,0,,80.09,first link route of the third ECO (5aa74c8): 824 outer input links and 26 nets over 256 ps routed on M6-M7 (CLOCK layer range); route 54 min to 0; whole sign-off: 28 pass; slew 26 pins (467 ps); flat setup -60.7 ps at SS
ldpc_top_link2,ldpc_top,link_route2,11.1,0,2.0,0,0,,80.09,second link route (cb54ca3): 26 nets over 320 ps routed on M6-M7 with -infinite_cap; route 66 min to 0; whole sign-off SIGNOFF PASS (29 checks); slew 316.7 ps at worst; flat setup -42.2 ps at SS
ldpc_top_vt,ldpc_top,vt_eco,11.1,0,2.0,0,0,,80.09,"threshold ECO (0bcaba7): 44 top cells on configuration lines swapped to SLVT twins by flat timing, no wire changed; whole sign-off at 705d569 SIGNOFF PASS (29 checks); flat setup +7.1 ps at SS (-42.2 before), hold +2.0 ps at FF; own scripts pass"
ldpc_engine_1228,ldpc_engine,final,12.68,0,2.639,0,0,6076,56.41,engine built again from an empty folder on the inputs of 176ae6d (those of release 1.0); same sign-off figures; skew over flops and SRAM clock pins 79.5 ps SS / 70.8 ps FF
ldpc_top_1228,ldpc_top,cts,-7.6,,10.1,,,,,mended top RTL (0b91440) and read data names kept (e77e00c); 13673 synthesized cells
ldpc_top_1228,ldpc_top,global_route,-19.5,,-9.5,0,,,,987133 um; detailed route started after it
ldpc_top_1228,ldpc_top,route,,,,0,1531,,,detailed route capped at nine passes (flow of 56d9325; target density 0.45); 1644 of 2032 markers after pass 7 at the spine's crossing
ldpc_top_1228,ldpc_top,final,-82.0,-229.1,,0,1531,,,6 hold endpoints and 1020 slew pins in the flow's report; the ECO's repair reached -108.0 ps and the ECO was stopped
ldpc_top_pad,ldpc_top,global_route,-261.7,-34085,-41.0,0,,,,trial outside the flow: cell padding of 2 and 1 sites with the placement improver off
ldpc_top_d35,ldpc_top,cts,1.0,,9.2,,,,,target density 0.35 (now the flow's); busiest 10 um square 12.1 signal pins per um2
ldpc_top_d30,ldpc_top,cts,-34.8,,11.4,,,,,trial outside the flow: target density 0.30
ldpc_top_d35,ldpc_top,global_route,,,,43,,,,stopped on overflow after 30 congestion rounds (vertical gcells over the inner east engine on outer link nets)
ldpc_top_d30,ldpc_top,global_route,-104.7,-496.2,-9.3,28,,,,trial outside the flow: stopped on overflow after 30 congestion rounds
ldpc_top_b60,ldpc_top,cts,-8.5,,12.6,,,,,trial outside the flow: partial blockage at 60% over the crossing during global placement; clump moved to (330 200) um at 15.6 pins per um2
ldpc_top_b60,ldpc_top,global_route,-34.7,-153.9,2.1,0,,,,trial outside the flow: same build
ldpc_top_r1,ldpc_top,cts,7.5,,12.9,,,,,trial outside the flow: link regions 8 and 10 um wide; register file clump at 0.90 and 24.5 pins per um2
ldpc_top_r1,ldpc_top,global_route,-10.2,-19.0,-2.2,0,,,,trial outside the flow: same build
ldpc_top_r2,ldpc_top,place,,,,,,,,trial outside the flow: narrow link regions with the crossing blockage; global placement diverged (GPL-0305)
ldpc_top_d35,ldpc_top,global_route,-33.5,-77.9,-14.9,0,,,,100 congestion rounds (f958123): no overflow after 44; 982165 um; detailed route started after it
ldpc_top_d35,ldpc_top,route,,,,0,33,,,detailed route 2 h 9 min; 9067 to 33 violations in nine passes; all 33 within 20 um of the south edge
ldpc_top_d35,ldpc_top,final,-11.0,-11.0,-21.8,0,33,,,flow's final report: 1 setup and 24 hold endpoints; 868 slew pins; ECO started after it
ldpc_top_d35,ldpc_top,eco,-5.8,-5.8,5.0,,,,,ECO repair in the stage's own model (before: -67.1 ps and -32.3 ps); 1446 cells added; 2894 nets to route again
ldpc_top_d35,ldpc_top,eco,-150.0,-644.9,-12.3,0,0,,,routed ECO: detailed route 1 h 51 min: 19715 to 0 violations in eight passes; flow's final report 16 setup and 7 hold endpoints and 67 slew pins; out_first through its moved gate's 623 ps input
ldpc_top_d35,ldpc_top,link_route,,,,6427,,,,first link route stage stopped (FLW-1118): 911 nets on M6-M7 left 6427 gcells of overflow in global route
ldpc_top_d35,ldpc_top,vt_swaps_trial,-152.7,-468.1,2.6,,,,,threshold generator with the hold walk run on the routed ECO (trial): 92 swaps; flat hold +3.9 ps at fast (was -6.0) and +2.6 ps at slow
ldpc_engine_s9,ldpc_engine,final,12.68,0,2.639,0,0,,,ninth make signoff from an empty cache at 4362a87: the same figures as the rebuild; SIGNOFF PASS 28 checks in 1265 s
ldpc_top_s9,ldpc_top,route,-11.0,,,0,33,,,ninth make signoff at 4362a87: detailed route 9067 to 33 violations in 1 h 5 min; as the d35 build
ldpc_top_s9,ldpc_top,eco,-150.0,-644.9,,0,0,,,routed ECO: 19715 to 0 violations in 51 min; 16 setup and 7 hold endpoints and 67 slew pins; as the d35 build
ldpc_top_s9,ldpc_top,link_route,-58.8,-145.0,,50,0,,,first link route stage: 50 single-net gcell edges left to the detailed router (FLW-1122); 2447 to 0 violations in five passes (50 min); 10 hold endpoints and 12 slew pins
ldpc_top_s9,ldpc_top,link_route2,,,,,,,,stopped (FLW-1117): negative resource sums in the capacity-free global route's final table; parse mended at 9bf9268
