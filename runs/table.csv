run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,cce041e,synthesis,,,,,,2968718,117960
floorplan-1,1684f45,floorplan,,,,,,2968718,117960
place-1,1684f45,global placement and scan stitching (before repair),-32.912,,,,,3481774,177321
place-2,c644258,detailed placement with repair,0.045,0.000,0.129,0,,3165578,122089
synth-2,3f56f7f,synthesis with Booth multipliers and Brent-Kung adders,,,,,,2916414,102524
place-3,3f56f7f,detailed placement with repair,0.005,0.000,0.138,0,,3111790,106407
cts-1,5fc3a10,clock trees with setup and hold repair,0.020,0.000,0.080,,,,
route-1,5ed534d,global and detailed routing,-1.730,-138.670,-0.030,0,1,,
signoff-1,e3f794d,full sign-off (5ed534d with f97e64b's finish fix),-1.946,-93.420,-0.017,0,89173,845230,102524
place-4,8937524,placement with unit regions and the grid cut at the macros,0.043,0.000,0.166,0,,3114654,106767
cts-3,4e3da53,clock trees with designed trunk and test-mode hold repair,-0.370,-4.110,0.090,,,,
route-2,606e150,global routing with repair and detailed routing,-0.390,-2.850,0.090,0,0,,
signoff-2,73b2b74,full sign-off of the frozen RTL without the ECO stage,-1.150,-17.230,-0.015,0,0,,102732
cts-4,4a2bcce,clock trees with split last-level nets and gate copies of five,0.020,0.000,0.060,,,,
route-3,3839322,global routing with slew and timing repair (detailed routing not converged),-0.040,-0.040,0.100,0,15689,,
route-4,91f4ebd,global routing trials along the macro edges (detailed routing not converged),-0.100,-0.150,0.100,0,39093,,
route-5,f066a5f,global routing repair of setup and hold without slew repair and detailed routing,-0.030,-0.060,0.100,0,0,,
eco-2,bedd617,ECO stage on the route-5 layout (global routing of the repaired netlist overflowed 108 edges; not finished),-1.484,-89.800,0.051,108,,,
signoff-3,bedd617,full sign-off without the ECO stage,-1.484,-89.800,-0.281,0,0,,
place-5,84b8c90,placement trials for the buffer pool's read logic (trial c: staging registers at the SRAM pins; global routing overflowed before repair),0.030,0.000,,51,,,
place-6,14aa004,read muxes with engine 0 and 80 um column gaps; placement to global routing with repair (trials without the wider gaps overflowed),0.010,0.000,0.100,0,,,
route-6,14aa004,detailed routing of the place-6 layout,0.010,0.000,0.100,0,0,,
eco-3,14aa004,ECO stage on the route-6 layout (routes to the end),-0.183,-2.970,0.024,0,0,,
signoff-4,402a6fb,full sign-off with the ECO stage,-0.183,-2.968,-0.031,0,0,884973,102724
route-7,1c68678,the place-6 flow rebuilt from an empty build folder: placement to detailed routing,-0.060,-0.060,0.100,0,0,,
eco-4,ea7e369,ECO stage with the buffer chain rebuilt as a tree and wider slew margins on the route-7 layout,-0.126,-0.350,0.044,0,0,,
signoff-5,ea7e369,full sign-off with the buffer chain rebuilt in the ECO stage,-0.126,-0.369,-0.057,0,0,888960,102724
eco-5,ca17fa4,ECO stage with fresh diodes three antenna rounds clock leaf sizing and 0.15 ns setup margin on the route-7 layout,-0.171,-0.430,0.053,0,0,,
eco-6,ca17fa4,trial: eco-5 with core_clk port registers moved to new leaves (not in the flow),-1.390,-14.880,0.066,0,0,,
signoff-6,ca17fa4,full sign-off with the ECO stage of eco-5,-0.171,-0.431,-0.091,0,0,899067,102724
eco-7,ca17fa4,trial: eco-5 without clock leaf sizing (not in the flow; core_clk trunk rerouted the long way),-0.019,-0.030,-0.287,0,0,,
eco-8,347928a,ECO stage with test-mode hold repair on the routed database and old guides for the clock nets; no clock leaf sizing,-0.134,-0.198,0.098,0,0,,
eco-9,347928a,trial: eco-8 with diodes only in the antenna repair (not in the flow; antenna nets 141 but slew misses 1296),-0.105,-0.110,0.051,0,0,,
signoff-7,347928a,full sign-off with the ECO stage of eco-8,-0.134,-0.198,0.013,0,0,896580,102724
eco-10,347928a,trial: eco-8 with delayed capture clock gates at failing setup endpoints (not in the flow; a clock net rerouted after an antenna diode made setup -0.62 ns),-0.617,-4.130,-0.161,0,0,,
eco-11,3a602f1,ECO stage gives clock nets back their old diodes with their old guides,-0.111,-0.160,0.095,0,0,,
signoff-8,120abf7,full sign-off with the ECO stage of eco-11,-0.111,-0.160,-0.003,0,0,896455,102724
eco-12,120abf7,trial: ECO stage with route repeaters on one-load nets and diodes only (7 threads; antenna nets 140),-0.097,-0.150,0.096,0,0,,
eco-13,ce0e8c4,ECO stage with route repeaters on the routed tree and delayed capture clocks; hold cells kept,-0.085,-0.160,0.093,0,0,,
signoff-9,ce0e8c4,full sign-off with the ECO stage of eco-13,-0.085,-0.156,0.093,0,0,896891,102724
eco-14,6f0b7fb,ECO stage with diodes only and delayed clocks for every endpoint below the setup margin,-0.024,-0.020,0.077,0,0,,
signoff-10,6f0b7fb,full sign-off with the ECO stage of eco-14,-0.024,-0.024,0.097,0,0,912541,102724
eco-15,5720587,ECO stage with repeaters and slew repair on its own global routes and two delay buffers for failing endpoints,-0.068,-0.070,0.084,0,0,,
signoff-11,5720587,full sign-off with the ECO stage of eco-15 (copy outside the checkout; lock not compared),-0.068,-0.068,0.088,0,0,914966,102724
eco-16,74c1aef,trial: ECO stage of eco-15 with clock leaves split (stopped in detailed routing; hold -0.079 ns at ff on the global routes),,,,,,,
eco-17,2bb3cd1,trial: ECO stage with repeaters by route length and setup repair on the global routes (SRAM read path -0.074 ns; hold -0.007 ns at ff),-0.074,-0.070,-0.007,0,0,,
signoff-12,5720587,full sign-off with the ECO stage of eco-15 in the checkout of 5ffc6a9,-0.068,-0.068,0.088,0,0,914966,102724
eco-18,c3763ea,ECO stage with repeaters on global routes of 900 um and slew setup and hold repair on the global routes,0.066,0.000,-0.010,0,0,,
eco-19,ec1589a,trial: ECO stage of eco-18 with one antenna round after detailed routing (antenna nets 10; clock nets rerouted; hold -0.393 ns),-0.102,-0.450,-0.393,0,0,,
eco-20,91d5199,trial: repeaters on the diodes' detours and hold repair at 0.1 ns on the global routes (stopped; setup -0.40 ns on the global routes),,,,,,,
eco-21,f80aa8a,trial: repeaters on the diodes' detours and an antenna round with hold repair and clock nets kept (stopped with EST-0104),,,,,,,
signoff-13,c3763ea,full sign-off with the ECO stage of eco-18 (FAIL on the stale slack pending row only),0.066,0.000,0.021,0,0,917032,102724
signoff-13-slack,c3763ea,slack check alone on the layout of signoff-13 with the slack pending row removed,,,,,,,
eco-22,59c7464,trial: repeaters on the diodes' detours on placement parasitics (stopped with GRT-0116 congestion),,,,,,,
eco-23,98b63c5,trial: antenna round with hold repair on extracted parasitics and clock nets kept (stopped with GRT-0232 in the round's incremental global routing),,,,,,,
antenna-1,1ada91d,trial: antenna stage on the routed database of eco-18 in a session of its own (crashed in RepairAntennas::setDiodeLoc),,,,,,,
eco-24,201e279,trial: ECO stage of eco-18 with an antenna round after detailed routing that keeps the clock nets' guides (antenna 17; slew 95; hold -0.008 ns at ff on one endpoint; not signed off),0.047,0.000,-0.008,0,0,,
signoff-14,19bd03e,full sign-off with the ECO stage of eco-24 (SIGNOFF OPEN: antenna 17; slew 95; clocks open),0.047,0.000,0.023,0,0,918163,102724
antenna-2,19bd03e,probe: the antenna repair on fresh global routes of the eco-24 layout at five settings (three rounds at 50% add 216 mm of guides and 128 slew misses; two at 30% add 66 mm and 9),,,,,,,
eco-25,911d8ad,trial: ECO stage of eco-24 with a second antenna round and new diodes kept on clock nets within their pins' routing cells (antenna 9; slew 95),0.049,0.000,-0.007,0,0,,
eco-26,49bd40f,ECO stage of eco-25 with the antenna repair on the global routes at two rounds of 30% (slew 40; antenna 9; no hold miss),0.060,0.000,0.024,0,0,,
eco-27,2fb0370,trial: ECO stage of eco-26 with the clock leaf split of eco-16 (stopped with GRT-0116 congestion after the repeaters on the global routes),,,,,,,
eco-28,18196ff,ECO stage of eco-26 with clock gate copies split ahead of the repair (157 copies on 72 gates; register clock pins over 150 ps 313 -> 9 on the stage's count; slew 52; antenna 4),0.113,0.000,0.018,0,0,,
signoff-15,49bd40f,full sign-off with the ECO stage of eco-26 (SIGNOFF OPEN: antenna 9; slew 40; clocks open),0.060,0.000,0.056,0,0,904062,102724
signoff-16,7f5f147,full sign-off with the ECO stage of eco-28 (SIGNOFF OPEN: antenna 4; slew 52; clock pins over 150 ps 5; port skew open),0.113,0.000,0.018,0,0,907879,102724
place-7,857af60,SRAM read staging flops held under their dout1 pins in global placement; flow rebuilt from synthesis through detailed routing (0 violations after 19 iterations; every SRAM read meets by 4.68 ns or more on the routed extraction; ECO stage not finished),0.134,0.000,0.166,0,0,3133833,106783
eco-29,f7d83a8,trial: ECO stage on the layout of place-7 (stopped with DRT-0222 on two buffers that drove only diodes; setup -0.328 ns on the global routes at soft_ready behind a test-mode hold cell),,,,,,,
eco-30,f955f63,trial: ECO stage with the port hold cells of failing setup paths freed and buffers driving nothing removed (stopped with GRT-0116 after the repeaters on the global routes; soft_ready setup -0.874 ns there),,,,,,,
signoff-17,f955f63,full sign-off of the layout of place-7 without the ECO stage (SIGNOFF FAIL: setup -0.293 ns; antenna 286; slew 307; clocks open; every SRAM read meets by 4.682 ns or more),-0.293,-2.944,0.029,0,0,868591,102724
eco-31,4617f35,ECO stage on the layout of place-7 with buffers driving nothing removed (routes with 0 violations; setup -0.198 ns at 20 endpoints on the stage's extraction; slew 6; antenna 6; not signed off),-0.198,-3.61,0.047,0,0,,
signoff-18,883a5ef,full sign-off of the layout of place-7 with the ECO stage of eco-31 (SIGNOFF OPEN: setup -0.198 ns at 20 engine 1 clock gate copies behind a 41-buffer chain; antenna 6; slew 6; clocks open; every SRAM read meets by 4.670 ns or more),-0.198,-3.612,0.047,0,0,893984,102724
eco-32,5d6516a,chain patch stage on the database of eco-31 (41-buffer chain of engine 1's gate-copy enable replaced by 72 buffers in two levels; routes with 0 violations; setup +0.044 ns on the stage's extraction; antenna 7),0.044,0.000,0.045,0,0,,
signoff-19,5d6516a,full sign-off of the database of eco-32 (stopped after the timing checks: setup and hold pass; slew 15 at ss and capacitance 1 on the patch's root net; antenna 7),,,,,,,
eco-33,f35d085,chain patch stage with a binary tree above the leaves and a driver buffer and a diode on each new buffer (128 buffers in 8 levels; routes with 0 violations; setup +0.046 ns on the stage's extraction; slew 6; antenna 6),0.046,0.000,0.047,0,0,,
signoff-20,a902985,full sign-off of the layout of place-7 with the ECO stage and the chain patch (SIGNOFF OPEN: 26 checks pass; antenna 6; slew 6; clocks open; setup +0.046 ns; every SRAM read meets by 4.671 ns or more),0.046,0.000,0.047,0,0,895364,102724
eco-34,c70ab66,clock tree patch probes on the database of eco-33 from working copies of the stage (A: far dummies moved to the nets beside them; B: also 11 far tree buffers moved; skew 2.12 and 2.37 ns; antenna 9 and 10; timing figures of B; not signed off),-0.207,-0.690,-0.142,0,0,,
eco-35,c70ab66,clock tree patch probes from working copies of the stage (C: far dummies removed with old guides kept; far registers moved; diodes at antenna pins; D: also 4 tree buffers moved; skew 1.92 ns after a register moved to a tile 1.5 ns earlier; antenna 1; D setup -0.401 ns at soft_ready),0.114,0.000,-0.135,0,0,,
eco-36,c70ab66,clock tree patch stage through make with a 0.1 ns arrival window (skew 1.80 ns and insertion 5.58 ns at ss; 7 clock pins over 150 ps at tt; antenna 1; not signed off),0.113,0.000,0.032,0,0,,
eco-37,c70ab66,clock tree patch probes with a 0.25 ns window (E) and clkbuf_16 leaves (F; skew 1.71 ns and 0.60 ns at ss and ff; insertion 5.49 ns; 2 clock pins over 150 ps at tt; antenna 1),0.182,0.000,0.045,0,0,,
eco-38,c70ab66,clock tree patch stage of the flow on the database of eco-33 (20 dummies removed; 3 registers moved; 11 leaves resized; 0 router violations; antenna 1; skew 1.708 ns and insertion 5.487 ns at ss on the stage's extraction),0.182,0.000,0.045,0,0,,
signoff-21,c70ab66,full sign-off of the layout of place-7 with the ECO stage and the chain patch and the clock tree patch of eco-38 (SIGNOFF OPEN: 26 checks pass; antenna 1 net; slew 6; clocks open: port skew 0.858 ns at ss and 2 clock pins over 150 ps at tt; core_clk skew 1.71 and 0.596 ns at ss and ff; every SRAM read meets by 4.671 ns or more),0.121,0.000,0.045,0,0,895276,102724
