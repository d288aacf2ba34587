run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
rf_slice-place-1,rf_slice,place,13.5,0.0,-5.2,,,25894.1,5402a9e,full size B=8; 199.8 x 129.6 um; 52.6% utilization; ideal clocks; global route not run
nilgai_rf-place-1,nilgai_rf,place,-273.2,-30843.3,-13.8,,,265169.4,bd35730,slice LEF of its first run with a placeholder slice timing view; ideal clocks; stall +9.9 ps; grant broadcast +9.6 ps; BIST result capture fails; control pin window 84.8 over the 70.3 um limit
nilgai_rf-place-2,nilgai_rf,place,-63.0,-5440.4,-13.8,,,265169.4,7353410,routing held to M2-M7; RTL of c52e11c with grant_bcast edited in the working tree; placeholder slice timing view; ideal clocks; stall +72.6 ps; grant broadcast +49.7 ps; only BIST result capture fails
rf_slice-place-2,rf_slice,place,99.5,0.0,-5.7,,,32168.9,f18c002,B=10; 250.83 x 128.25 um; 52.4% utilization; ideal clocks; -37.8 ps before the channel and repair fixes
rf_slice-place-3,rf_slice,place,79.5,0.0,-5.8,,,32168.9,a8a62a0,B=10; control pin window moved from 84.8 to 69.9 um of slice x; ideal clocks
nilgai_rf-place-3a,nilgai_rf,place,-161.2,-9783.2,-13.8,,,3173.7,f1e7e4a,B=10; slice abstract 250.83 x 128.25 um; die 1024.974 x 326.160 um; placeholder slice timing at ten banks; ideal clocks; stall +75.0 ps; grant broadcast -52.6 ps; window 94.518 against 95.665 um; only the R0 bank computation fails apart from the grants
nilgai_rf-place-3b,nilgai_rf,place,-182.6,-16662.6,-13.8,,,3540.6,f1e7e4a,top scan swap and eight chains of 3715 flops; placeholder slice timing; ideal clocks; stall +44.7 ps; grant broadcast -71.5 ps; slice-output repeaters pulled into the fence
nilgai_rf-place-3c,nilgai_rf,place,-176.9,-7452.4,-8.9,,,3755.7,f1e7e4a,slice's own slow Liberty; slice-output repeaters out of the fence; repairs close reachable ends; ideal clocks; stall +22.6 ps; grant broadcast +30.8 ps; only the R0 bank computation fails
nilgai_rf-place-3d,nilgai_rf,place,-122.3,-7040.8,-8.0,,,3624.0,f1e7e4a,fence at 35% density (115.8 um of spine); ideal clocks; stall +11.2 ps; grant broadcast -21.3 ps
nilgai_rf-cts-1,nilgai_rf,cts,-306.9,-28596.1,-49.4,,,4023.6,74befe3,slice Liberty at slow and fast; tree balanced on the slice insertion delay plus one chain buffer; stall +16.6 ps; grant broadcast -14.8 ps; straight slice inputs hold -44.8 slow -49.4 fast; R0 bank computation fails
nilgai_rf-groute-1,nilgai_rf,groute,-328.0,-82929.7,-67.0,1007 edges,,4061.7,74befe3,trunk held to M6-M7; grant broadcast -194.6 ps; stall +13.7 ps; detailed routing stopped at 86970 violations (M6 shorts at the fence edge)
nilgai_rf-groute-2,nilgai_rf,groute,-335.0,-49058.0,-56.9,879 edges,,4204.1,74befe3,trunk on M4-M7; grant broadcast -137.0 ps; stall +8.0 ps; hold -56.9 slow -54.7 fast; overflow is over the adjusted capacity with free tracks
nilgai_rf-route-1,nilgai_rf,final,-319.4,-34690.6,-77.0,0,0,4204.1,a427885,detailed route to 0 router violations in 17 min on 8 threads; extracted; fast setup +42.4 ps; fast hold -36.4 ps; stall +10.9 ps; grant broadcast -56.7 ps; 30050 cells; slice abstract opened at its pins; whole sign-off not run
rf_slice-place-4,rf_slice,place,61.4,0.0,-5.7,,,32224.4,a7fd09d,B=10; 251.262 x 128.25 um; 52.3% utilization; control window derived: ends 94.9 um (limit 95.9); macro pairs two sites apart; M5 straps at 2.7 um; ideal clocks
rf_slice-cts-1,rf_slice,cts,-3.0,-3.0,9.2,,,32168.9,a554942,working tree; macro clock pins moved up the tree without their own buffers: bank setup -184 ps before repair; 3643 hold cells without delay cells; rejected
rf_slice-route-1,rf_slice,route,1.0,0.0,9.1,0,0,32224.4,ebbf89b,first routed slice; macro clock buffers two tree stages up; 1335 hold cells; sign-off timing passes; drop 1.21% fails
rf_slice-route-2,rf_slice,route,34.9,0.0,5.6,0,0,32224.4,a7fd09d,M5 straps at 2.7 um; 1107 hold cells (4.2% of cell area); sign-off func +21.0/+8.4 ps and shift +76.9/+8.4 ps; drop 0.66%
nilgai_rf-place-4,nilgai_rf,place,-162.5,-3548.2,-7.2,,,4529.3,53742a6,RTL 5b1abc7 (19370 cells; 3748 registers); register-port flops at the tail of chain 64; 3738 flops in 8 chains (longest 499); ideal clocks; stall +62.4 ps; grant broadcast +204.0 ps
nilgai_rf-cts-2,nilgai_rf,cts,-294.2,-34445.4,-64.0,,,4658.7,53742a6,tree as in cts-1: slice pins 680 ps and top registers 1082 ps mean at slow; hold -40.7 fast; stall +10.9 ps; grant broadcast +3.5 ps
nilgai_rf-groute-3,nilgai_rf,groute,-306.6,-40151.6,-69.7,304 edges,,4718.1,53742a6,hold -53.9 fast; stall +5.5 ps; grant broadcast -59.4 ps; worst hold is rd_rsp_data from slices 3 and 7
nilgai_rf-place-5,nilgai_rf,place,-152.6,-3760.3,-8.6,,,4545.9,5a5539a,place-4 after synthesis with the slice arcs derated by 1.0; ideal clocks; stall +61.7 ps; grant broadcast +199.4 ps
nilgai_rf-cts-3,nilgai_rf,cts,-303.1,-24330.9,-43.4,,,4133.1,5a5539a,clock wires estimated as M6 behind the tree; delays per slice pair chose none; hold -29.8 slow; stall +29.2 ps; grant broadcast +8.9 ps
nilgai_rf-groute-4,nilgai_rf,groute,-274.5,-56839.9,-75.2,903 edges,,4186.5,5a5539a,clock trunks on M6-M7; delays set again: one buffer behind the pair 2 mux; hold -25.3 fast; stall +55.3 ps; grant broadcast -127.6 ps (slices 3 and 7)
nilgai_rf-route-2,nilgai_rf,final,-272.8,-41592.4,-84.8,0,0,4186.5,5a5539a,extracted; fast setup +58.3 ps; fast hold -20.3 ps; stall +62.7 ps; grant broadcast -48.6 ps; mean arrival 1046.6 ps slow and 542.8 ps fast; slice pins 599 to 655 ps slow; 28990 cells; whole sign-off started but unfinished: DRC at 45 of 680 windows; structure and gatesim fail; func SS -265.9/-2.6 ps and shift SS -563.3/-334.4 ps
nilgai_rf-route-3,nilgai_rf,final,-281.2,-44065.5,-92.8,0,0,3916.8,9598d56,route-2's flow with the nine tie-off cells of scan_out[64] to [71] removed at placement; extracted; fast setup +55.3 ps; fast hold -30.6 ps; stall +21.4 ps; grant broadcast -77.9 ps; 28002 cells; the database that make builds now
nilgai_rf-place-6,nilgai_rf,place,48.9,0.0,-9.2,,,4694.1,597f832,port budgets read by synthesis with +200 ps on the request inputs; bank hold and pairwise matches in R1; parallel range check; ideal clocks; stall +93.8 ps; grant broadcast +207.1 ps; scratch copy; tree -65.8 ps and groute -70.3 ps
nilgai_rf-place-7,nilgai_rf,place,38.3,0.0,-8.1,,,4616.4,5ed8e70,make-built; SLVT added; 29 SLVT flops swapped for scan twins; ideal clocks; stall +80.7 ps; grant broadcast +218.9 ps
nilgai_rf-cts-4,nilgai_rf,cts,-20.0,-1958.0,-67.3,,,4125.4,5ed8e70,make-built; fast hold -35.8 ps; stall +43.3 ps; grant broadcast +40.9 ps
nilgai_rf-groute-5,nilgai_rf,groute,-34.1,-3709.5,-49.1,,,4153.8,5ed8e70,make-built; one core clock buffer removed by the balance; grant broadcast -34.1 ps; stall +43.4 ps; fast hold -27.8 ps
nilgai_rf-route-4,nilgai_rf,final,-43.0,-6625.1,-69.9,0,0,4153.8,5ed8e70,make-built; 30464 cells; 0 router violations; flow's own timing; sign-off timing SS setup -19.8 ps and hold -9.7 ps, FF hold -21.6 ps; stall +81.5 ps; grant broadcast +42.1 ps
rf_slice-signoff-2,rf_slice,signoff,21.0,0.0,8.4,0,0,32224.4,3f4f34f,whole sign-off of the route-2 layout: SIGNOFF PASS; mutants 30 of 30; coverage 100% lines and branches; drop 0.66%; 37 min at -j 10
rf_slice-signoff-3,rf_slice,signoff,21.0,0.0,8.4,0,0,32224.4,d68082c,whole sign-off of the slice rebuilt on a new machine: SIGNOFF PASS with every figure of rf_slice-signoff-2; 55 min at -j 6
nilgai_rf-groute-6,nilgai_rf,groute,-83.0,-2762.9,-37.6,,,4362.7,b132c31,reset bypass cell; flow's own figures; fast hold -36.5 ps; stall +97.8 ps; grant broadcast -83.0 ps; also route-7's global route
nilgai_rf-route-5,nilgai_rf,final,-59.5,-4650.0,-59.3,,,4362.7,b132c31,reset bypass cell; 31561 cells; flow's own figures; sign-off slack/electrical/crossings: setup -54.9 ps SS (R0), hold -34.5 ps FF (straight write data), shift passes, crossings pass
nilgai_rf-groute-7,nilgai_rf,groute,-109.3,,-65.4,,,,c0c7ee8,M8 and M9 at 5.2 um: the M8 vias to the M7 straps changed the trunks' global route; not kept
nilgai_rf-route-6,nilgai_rf,final,-104.9,-21471.6,-95.4,,,4376.0,c0c7ee8,M8 and M9 at 5.2 um and centred bumps; flow's own figures; not kept
nilgai_rf-route-7,nilgai_rf,final,-59.8,-4687.7,-59.3,0,0,4362.7,0ce60c2,M9 at 5.2 um and centred bumps; 31561 cells; flow's own figures; whole sign-off run at ed0f953
nilgai_rf-signoff-1,nilgai_rf,signoff,-54.2,-2863.0,-33.7,,0,4362.7,6124ddc,whole sign-off run of route-7 at -j 12 in 6 h 24 min: SIGNOFF OPEN (26 checks pass; ir as a tool row; slack and electrical open); drop 2.29% VDD and 2.31% VSS; 0 router violations
nilgai_rf-eco-1,nilgai_rf,eco,-55.1,-3027.0,-33.6,,0,4363.0,88c6e64,routed ECO of route-7: 19 grant and divider registers one size up (slew 46 pins over to 0); 472 SLVT cells to RVT or LVT (25.49% to 24.00%); 77 nets routed again; sign-off --only electrical and slack (folder eco-2); port paths 0.8 ps later from the moved mean clock arrival
nilgai_rf-ports-1,nilgai_rf,final,-83.2,-27137.5,-54.2,671 edges,0,4481.0,uncommitted,edge band rows and one fixed cell under each data and scan pin; west port buffers with clock ports buffered; write and read cells chosen per pair; sign-off ports-1: no port without buffer; shift hold -159.7 ps on the grants into slice 0
nilgai_rf-ports-2,nilgai_rf,final,-92.0,-31575.8,-13.2,393 edges,0,4716.7,11de8c3,clock ports left to the tree; scan input cells chosen per pair; sign-off ports-2: rd_req_warp[13] without buffer; write pair 3 -82.5 ps SS setup
nilgai_rf-ports-3,nilgai_rf,final,-62.8,-15296.6,1.3,648 edges,0,4876.8,4c8701f,west port buffers dont_touch; sign-off ports-3: no port without buffer; func setup -50.0 ps (write pair 3) and hold -24.4 ps at FF (write pair 0); shift hold -148.8 ps on the grants into slice 0
rf_slice-route-3,rf_slice,final,44.4,0.0,5.5,0,0,32224.4,a41ec33,LVT clock tree; tree latency 269 to 274 ps at SS (380 to 391 with RVT); shift setup +148.2 ps
rf_slice-signoff-4,rf_slice,signoff,46.3,0.0,8.2,0,0,32224.4,a41ec33,whole sign-off of the LVT-tree slice with --record: SIGNOFF PASS in 24 min at -j 6; drop 0.66%; 74.96 mW
nilgai_rf-route-8,nilgai_rf,final,1.7,0.0,-30.1,0,0,4250.8,7181a0c,clk on the north edge and an H-tree to the pair muxes; LVT slice tree; mean arrival 0.687 ns SS (1.047 in route-7); sign-off route-a: setup -6.8 ps SS; hold -28.7 ps FF; 119 slew pins
nilgai_rf-route-9,nilgai_rf,final,24.1,0.0,24.0,0,0,4109.0,9fa18a1,test_mode repeaters; case analysis lifted at the last placement repair; 15 ps setup margin at global route; sign-off route-9: setup +28.8 ps; hold -31.2 ps FF (write data); shift hold -30.0 ps (core to register port chain step); 10 slew pins (scan_en)
nilgai_rf-route-10,nilgai_rf,eco,21.7,0.0,15.2,0,0,4191.1,745f6a1,register port mux beside the core mux; test controls repaired at the tree with case analysis lifted; ECO stage; SLVT 23.55%; sign-off route-10: setup +22.0 ps; hold -15.4 ps FF (write data into slices 2 and 6); slew 0 pins; 6327 ports without buffer
nilgai_rf-drop-1,nilgai_rf,final,-59.8,-4696.2,-59.3,0,0,4362.7,afc328c,M7 straps over each slice's strap ends and middle laid by the final stage; flow's own figures; signoff --only ir 1.30% VDD and 1.25% VSS with the slices at 74.956 mW; laid in the floorplan they gave -109.2 ps setup and -95.8 ps hold (not kept)
nilgai_rf-route-11,nilgai_rf,eco,4.6,0.0,26.7,0,0,4655.8,c02d100,band cells and west port buffers with the clock plan; sign-off route-11: setup -3.3 ps SS (write data into slices 3 and 7); hold -3.0 ps FF; shift hold -18.9 ps FF (grant slots into slice 0); 2 slew pins; 0 ports without buffer
nilgai_rf-route-12,nilgai_rf,eco,4.6,0.0,26.7,0,0,4655.8,748699b,M7 straps over the slices; ECO sizing to 25% under the limit and hold repair in both modes (working tree, one round); sign-off route-12: setup -3.4 ps; hold -3.1 ps FF; shift hold -2.0 ps FF; 1 slew pin
nilgai_rf-route-13,nilgai_rf,eco,4.6,0.0,26.7,0,0,4655.8,f40e127,ECO with a second sizing round; SLVT 19.75%; 35603 cells; sign-off route-13: electrical passes; setup -4.1 ps SS (22 ends); hold -3.1 ps FF (14); shift hold -2.0 ps FF (4); whole run nilgai_rf-signoff-2 at bc04867
nilgai_rf-signoff-2,nilgai_rf,signoff,-4.1,,-3.1,,0,4655.8,bc04867,whole sign-off of route-13 at -j 10 stopped after 2714 s: lock to ir passed (drop 1.30% VDD and 1.26% VSS; DRC on 680 windows; LVS; electrical); slack open under its rows; routing and the timing audits not ended
nilgai_rf-route-14,nilgai_rf,eco,11.8,0.0,26.8,0,0,4617.2,d546d34,finer band cells and the fastest that leaves 10 ps; sign-off route-14: electrical passes; setup +13.8 ps; hold -0.8 ps FF (4 ends); shift hold -0.002 ps FF (1 end); hold cells 4.50%
nilgai_rf-route-15,nilgai_rf,eco,11.9,0.0,27.1,0,0,4618.1,714502e,rebuilt from 4cfc161 (35923 cells as route-14); ECO hold margin 8 ps and a slower band cell for 17 write-data pins; 35932 cells; sign-off slack and electrical pass: setup +14.4 ps SS; hold +3.0 ps FF; shift hold +5.5 ps FF
rf_slice-signoff-5,rf_slice,signoff,46.3,0.0,8.2,0,0,32224.4,c312ba2,whole sign-off of the slice rebuilt on a new machine (GDS equal to rf_slice-signoff-4's) with its committed abstract under rebuilt: SIGNOFF PASS with 29 checks in 47 min at -j 6 beside layout runs; figures equal to rf_slice-signoff-4
nilgai_rf-signoff-3,nilgai_rf,signoff,14.4,0.0,3.0,,0,4618.1,714502e,whole sign-off of route-15 at -j 10 with --record: every check that ended passed (lock to power; slack 42/42; electrical; DRC; LVS; mutants); shift-mode timing audit not ended at session close; run beside it: ir 1.30%/1.26% pass; routing pass; levels pass; placement legality gave no verdict (check_placement index error)
nilgai_rf-route-16,nilgai_rf,eco,8.0,0.0,5.4,0,0,4457.0,cab0a2c,register port takes its fields on csr_clk and holds its acknowledge across a core reset; slices derated 5% at the top; ECO band cells faster where setup is under 3 ps (303) and slower where hold is under 8 ps (629); 35085 cells; sign-off slack and electrical pass: setup +2.8 ps SS; hold +0.7 ps FF; shift hold +4.3 ps FF
rf_slice-signoff-6,rf_slice,signoff,46.3,0.0,8.2,0,0,32224.4,74853f0,whole sign-off of the rebuilt slice: SIGNOFF PASS with 29 checks; bench coverage gatesim and mutants run again at 2ace9a7 (all pass; survivor 98 as before); 74.87 mW
nilgai_rf-signoff-4,nilgai_rf,signoff,2.8,0.0,0.7,,0,4457.0,bfbe402,whole sign-off of route-16 at -j 10 with --record: SIGNOFF OPEN with 28 passed; placement legality open (tool row: check_placement index error in its fence check); ir 1.30%/1.26%; mutants 29 of 30 (survivors 15 and 99; 99 caught at dce3ba2 by --only mutants)
