run,level,variant,stage,wns_ps,tns_ps,hold_ps,grt_wns_ps,overflow,hot_pct,drc,cell_area_um2,utilization_pct,cells,flops,cut,cut_nets,cut_tracks,note
part-1,rm_part,62 um,global route,55.7,0.0,20.2,-352.3,13586,32.2,,2290.2,37.8,17561,2996,bank3,1479,1774,channels soft-blocked by the macro placer
part-2,rm_part,62 um,global route,68.8,0.0,20.2,-83.2,9688,20.4,,2292.7,37.9,17597,2996,bank3,1444,1774,channels opened
part-3,rm_part,56 um (53 %),global route,160.2,0.0,20.0,-327.3,35274,37.3,,2303.9,47.4,17790,2996,bank3,1484,1436,outline sized for 53 %
part-4,rm_part,62 um,global route,35.7,0.0,-5.4,-213.6,,75.0,,2319.6,38.3,,2996,bank3,3480,1774,lane and channel regions; port buffers left outside
part-5,rm_part,62 um,global route,5.5,0.0,13.1,-667.5,,66.7,,2324.3,38.4,,2996,bank3,3070,1774,lane regions with port buffers
part-6,rm_part,62 um,global route,-40.1,-1137.2,16.8,-204.0,,55.2,,2314.3,38.2,,2996,bank3,1675,1774,lane regions with every lane cone
part-7,rm_part,62 um,global route,65.9,0.0,20.1,-166.6,4630,13.5,,2319.5,38.3,,2996,bank3,1373,1774,channel regions only
part-8,rm_part,56 um (53 %),global route,131.5,0.0,20.1,-177.7,26152,44.1,,2307.2,47.5,,2996,bank3,1296,1436,channel regions at 53 %
part-9,rm_part,62 um,global route,116.3,0.0,20.0,-29.3,4246,11.4,,2320.7,38.3,17759,2996,bank3,1327,1774,channel regions; RVT port buffers
part-10,rm_part,62 um,global route,103.0,0.0,20.1,-104.5,4287,10.8,,2310.4,38.18,17555,2996,bank3,1322,1774,"flow as kept: channel regions, RVT port buffers"
top-1,olivine_rm,synthesis SDC,global route,-766.9,-2044919.4,22.4,-917.6,869,0.2,,8394.5,,77983,6529,R8_part2,2168,4427,scan_en timed at 1.25 ns
top-2,olivine_rm,functional SDC,global route,-323.8,-32656.8,20.1,-629.4,667,0.3,,8299.5,,76240,6529,R8_part2,2165,4427,response select and far pins
top-3,olivine_rm,synthesis SDC,global route,-1029.2,-2802550.6,20.4,-1282.8,362,0.2,,8360.4,,77345,6529,R8_part1,2584,4427,port fields moved to the middle of the edges
top-4,olivine_rm,functional SDC,global route,-273.7,-18355.2,22.6,-496.7,662,0.2,,8407.1,,77275,6529,R8_part1,2419,4427,port fields moved to the middle of the edges
top-5,olivine_rm,functional SDC,global route,-1781.0,-986003.6,20.2,-2213.1,,1.2,,9371.8,,91138,6529,R8_part2,2448,4427,regions for port B and the issue stages
top-6,olivine_rm,functional SDC,global route,-238.6,-12070.0,22.2,-499.8,356,0.2,,8456.1,10.97,78040,6529,R8_part1,2475,4427,"flow as kept, functional SDC"
top-7,olivine_rm,synthesis SDC,global route,-647.9,-923135.5,20.7,-875.5,523,0.3,,8399.2,10.89,77680,6529,R8_part1,2514,4427,"flow as kept, synthesis SDC"
part-11,rm_part,layout SDC,global route,180.5,0.0,20.1,30.6,4250,10.7,,2311.3,38.19,17645,2996,bank3,1368,1774,"layout constraints: scan_en and test_mode bounded by the shift period"
top-8,olivine_rm,layout SDC,global route,-119.1,-6052.8,21.9,-446.3,860,0.3,,8514.0,11.04,78516,6663,R8_part1,2359,4427,"select from the issue record, local A/B select, walker pipelined"
top-9,olivine_rm,layout SDC,global route,-284.5,-12024.3,22.8,-611.8,546,0.3,,8574.1,11.12,79440,6663,R8_part1,1976,4427,walkers held in the west block
top-10,olivine_rm,layout SDC,global route,-206.7,-15353.2,22.0,-464.4,676,0.3,,8627.3,11.19,79566,6814,R8_part1,1988,4427,"two event stages, busy scan, status and register response stages"
top-11,olivine_rm,layout SDC,global route,-174.6,-2548.3,22.3,-513.8,5791,2.0,,8765.5,11.37,80857,6818,R8_part1,2218,4427,"registered test and scan control, relay region"
top-12,olivine_rm,layout SDC,global route,-207.4,-3101.3,22.5,-573.2,4334,0.8,,8746.0,11.34,80604,6820,R8_part1,2099,4427,reset copies for the channel and the wait list
top-13,olivine_rm,gpl_repair_off,global route,-286.3,-35128.4,20.7,-649.5,52072,7.7,,6839.8,8.87,64188,6820,R8_part1,2141,4427,no repair inside global placement (rejected)
top-14,olivine_rm,layout SDC,global route,-57.4,-804.9,21.4,-528.0,889,0.5,,8564.0,11.11,77972,6820,R8_part1,1986,4427,"flow as kept: relay region taken out"
top-15,olivine_rm,layout SDC,global route,-60.9,-217.2,10.9,-60.9,287,0.2,,9129.5,11.84,85355,6820,,,,"repair order and gap blockages; worst ends are the scan_out bound"
top-15,olivine_rm,layout SDC,final,23.5,0.0,14.0,-60.9,,,0,9142.6,11.86,86051,6820,,,,"routed repair before fill; constraints read again on the routed tree"
part-12,rm_part,layout SDC,final,40.8,0.0,7.5,29.0,6438,,0,2587.5,42.76,20029,2996,,,,"first clock tree, route and GDS; chains stitched after the first placement"
part-13,rm_part,layout SDC,final,73.3,0.0,9.7,43.4,5832,,0,2542.2,42.01,,2996,,,,"own M5 straps over the register files: IR drop 1.098 % to 0.358 %"
part-14,rm_part,layout SDC,final,96.9,0.0,10.2,80.8,5596,,0,2559.3,42.29,19436,2996,R9,1933,3580,"stitching after global placement; whole sign-off passes (part-full-2)"
top-16,olivine_rm,layout SDC,global route,-97.6,-202.7,9.0,-97.6,360,,,9876.9,12.81,92160,6820,,,,"second partition views, M8 straps at a 23 um pitch from both core edges, scan_out[13:8] buffered; worst end scan_out[6]"
top-16,olivine_rm,layout SDC,final,10.4,0.0,14.0,-97.6,,,0,9869.3,12.80,92747,6820,,,,"routed repair: 587 hold buffers, 2862 cells changed, 4771 nets routed again, 0 violations"
top-17,olivine_rm,layout SDC,global route,-176.2,-654.1,11.7,-176.2,384,,,8946.4,11.60,85167,6820,,,,"top-16 with scan_in into reg_clk flops at the functional one-cycle bound (scratch work area); worst end scan_in[13] to u_reg.u_reg_reset.stage2 SI"
top-17,olivine_rm,layout SDC,final,18.7,0.0,11.9,-176.2,,,0,8958.5,11.62,85904,6820,,,,"routed repair: 737 hold buffers, 2801 cells changed, 4894 nets routed again, 0 violations; scan_in[13] path +46 ps in func and bist at the slow corner"
top-18,olivine_rm,layout SDC,global route,-104.1,-527.0,10.7,-104.1,,,,9509.1,12.33,90043,6820,,,,"synthesis against the routed partition's views; partition vias prefixed in its GDS"
top-18,olivine_rm,layout SDC,final,-9.0,-9.0,11.6,-104.1,,,0,9525.3,12.35,90494,6820,,,,"last M2 short cleared before extraction (AO332 sized up, two sites of room); whole sign-off top-full-2"
part-15,rm_part,layout SDC,final,96.9,0.0,10.2,80.8,,,0,2559.3,42.29,19436,2996,,,,"part-14 again with 72 nm M4 pads on the register files' supply vias (M4.W.3); same figures; whole sign-off passes (part-full-4)"
top-19,olivine_rm,layout SDC,global route,-57.3,-88.6,11.5,-57.3,,,,9298.0,12.06,87824,6820,,,,"grid via stacks from M3 and M5 to M8 kept to five rows, odd via pads; against part-15's views"
top-19,olivine_rm,layout SDC,final,72.1,0.0,13.9,-57.3,,,0,9320.9,12.09,88680,6820,,,,"routed repair: 2944 cells changed, 5122 nets routed again, 0 violations; whole sign-off top-full-4"
part-16,rm_part,narrow,global route,32.9,0.0,8.6,32.9,12853,39.5,,2691.2,55.50,21212,2996,bank3,1450,1774,"53 % outline at 62.1 um: 181.818 um wide, pin channels 6.048 um, supply pins on M7; 753 setup and 1338 hold buffers after global route"
part-16,rm_part,narrow,final,108.6,0.0,6.2,32.9,,,0,2691.2,55.50,21212,2996,,,,"routed clean; utilization over the 53 % target; so-part-16 fails routing (top_supply_layer M6 against the M7 pins) and IR (0.910 % VDD, 0.835 % VSS at the top of the register files' channel)"
part-17,rm_part,wide,global route,21.2,0.0,10.7,21.2,12841,27.0,,2553.0,52.70,19700,2996,bank3,1436,1679,"53 % outline at 60.48 um: 186.678 um wide, pin channels 7.02 um, 220 rows; 52 setup and 634 hold buffers after global route"
part-17,rm_part,wide,final,83.6,0.0,9.3,21.2,,,0,2553.0,52.70,19700,2996,,,,"routed clean at 52.7 %; taken as the base outline"
part-18,rm_part,layout SDC,final,83.6,0.0,9.3,21.2,12841,27.0,0,2553.0,52.70,19700,2996,bank3,1436,1679,"part-17's outline as the base, to GDS and views (identical to part-17); so-part-18: timing, layout, ir and drc pass but routing (top_supply_layer M6 against the M7 pins); sign-off setup +86.5 ps, hold +8.2 ps, IR 0.512 % VDD and 0.564 % VSS"
part-20,rm_part,layout SDC,final,40.8,0.0,8.6,5.5,,,0,2580.2,53.26,19712,2996,,,,"part-17's outline with the M6 supply straps declared as 5.4 um pin pieces (204 a net), end pieces merged; whole sign-off passes (part-full-6): setup +32.9 ps, hold +8.6 ps, IR 0.365 %"
top-20,olivine_rm,layout SDC,global route,-127.3,-261.7,10.7,-127.3,,,,9009.6,11.69,84469,6820,,,,"trial in a work tree: M8 and M9 mesh of 2 um straps at 6 um, M3 stacks under every M8 strap, against a partition abstract with M7 pins; worst end scan_in[13]"
top-20,olivine_rm,layout SDC,fill,,,,-127.3,,,15,,,,6820,,,,"stopped in the routed repair with 15 router faults: the wait-list files' M5 stacks stood on the core's M3 stacks at x = 45.7 um"
top-21,olivine_rm,layout SDC,global route,-222.0,-1822.0,9.9,-222.0,,,,9837.6,12.76,97529,6820,,,,"top-20 with the 9,611 nets over 50 um kept to M4 to M7 before placement's repair: 8,671 buffers there against 10,512, but 62,444 in all after global route"
top-22,olivine_rm,layout SDC,global route,-178.6,-1651.8,8.6,-178.6,,,,9515.0,12.34,90945,6820,,,,"top-20 with the 2,035 nets over 150 um kept to M6 and M7: 55,844 buffers after global route; not taken"
top-23,olivine_rm,layout SDC,place,,,,,,,,,,,6820,,,,"against part-19 and part-20: detailed placement stops (DPL-0010 blocked layers) because an M8 strap across the partition row's lower edge drew M3 stacks into the partitions"
top-24,olivine_rm,layout SDC,global route,-58.7,-58.7,10.2,-58.7,,,,8740.1,11.91,82568,6820,R8_part2,2121,4427,"against part-20: strip 822.6 um, M8 straps 0.26 um clear of the partition row's edges, M7 straps over the pin pieces"
top-24,olivine_rm,layout SDC,final,60.0,0.0,11.4,-58.7,,,0,8758.1,11.93,83225,6820,,,,"routed repair: 2465 cells changed, 4241 nets routed again, 0 violations"
top-25,olivine_rm,layout SDC,global route,-596.9,-239078.9,,-596.9,224105,,,,,,6820,,,,"top-24 with no buffers kept from timing-driven placement and M4/M5 wire values: first routes overflowed by 695,093 tracks against 223,428; the repair's reroute stopped the flow"
top-26,olivine_rm,layout SDC,global route,-63.8,-71.2,10.1,-63.8,,,,8728.6,11.89,82532,6820,,,,"top-24 with hold repaired on global routes only: 47,692 BUF cells against 47,739, hold cells 13,652 against 13,825; not taken"
top-27,olivine_rm,layout SDC,global route,-552.9,-86287.1,4.1,-552.9,16340,,,10224.3,13.93,99867,6820,,,,"T_x groups in regions above their partitions and port B's registers in the south band: 64,373 BUF cells; not taken"
top-28,olivine_rm,layout SDC,global route,-58.2,-73.1,4.0,-58.2,,,,8528.8,11.62,79138,6820,,,,"hold margin -1 ps before routing: 44,288 BUF cells, hold cells 10,385 against 13,825; taken"
top-28,olivine_rm,layout SDC,final,56.6,0.0,11.9,-58.2,,,0,8562.5,11.67,80269,6820,,,,"routed repair put in 1,131 hold cells; 41,552 BUF cells against 45,933"
top-29,olivine_rm,layout SDC,global route,-317.2,-1253.9,-1.1,-317.2,3401,,,9303.8,12.68,86423,6820,,,,"M4/M5 wire values, M2/M3 capacity cut, density 0.40, hold margin -1: 51,679 BUF cells; the layer file dropped the routing layer range (void)"
top-30,olivine_rm,layout SDC,global route,-55.4,-55.4,2.7,-55.4,,,,8414.6,11.47,78445,6820,,,,"top-28 with only timing-driven placement's second repair kept: 43,639 BUF cells, but the power estimate 14 % up; not taken"
top-31,olivine_rm,layout SDC,global route,-101.5,-492.5,6.7,-101.5,,,,8596.6,11.71,79822,6820,,,,"8,847 repeaters planned at 200 um before global placement, given back after the limit repair: 44,832 BUF cells; not taken"
top-32,olivine_rm,layout SDC,global route,-211.3,-2824.3,0.6,-211.3,,,,8785.0,11.97,83203,6820,,,,"as top-31 with the planned nets held until global route: 48,165 BUF cells; not taken"
top-33,olivine_rm,layout SDC,global route,-143.9,-397.0,7.4,-143.9,,,,9268.0,12.63,88484,6820,,,,"as top-32 at 130 um, 14,902 planned: 53,298 BUF cells; not taken"
top-34,olivine_rm,layout SDC,global route,-266.0,-1697.1,2.3,-266.0,,,,8666.7,11.81,79488,6820,,,,"placement's repair buffers taken out and 4,163 repeaters planted at 150 um at fixed places: 32,736 BUF cells at the tree, 43,830 on global routes; not taken"
top-35,olivine_rm,layout SDC,global route,-178.1,-848.0,2.0,-178.1,,,,9440.9,12.86,81810,6820,,,,"as top-34 at 100 um, 7,418 planted: 47,052 BUF cells; not taken"
top-36,olivine_rm,layout SDC,final,6.4,0.0,-25.0,-116.2,,,0,8407.6,11.46,78658,6820,,,,"scan_en bounded at 5,960 ps, hold repaired between reg_clk and clk, reg_clk delayed to clk's mean arrival (31 buffers): shift hold from scan_in[13] to the register port's reset synchronizer -25.0 ps; not taken"
top-37,olivine_rm,layout SDC,final,10.1,0.0,12.8,-94.1,,,0,8443.5,11.51,79258,6820,,,,"as top-36 without the reg_clk delay: hold repair put up to 30 buffers on each of the register port's 58 crossings into clk, 10.1 ps inside the functional bound; not taken"
top-38,olivine_rm,layout SDC,final,14.2,0.0,12.9,-103.5,,,0,8375.3,11.41,78023,6820,,,,"reg_clk delayed to 60 ps ahead of clk's mean arrival (28 buffers): sign-off read setup -7.86 ps from scan_in[13] and 0.8 % over the slew limit on two pins; not taken"
top-39,olivine_rm,layout SDC,final,35.6,0.0,12.7,-90.6,,,0,8418.5,11.47,78825,6820,,,,"reg_clk delayed to 140 ps ahead of clk's mean arrival (23 buffers), routed repair 2 % inside the slew limit: 39,661 BUF and 3,777 HB cells; taken (top-full-10)"
part-rel-3,rm_part,layout SDC,release,40.8,0.0,8.6,5.5,,,0,2580.2,53.26,19712,2996,,,,"release 1.2: clean build of commit 9cb74ef, the same layout as part-20 (equal netlist, DEF and SPEF); SIGNOFF PASS under the release bars, 29 checks (runs/release_1.2.rst)"
top-rel-3,olivine_rm,layout SDC,release,35.6,0.0,12.7,-90.6,,,0,8418.5,11.47,78825,6820,,,,"release 1.2: clean build of commit 9cb74ef against part-rel-3, the same layout as top-39 (equal netlist, DEF and SPEF); SIGNOFF PASS under the release bars, 30 checks (runs/release_1.2.rst)"
