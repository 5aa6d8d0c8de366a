run,commit,iterations,stage reached,cells,area_um2,clk_core WNS ps (SS),TNS ps,hold WNS ps (FF),overflow,DRC,record
synth-it1,23223b0+,1,synthesis,17555,4117,,,,,,synthesis_size.rst
synth-it2,23223b0+,2,synthesis,26892,5480,,,,,,synthesis_size.rst
synth-it3,23223b0+,3,synthesis,36281,6853,,,,,,synthesis_size.rst
place-it2-a,23223b0+,2,detailed placement,,,-41.2,-484.6,,,,place_it2.rst
place-it2-b,RTL 23223b0 flow 3758dce,2,detailed placement,28107,6217,-18.1,-86.8,-9.6 (before tree),,,place_it2.rst
synth-it3-nofa,f8342fc+,3,synthesis,42452,7625,,,,,,place_it2.rst
pass1-place,RTL 9f0deb9 flow 73e2235,3,detailed placement,43842,8543,-121.0,-488.9,-10.3 (before tree),,,route_pass1.rst
pass1-route,RTL 9f0deb9 flow 73e2235,3,GDS,44980,8768,+22.9,0,+8.8,0,0,route_pass1.rst
pass2-place,RTL 9f0deb9 flow bbd08b3,3,detailed placement,,8567,+10.1,0,-11.5 (before tree),,,route_pass2.rst
pass2-route,RTL 9f0deb9 flow 1543d95,3,GDS (signed off run),45268,8878,+34.1,0,+5.5,0,0,route_pass2.rst
latency-synth,6d7c55e,3,synthesis,43370,7647,,,,,,latency_pass.rst
latency-A,RTL 6d7c55e flow 1deba66,3,GDS,,,+20.7,0,+1.6 (shift FF),0,0,latency_pass.rst
latency-B,RTL 6d7c55e flow margin 16,3,GDS,,,+20.8,0,+1.9 (shift FF),0,0,latency_pass.rst
latency-C,RTL 6d7c55e flow c28ff6f,3,GDS,,7021,+16.1,0,+8.2 (shift FF),0,0,latency_pass.rst
latency-D,RTL 6d7c55e flow margin 10 and ECO,3,GDS,,,+17.2,0,+8.0 (shift FF),0,0,latency_pass.rst
latency-E,RTL 6d7c55e flow 2 um M8/M9,3,GDS,,,+8.4,0,+9.7,0,0,latency_pass.rst
latency-F,RTL 6d7c55e flow ECO under 16 ps,3,GDS,,,+23.3,0,+5.6 (shift FF),0,0,latency_pass.rst
latency-G,RTL 6d7c55e flow 4609d11,3,GDS (signed off at 491841d),45216,6994,+8.4,0,+9.7,0,0,latency_pass.rst
eco1-A,382ddea+ (compare of clamped codes),3,ECO placement,,,-167.8 (through the patch),,,,,eco1.rst
eco1-B,382ddea+ (parallel form; cut at equal nets),3,ECO placement,,,-129.2 (through the patch),,,,,eco1.rst
eco1-C,382ddea+ (cut at registers and kept word),3,ECO placement,,,-36.9 (through the patch),,,,,eco1.rst
eco1-D,cca9eb5,3,GDS (sign-off equiv failed),,,+8.5 (+15.4 through the patch at placement),,+9.7,,,eco1.rst
eco1-E,a55334d,3,GDS (signed off; own IR and trunk checks failed),46664,7154,+7.7 (+29.7 through the patch),0,+9.7,,0,eco1.rst
eco1-F,a55334d+ (filter west of 137 um),3,ECO placement,,,-66.6 (through the patch),,,,,eco1.rst
eco1-G,a55334d+ (filter west of 142 um),3,ECO placement,,,+14.2 (through the patch),,,,,eco1.rst
eco1-H,a55334d+ (as G; keep-out east of 145.5 um),3,GDS (slack and parasitics only),,,+15.9 (through the patch at placement),,,,,eco1.rst
eco1-I,a55334d+ (as H; double spacing),3,GDS (slack and parasitics only),,,+15.9 (through the patch at placement),,,,,eco1.rst
eco1-J,c307a34,3,GDS (signed off),46664,7154,+7.6 (+20.7 through the patch),0,+9.7,,0,eco1.rst
eco1-K,1cdc2e3+ (as J; filter west of 140 um),3,GDS (slack and parasitics only),,,+1.7 (through the patch at placement),,,,,eco1.rst
eco1-L,14cc066+ (as J; fanout nets at double spacing),3,GDS (slack and parasitics only),,,-3.9 (through the patch at placement),,,,,eco1.rst
fast-trial,70a9729,3,placement (775.0 ps; ideal clocks),43664,7697,+11.3 (every stage; filter +95.4),,,,,fast.rst
fast-A,70a9729+ (1.0 grid and clock routing),3,GDS (slack and parasitics only),,,+12.7,0,+9.9,0,0,fast.rst
fast-B,2a289fa (grid strengthened; clock nets at double spacing),3,GDS (slack; LEF differs),,,+22.7,0,+9.5,0,0,fast.rst
fast-C,2a289fa+ (as B; 13 M8 pairs),3,GDS (slack; LEF differs),,,+21.1,0,+8.7,0,0,fast.rst
fast-C',2a289fa+ (as C; no clock spacing),3,GDS (slack only),,,+21.9,0,+8.7,0,0,fast.rst
fast-D,f94e0be (M8 from 1.8 um; LEF equal),3,GDS (sign-off failed exceptions),45600,7045,+13.7,0,+9.8,0,0,fast.rst
fast-D',42c7f23 (as D; comment order),3,GDS (signed off),45600,7045,+13.7,0,+9.8,0,0,fast.rst
upper-A-trial,528911b,3,global routing (739.8 ps; propagated clocks; global-route parasitics),43734,7753,+9.1 (every stage; placed at ideal clocks -5.5),,,0,,upper.rst
upper-A,528911b,3,GDS (signed off),45515,7096,+18.1,0,+9.7,0,0,upper.rst
top-A-trial,0c0c2d3,3,global routing (707.6 ps; propagated clocks; global-route parasitics),43420,7704,+10.1 (every stage; placed at ideal clocks +14.6),,,0,,top.rst
top-A,0c0c2d3,3,GDS (signed off; setup ECO at 15 ps; before it +16.4),45239,7055,+20.8,0,+9.1,0,0,top.rst
top-eco40,1d17d52,3,GDS (trial; setup ECO at 40 ps; sign-off slack check only),45243,,+42.4,0,+9.1,0,,top.rst
peak-replay,0928520,3,setup ECO at 15 ps replayed on 1.4's routed database at 678.1 ps (calibration; sign-off slack check only),,,+17.7 (before it -7.8),0,+7.6,,0,peak.rst
peak-A-trial,d1ef6d3,3,global routing (678.1 ps; propagated clocks; global-route parasitics),43536,7743,+11.9 (every stage; placed at ideal clocks +7.1),,,0,,peak.rst
peak-A,8fab0c6,3,GDS (signed off; setup ECO at 15 ps changed nothing),45620,7135,+19.8,0,+8.6,0,0,peak.rst
probe-A,ad48741,3,GDS (probe at 651.0 ps; not signed off; setup ECO at 15 ps; stage table and paths with the probe's constraints),46151,,+14.9 (tx_on; every stage +19.3 or more),0,+9.1,0,0,peak.rst
ready-1.6-base,03cb369,3,GDS (ECO on 1.1: TREADY gate; signed off),46665,7155,+4.9,0,+9.7,0,0,ready.rst
ready-1.6-fast,03cb369,3,GDS (ECO on 1.2: TREADY gate; signed off),45601,7045,+13.7,0,+9.8,0,0,ready.rst
ready-1.6-upper,03cb369,3,GDS (ECO on 1.3: TREADY gate; signed off),45516,7096,+18.1,0,+6.0,0,0,ready.rst
ready-1.6-top,03cb369,3,GDS (ECO on 1.4: TREADY gate; signed off),45240,7055,+20.8,0,+9.1,0,0,ready.rst
ready-1.6-peak,03cb369,3,GDS (ECO on 1.5: TREADY gate; signed off),45621,7135,+19.8,0,+8.6,0,0,ready.rst
