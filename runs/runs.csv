run,commit,core_um,stage,period_ns,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells,utilization_pct,note
trial-1,before 98051ae,1800.00x1288.98,detailed placement,8.695,-0.265,-2.09,,,,,,,unrolled CRC as an XOR chain; scan controls free during repair
trial-1,before 98051ae,1800.00x1288.98,detailed placement,8.333,-0.616,-73.8,,,,,,,573 failing endpoints
trial-2,before 98051ae,1800.00x1288.98,detailed placement,8.695,0.004,0.0,,,,,,,ABC balance -x; scan controls free for repair_design only
trial-2,before 98051ae,1800.00x1288.98,detailed placement,8.333,-0.347,-13.5,,,,,,,92 failing endpoints
trial-3,98051ae,1800.00x1288.98,detailed placement,8.695,-0.072,-0.495,-0.303,,,955668,64938,70.0,ideal clocks; hold before the clock tree
trial-3,98051ae,1800.00x1288.98,detailed placement,8.333,-0.423,-54.3,-0.303,,,955668,64938,70.0,358 failing endpoints
place-4,42f0e3d,2054.40x1466.64,detailed placement,8.695,0.043,0.0,-0.303,,,955062,64877,53.9,core sized for 54%
place-4,42f0e3d,2054.40x1466.64,detailed placement,8.333,-0.308,-10.566,-0.303,,,955062,64877,53.9,the 20 worst setup endpoints are all in the parameter unit
place-5,e700113,2054.40x1466.64,detailed placement,8.695,-0.009,-0.009,-0.303,,,,,,engine loop +0.688; gate enables +7.210; SRAM reads +1.126
place-5,e700113,2054.40x1466.64,detailed placement,8.333,-0.360,-0.561,-0.303,,,,,,4 failing endpoints all u_rm.u_param.numerator_q; engine loop +0.337; gate enables +6.859; SRAM reads +0.775
cts-1,42f0e3d,2054.40x1466.64,clock tree,8.695,,,,,,,78799,,hold repair with buffers only; legalization failed (DPL-0036)
cts-2,42f0e3d,2054.40x1466.64,clock tree,8.695,0.072,0.0,0.048,,,1049220,69936,57.0,delay cells allowed for hold; 2229 hold cells
cts-2,42f0e3d,2054.40x1466.64,clock tree,8.333,-0.279,-8.426,0.048,,,1049220,69936,57.0,placement parasitics
grt-1,42f0e3d,2054.40x1466.64,global routing,8.695,,,,2947,,,,,adjustments 0.65/0.50/0.15/0.15; stopped on GRT-0116
grt-2,42f0e3d,2054.40x1466.64,global routing,8.695,,,,6,,,,,adjustments 0.50/0.10/0.10/0.05; stopped on GRT-0116
grt-3,42f0e3d,2054.40x1466.64,global routing,8.695,0.048,0.0,0.050,0,,1053607,70320,57.2,adjustments 0.50/0.05/0.10/0.00; after repair and antennas
grt-3,42f0e3d,2054.40x1466.64,global routing,8.333,-0.303,-39.151,0.050,0,,1053607,70320,57.2,global-route parasitics
route-1,42f0e3d,2054.40x1466.64,detailed routing pass 1,8.695,,,,,16054,,,,pass 0 left 39523 markers; run not finished at this commit
place-6,c954fe2,2054.40x1466.64,detailed placement,8.695,0.721,0.0,-0.303,,,977160,66420,54.7,RTL of 33793cf; second-interleaver channel 200 um
place-6,c954fe2,2054.40x1466.64,detailed placement,8.333,0.370,0.0,-0.303,,,977160,66420,54.7,ideal clocks
cts-3,c954fe2,2054.40x1466.64,clock tree,8.695,0.264,0.0,0.042,,,,,57,gates fixed at the clock entry; macro leads 0.13 to 0.40 ns; 1448 hold cells
cts-3,c954fe2,2054.40x1466.64,clock tree,8.333,-0.087,-0.087,0.042,,,,,57,placement parasitics with the LEF's wire capacitance
grt-4,c954fe2,2054.40x1466.64,global routing,8.695,0.144,0.0,-0.062,0,,,70802,57,adjustments 0.50/0.20/0.15/0.10; LEF wire capacitance
grt-4,c954fe2,2054.40x1466.64,global routing,8.333,-0.207,-1.058,-0.062,0,,,70802,57,16 failing endpoints
route-2,c954fe2,2054.40x1466.64,detailed routing and sign-off,8.695,-4.546,-3076,-0.045,0,0,,,,sign-off extraction; 201 capacitance and 1257 slew misses; 15 antenna nets
place-7,2a3e9a4,2054.40x1466.64,detailed placement,8.695,0.630,0.0,-0.302,,,972616,65710,54.5,frozen RTL; 57433 cells after synthesis
place-7,2a3e9a4,2054.40x1466.64,detailed placement,8.333,0.279,0.0,-0.302,,,972616,65710,54.5,ideal clocks
cts-4,2a3e9a4,2054.40x1466.64,clock tree,8.695,0.432,0.0,0.045,,,,,57,gate trunks; macro leads 0.61 to 0.76 ns on their own leaves; 1179 hold cells
cts-4,2a3e9a4,2054.40x1466.64,clock tree,8.333,0.081,0.0,0.045,,,,,57,LEF wire capacitance
grt-5,2a3e9a4,2054.40x1466.64,global routing,8.695,0.089,0.0,0.038,0,,,69824,57,LEF wire capacitance
grt-5,2a3e9a4,2054.40x1466.64,global routing,8.333,-0.262,-7.727,0.038,0,,,69824,57,67 failing endpoints
place-8,1ce3049,2063.52x1474.20,detailed placement,8.695,0.465,0.0,-0.303,,,973032,65764,54.0,frozen RTL on the freeze outline; fitted wire capacitance
place-8,1ce3049,2063.52x1474.20,detailed placement,8.333,0.114,0.0,-0.303,,,973032,65764,54.0,ideal clocks
cts-5,1ce3049,2063.52x1474.20,clock tree,8.695,0.358,0.0,0.043,,,,69596,56,macro leads 0.49 to 0.60 ns on the mean of all leaves; 1258 hold cells
cts-5,1ce3049,2063.52x1474.20,clock tree,8.333,0.007,0.0,0.043,,,,69596,56,no failing endpoint
grt-6,1ce3049,2063.52x1474.20,global routing,8.695,-0.115,-0.229,0.042,0,,,70857,57,3 failing endpoints; no slew or capacitance miss
grt-6,1ce3049,2063.52x1474.20,global routing,8.333,-0.466,-69.562,0.042,0,,,70857,57,491 failing endpoints (0.69% of instances)
idle-1,local gates on 2a3e9a4,2054.40x1466.64,clock tree,8.695,0.383,0.0,0.041,,,1045063,69264,57.0,local gates on the word registers; 1243 hold cells; idle power 24.0%
idle-1,local gates on 2a3e9a4,2054.40x1466.64,clock tree,8.333,0.032,0.0,0.041,,,1045063,69264,57.0,placement parasitics
idle-2,local gates on 2a3e9a4,2054.40x1466.64,clock tree,8.695,0.387,0.0,0.045,,,1045582,69394,57.0,local gates also on the CFN and format registers and the MAC allowance; idle power 23.3%
idle-2,local gates on 2a3e9a4,2054.40x1466.64,clock tree,8.333,0.057,0.0,0.045,,,1045582,69394,57.0,placement parasitics
idle-3,local gates on 2a3e9a4,2054.40x1466.64,clock tree,8.695,0.191,0.0,0.046,,,1047104,69505,57.0,CFN gate enabled by the build start; idle power 20.4%
idle-3,local gates on 2a3e9a4,2054.40x1466.64,clock tree,8.333,-0.160,-0.994,0.046,,,1047104,69505,57.0,ten engine stream_left_q endpoints; placement parasitics
cts-6,93ffe24,2063.52x1474.20,clock tree,8.695,0.53,0.0,0.04,,,,,56,RTL of feb7ecf with the local gates; placement parasitics; idle power 21.2%
grt-7,93ffe24,2063.52x1474.20,global routing,8.695,-0.426,-0.956,0.050,0,,,70534,57,3 failing endpoints (frames_q behind a hold buffer)
grt-7,93ffe24,2063.52x1474.20,global routing,8.333,-0.777,-72.984,0.050,0,,,70534,57,562 failing endpoints (0.80% of instances)
idle-4,delay chain on 84dddb0,2063.52x1474.20,clock tree,8.695,0.17,0.0,0.04,,,,,57,ungated branch behind three delay cells; idle power 22.1%; not kept
route-4,93ffe24,2063.52x1474.20,detailed routing and sign-off,8.695,0.234,0.0,-0.012,0,0,1065405,70658,57.0,sign-off extraction; SIGNOFF OPEN; 60 slew 14 capacitance 2 fanout misses; 6 clock slew pins; 11 antenna nets
route-4,93ffe24,2063.52x1474.20,detailed routing,8.333,0.139,0.0,-0.043,0,0,1065405,70658,57.0,flow's own extraction; no failing endpoint
eco-1,a5ed23b on route-4,2063.52x1474.20,timing ECO with a full reroute,8.695,-0.033,-0.033,-0.089,0,0,,,,sign-off timing and antenna only; clock slew met; port spread 0.527 ns; 3 antenna nets
eco-2,12df4ec on route-4,2063.52x1474.20,timing ECO with an incremental route,8.695,,,,,736060,,,,stopped in the detailed router's third pass
eco-3,e27abd0 on route-4,2063.52x1474.20,timing ECO with a full reroute and port buffers,8.695,-0.053,-0.070,0.017,0,0,,,,sign-off timing and antenna only; 1 clock slew pin; port spread 0.478 ns; 39 slew 3 capacitance misses; 1 antenna net
eco-4,trial on route-4,2063.52x1474.20,incremental route of 19 changed cells,,,,,,0,,,,markers 889 to 0 in five passes; 70066 of 70241 unchanged nets keep their wires exactly
eco-5,trial on route-4,2063.52x1474.20,incremental route after an extraction in the session,,,,,,807155,,,,970 wires that the router misreads dropped; stopped after the first pass
eco-6,b128468 on route-4,2063.52x1474.20,timing ECO with an incremental route,8.695,0.061,0.0,0.052,0,0,,,57,sign-off timing and antenna only; clock slew and port spread met; 50 slew 6 capacitance misses; 0 antenna nets; flow's own extraction -0.080 on frames_q
eco-6,b128468 on route-4,2063.52x1474.20,timing ECO with an incremental route,8.333,-0.431,-0.999,0.030,0,0,,,57,3 failing endpoints (frames_q[31:29])
idle-5a,3feeb14 with the writer pulses gated,2063.52x1474.20,clock tree,8.695,0.332,0.0,0.048,,,1047184,69620,56,87 registers on the ungated branch; the input gate's enable left in the west behind an inverter; idle power 17.8%; not kept
idle-5,f9d029d,2063.52x1474.20,clock tree,8.695,0.236,0.0,0.044,,,1045748,69537,56,89 registers and 19 gates on the ungated branch; idle power 17.9%; placement parasitics
idle-5,f9d029d,2063.52x1474.20,clock tree,8.333,-0.115,-0.372,0.044,,,1045748,69537,56,ten engine 0 threshold_q endpoints
place-9,5e2c540 (RTL feb7ecf),2063.52x1474.20,placement with port buffers and a 900 um wire limit,8.695,0.57,0.0,,,,986155,,54,428 port buffers; 1948 repair buffers in 445 nets; ideal clocks
cts-7,5e2c540 (RTL feb7ecf),2063.52x1474.20,clock tree with bounded leaves,8.695,0.54,0.0,0.04,,,1062623,,57,local gates at their registers' centroid; 12 nets split and 20 leaf buffers moved; 1272 hold buffers
grt-8,5e2c540 (RTL feb7ecf),2063.52x1474.20,global route,8.695,-0.114,-0.182,-0.151,0,,1098613,72668,58,margins 0.20 setup and 0.15 hold; 1133 hold buffers; clock slew at typical 0.196 ns on a local gate's pin only
route-5,5e2c540 (RTL feb7ecf),2063.52x1474.20,detailed route,8.695,-0.090,-0.090,0.021,0,0,1098989,72668,58,sign-off: one ring read crossing misses setup; hold passes at every corner; antennas 38 to 2 to 0
route-5,5e2c540 (RTL feb7ecf),2063.52x1474.20,detailed route,8.333,-0.550,,0.021,0,0,1098989,72668,58,29 failing endpoints on the sign-off's slow extraction (make worst-paths)
eco-7,444fc95 and the fill change on route-5,2063.52x1474.20,timing ECO with an incremental route,8.695,0.253,0.0,0.085,0,0,1099100,72672,58,sign-off timing antenna routing and placement only; 5 cells changed; setup and hold pass
route-6,1bb7ac7 (RTL f9d029d),2063.52x1474.20,make signoff from a clean checkout,8.695,0.339,0.0,0.090,0,0,1103045,73166,58,sign-off: slack electrical antenna LVS pass; clocks fail on port register skew 0.568 ns (five scan chain ends under an SRAM gate)
route-6,1bb7ac7 (RTL f9d029d),2063.52x1474.20,make signoff from a clean checkout,8.333,-0.230,,0.090,0,0,1103045,73166,58,53 failing endpoints on the sign-off's slow extraction (make worst-paths)
eco-r1,round 1 of 6d77f3a on route-6,2063.52x1474.20,ECO round: weak drivers,8.333,-0.057,-0.075,0.057,0,0,,73167,58,flow's extraction; 97 cells changed (63 weak drivers); frozen passes
eco-r2,round 2 of 12b8b62 on eco-r1,2063.52x1474.20,ECO round: hold cells on setup paths,8.333,0.296,0.0,0.086,0,0,,73167,58,sign-off: slack frozen electrical antenna pass; clocks fail on the base's port register skew; flow read +0.055 ns
grt-9,12b8b62 (RTL f9d029d),2063.52x1474.20,global route from route-6's grid stage,8.695,-0.446,-1.118,0.109,0,,,73036,,new scan stitch and SRAM chains of 800 um; 4 hold buffers at global route against route-6's 1105; leads 0.756 to 0.912 ns at the tree
route-7,12b8b62 (RTL f9d029d),2063.52x1474.20,detailed route and fill from grt-9,8.695,0.106,0.0,0.073,0,0,,,58,"flow's extraction only, no sign-off; 7 of 7 SRAM leads in their windows (0.850 to 1.115 ns); latest clk port register +0.285 ns from the mean"
eco7-r1,round 1 of 11c3cc8 on route-7,2063.52x1474.20,ECO round trial: weak drivers,8.333,-0.036,-0.036,0.073,0,,,,58,flow's extraction only; 78 cells changed; no sign-off
eco7-r2,round 2 of 11c3cc8 on eco7-r1,2063.52x1474.20,ECO round trial: hold cells on setup paths,8.333,0.062,0.0,0.061,0,,,,58,flow's extraction only; 8 cells changed; no sign-off
route-8,293579a (RTL f9d029d),2063.52x1474.20,make signoff from a clean checkout: detailed route and fill,8.695,0.106,0.0,0.073,0,0,,73123,58,"flow's extraction; final DEF byte for byte route-7's; 4 hold buffers at global route; sign-off: setup +0.324 ns, hold +0.083 ns; SIGNOFF FAIL on electrical (2 SRAM pins)"
eco8-r1,round 1 of 293579a on route-8,2063.52x1474.20,ECO round: weak drivers,8.333,-0.036,-0.036,0.073,0,0,,,58,flow's extraction; 78 cells and 190 nets changed; DEF byte for byte eco7-r1's; sign-off of eco7-r1 (stopped during DRC): setup +0.105 ns
eco8-r2,round 2 of 293579a on eco8-r1,2063.52x1474.20,ECO round: hold cells on setup paths,8.333,0.062,0.0,0.061,0,0,,,58,"flow's extraction; 8 cells and 50 nets changed; DEF byte for byte eco7-r2's; sign-off: setup +0.258 ns, hold +0.083 ns; SIGNOFF FAIL on electrical (the base's 2 SRAM pins)"
route-8m,2711f09 (RTL f9d029d),2063.52x1474.20,ECO stage with the macro pin repair and fill from route-8's detailed route,8.695,0.106,0.0,0.073,0,0,,,58,flow's extraction; 5 macro pins repaired; sign-off --only (stopped for memory after four checks): placement antenna electrical 19/19 slack 39/39 pass; not a clean checkout
eco8m-r1,round 1 of 2711f09 on route-8m,2063.52x1474.20,ECO round: weak drivers,8.333,-0.036,-0.036,0.073,0,0,,,58,flow's extraction; 78 cells and 190 nets changed; no macro pin within 10%
eco8m-r2,round 2 of 2711f09 on eco8m-r1,2063.52x1474.20,ECO round: hold cells on setup paths,8.333,0.061,0.0,0.062,0,0,,,58,flow's extraction; 7 cells and 43 nets changed; sign-off --only: electrical frozen slack pass (setup +0.183 ns)
route-9,c118467 (RTL f9d029d),2063.52x1474.20,make signoff from a clean checkout: detailed route and the ECO stage with the macro pin repair,8.695,0.106,0.0,0.073,0,0,,73126,58,"flow's extraction; 5 macro pins repaired at the ECO stage; sign-off: setup +0.324 ns, hold +0.083 ns; SIGNOFF PASS (29 checks)"
eco9-r1,round 1 of c118467 on route-9,2063.52x1474.20,ECO round: weak drivers,8.333,-0.036,-0.036,0.073,0,0,,,58,flow's extraction; 78 cells and 190 nets changed; DEF byte for byte eco8m-r1's; whole sign-off of eco8m-r1 (run r1s2): every check but DRC passed; DRC stopped by a machine restart
paced-1,033bc14 on route-9 (RTL f9d029d),2063.52x1474.20,gate-level power on the final database: paced spreader,8.695,,,,,,,,,"check-paced-power: spreader ready one cycle in 1917 at SF 4 on two DPDCHs; 20 word pairs in 38340 cycles with u_cg_output open throughout; 3.68 mW against 11.41 mW busy is 32.2% (limit 15%, idle window 19.4%); extracted parasitics at the slow corner"
encreset-1,033bc14 on route-9 (RTL f9d029d),2063.52x1474.20,gate-level power on the final database: stalled encoder after a core reset,8.695,,,,,,,,,"check-paced-power: enc_tx_ready held low after a core reset; 1500 cycles with u_cg_input open throughout; 8.73 mW against 11.41 mW busy is 76.5% (limit 15%, idle window 19.4%); extracted parasitics at the slow corner"
r1-route9,"round 1 of c118467 on route-9, configuration of 577e2e0",2063.52x1474.20,whole sign-off of ECO round 1,8.333,0.173,0.0,0.083,,0,1102261,73135,58,"sign-off as roller_tcmux_eco_round1: SIGNOFF PASS (30 checks), frozen 1 added 77 resized 36 moved, DRC 0 markers in 6431 s, LVS 12 of 12, power 12.0 mW; own checks pass but idle power 19.4% (fail)"
idle-6a,working tree before 97338b0 (RTL 5b8c4d8),2063.52x1474.20,clock tree,8.695,0.576,0.0,0.049,,,,,,"tree in parts, balanced behind the gates; ring_clk left without a tree; idle power 12.0%; not kept"
idle-6b,working tree before 97338b0 (RTL 5b8c4d8),2063.52x1474.20,clock tree,8.695,0.576,0.0,0.044,,,,,,"ring_clk built, SRAM chains from each gate with their own delay; idle power 13.0%"
idle-6c,working tree before 97338b0 (RTL 5b8c4d8),2063.52x1474.20,clock tree,8.695,0.576,0.0,0.044,,,,,,free trees sized down to 0.185 ns; idle power 10.3%; typical clock slew 0.120 ns estimated
idle-6d,working tree before 97338b0 (RTL 5b8c4d8),2063.52x1474.20,clock tree,8.695,0.576,0.0,0.044,,,,,,"free trees sized to 0.09 ns, far registers on upper nets buffered; idle power 10.6%"
idle-6,97338b0 with a port gate rule that the commit drops (run cts6),2063.52x1474.20,clock tree,8.695,0.578,0.0,0.049,,,,,,"u_cg_output beside its unit; idle power 10.8%, paced spreader 11.2%, stalled encoder 74.0%; LEF wire capacitance in the estimate"
cts8,8fcc381 (RTL 5b8c4d8),2063.52x1474.20,clock tree,8.695,0.168,0.0,0.045,,,,,,"fitted wire capacitance in the estimates, shared delay of the ungated branch; groups within 0.14 ns; idle power 11.7%"
route-10,97338b0 (RTL 5b8c4d8),2063.52x1474.20,make route gds views from idle-6's placement; base sign-off with --record,8.695,0.053,0.0,0.050,0,0,1077625,71462,57.4,"fourth attempt's tree; flow's extraction; sign-off: setup +0.153 ns, hold +0.072 ns, port skew 0.422 ns, clock slew 108.09 ps; SIGNOFF PASS (29 checks); idle power 11.6%, paced 11.9%"
route-11,23d2523 (RTL 5b8c4d8),2063.52x1474.20,make route gds views from synthesis in a build folder of its own; base sign-off with --record,8.695,0.056,0.0,0.060,0,0,1089981,72676,57.8,"fitted wire capacitance in the estimates; sign-off: setup +0.181 ns, hold +0.092 ns, port skew 0.294 ns, clock slew 88.78 ps; SIGNOFF PASS (29 checks); idle power 12.5%, paced 12.8%"
eco11-r1,round 1 of 23d2523 on route-11,2063.52x1474.20,ECO round: weak drivers,8.333,0.158,0.0,0.060,0,0,,,57.8,flow's extraction; 36 cells and 89 nets changed; 25 weak drivers resized
eco11-r2,round 2 of 23d2523 on route-11,2063.52x1474.20,ECO round: hold cells on setup paths,8.333,0.158,0.0,0.060,0,0,,,57.8,"no change; sign-off's layout and timing checks on the revision: setup +0.336 ns, hold +0.092 ns, frozen 0 added, 36 resized, 18 moved (0.074%); idle power 12.5%, paced 12.8%"
route-12,4ea61f2 (RTL 5b8c4d8),2063.52x1474.20,make signoff from a clean checkout (release 1.1),8.695,0.056,0.0,0.060,0,0,1089981,72676,57.8,"flow's extraction, as route-11; 3 h 35 min 55 s at 8 threads, exit 0; sign-off: setup +0.181 ns, hold +0.092 ns, port skew 0.294 ns, clock slew 88.78 ps, DRC 4815 s; SIGNOFF PASS (29 checks, --release 30); idle power 12.5%, paced 12.8%"
eco12-r1,round 1 of 4ea61f2 on route-12,2063.52x1474.20,ECO round: weak drivers,8.333,0.158,0.0,0.060,0,0,,,57.8,"flow's extraction; before it -0.306 ns, 46 failing endpoints; 36 cells and 89 nets changed, 25 weak drivers resized; sign-off as roller_tcmux_eco_round1: SIGNOFF PASS (30 checks), setup +0.336 ns, DRC 4820 s; idle power 12.5%"
eco12-r2,round 2 of 4ea61f2 on eco12-r1,2063.52x1474.20,ECO round: hold cells on setup paths,8.333,0.158,0.0,0.060,0,0,,,57.8,"no change; sign-off as roller_tcmux_eco: SIGNOFF PASS (30 checks, --release 31), setup +0.336 ns, hold +0.092 ns, DRC 4756 s; allowance 0 added 36 resized 18 moved (0.074%); idle power 12.5%, paced 12.8%"
cts10,e807ac5 (RTL 5b8c4d8),2063.52x1474.20,clock tree from the placement of a rebuild of 4ea61f2 (route-12),8.695,0.126,0.0,0.040,,,,,,"balance target after the shared delay: 2.857 ns for 3.046 ns, 65 delay cells for 91, groups within 0.115 ns; idle power 11.6%; SRAM leads 7 of 7 (0.977 to 1.188 ns)"
cts11,87a1ad3 (RTL of the parameter unit of one adder),2063.52x1474.20,synthesis to clock tree on release 1.1's outline,8.695,-1.190,-20.31,0.038,,,,,,"trial of the new parameter unit: block 49,857 cells; 48 failing endpoints at 8.695 ns and 315 at 8.333 ns (-1.541 ns), all in u_rm.u_param, on the state decode, operand selection and adder into low_q; the first try stopped at a free tap 0.220 ns past the target, which led to the end buffer upsizing"
place-fp1,d83c38a with the outline of 2004.00x1432.62 (RTL of the parameter unit of one adder),2004.00x1432.62,synthesis to placement on the derived outline,8.695,-0.754,,,,,,,54.0,"global placement at 54% (check-floorplan 0 failures); at 8.333 ns setup -1.105 ns over 213 endpoints, in u_rm.u_param and the engines' bit_q (-0.50 ns); encoder corridor 303 um"
cts12,7c0f4c8 (RTL of the parameter unit of one adder),2004.00x1432.62,clock tree on the derived outline (placement of place-fp1 rebuilt),8.695,-0.949,-35.81,0.038,,,,,,"balance target after the shared delay, register leaves 2.590 to 2.981 ns (mean 2.816); idle power 12.1%, paced 12.5%, SRAM leads 7 of 7 (0.970 to 1.232 ns); at 8.333 ns -1.300 ns, failing paths in u_rm.u_param"
route-13,7c0f4c8 (RTL of the parameter unit of one adder),2004.00x1432.62,detailed route on cts12 (trial),8.333,-1.442,-79.90,0.096,0,0,,,,"global route without overflow (Metal2 51.5%, Metal3 44.8%), detailed route without violations; 94 failing endpoints, all from u_rm.u_param; the flow's post-route ECO stopped on RSZ-0074 while rebuffering the unit's paths, so this run has no ECO stage"
place-fp2,3a3a719 (RTL of the parameter unit of one adder),2004.00x1432.62,synthesis to placement,8.695,-0.686,-7.222,,,,909047,60540,55.0,"first-interleaver strip east of a 150.72 um encoder corridor, release 1.1's pin order; at 8.333 ns -1.037 ns, -42.737 ns, 205 endpoints, 147 outside u_rm.u_param (-24.76 ns); SRAM read +0.219 ns at 8.333 ns; HPWL 3189885 um; check-floorplan 0 failures"
cts-fp2,3a3a719 (RTL of the parameter unit of one adder),2004.00x1432.62,clock tree from place-fp2,8.695,-0.473,-3.853,0.041,,,,,,"target 2.782 ns, parameter unit and input unit 0.031 ns apart; at 8.333 ns -0.824 ns over 133 endpoints; u_frame_seq.config_clock_en_q -0.693 ns at 8.333 ns from u_bist.func_block_q"
place-fp3,66f672b with a first version of the new pin order,2004.00x1432.62,synthesis to placement,8.695,-0.995,-12.709,,,,906614,60429,54.9,"strip as place-fp2; at 8.333 ns -1.346 ns, -58.245 ns, 246 endpoints, 126 outside u_rm.u_param (-19.65 ns); SRAM read +0.221 ns; HPWL 3229744 um"
grt-fp3,66f672b with a first version of the new pin order,2004.00x1432.62,clock tree and global routing from place-fp3,8.695,-1.678,-94.563,0.145,0,,,,,"overflow 0, 5157410 um of routes; every failing endpoint at 8.695 ns in u_rm.u_param; at 8.333 ns -2.029 ns over 413 endpoints, 135 outside the parameter unit"
place-fp4,66f672b with the first new pin order and FLOOR_ENC_CORRIDOR = 302.88,2004.00x1432.62,synthesis to placement,8.695,-0.561,-5.975,,,,910384,60652,55.0,"strip flush with the north-east corner as in place-fp1; at 8.333 ns -0.912 ns, -46.702 ns, 226 endpoints, 118 outside u_rm.u_param (-20.14 ns); SRAM read +0.079 ns; HPWL 3240153 um"
place-fp5,955ce45 (RTL of the parameter unit of one adder),2004.00x1432.62,synthesis to placement,8.695,-0.771,-11.158,,,,906198,60405,54.9,"final places; at 8.333 ns -1.122 ns, -56.102 ns, 248 endpoints, 118 outside u_rm.u_param (-15.22 ns); SRAM read +0.254 ns; HPWL 3228462 um; check-floorplan 0 failures"
grt-fp5,955ce45 (RTL of the parameter unit of one adder),2004.00x1432.62,clock tree and global routing from place-fp5,8.695,-1.448,-47.225,0.138,0,,,,,"tree: target 2.781 ns, -0.757 ns over 26 endpoints all in u_rm.u_param, hold +0.042 ns, SRAM leads 1.059 to 1.213 ns; global routing: overflow 0, 5134442 um, 123 of 124 failing endpoints in u_rm.u_param; at 8.333 ns -1.799 ns over 390, 120 outside the parameter unit"
place-fp6,955ce45 with the MAC pins 110 um lower,2004.00x1432.62,synthesis to placement,8.695,-0.909,-10.165,,,,916907,61182,55.3,"trial, not kept: MAC registers again 110 to 180 um south of the pins, HPWL 3390735 um (+5%); at 8.333 ns 192 endpoints, 67 outside u_rm.u_param"
mem-j4,939cdc4 on the routed database of route-13 (fill from the detailed route),2004.00x1432.62,whole sign-off on 4 cores (signoff run -j 4),8.695,-0.845,,0.129,,0,,,,"memory trial for make signoff: 95 min (DRC last, at 5716 s), machine at most 18.8 GB used with other jobs beside it, one sign-off at most about 16 GB; SIGNOFF FAIL on slack, electrical (6 pins over the slew limit with no ECO stage) and record, the other 27 checks pass"
place-p2a,7c0f4c8 (RTL of the parameter unit of one adder),2004.00x1432.62,synthesis to placement,8.695,-0.754,-7.82,,,,909842,60631,55.0,"place-fp1 again: at 8.333 ns -1.105 ns over 213 endpoints, 47 of them in u_rm.u_param, from state_q through the state decode, operand selection and adder into low_q, acc_q and state_q; block 49,857 cells"
place-p2b,working tree after cd81d88 (operands decoded a cycle ahead),2004.00x1432.62,synthesis to placement,8.695,-1.049,-16.70,,,,,,,"worse: 190 unit endpoints fail at 8.333 ns (-1.400 ns), from third_q through the late entry-step conditions and from the adder's zero flag into small_q and flag_q; block 49,405 cells"
place-p2c,working tree after cd81d88 (one register per late step),2004.00x1432.62,synthesis to placement,8.695,-0.104,-0.11,,,,,,,"flags taken from the registered sum a cycle later: 9 unit endpoints fail at 8.333 ns (-0.291 ns), from low_q's top bit through the operand gating of every select line; block 49,656 cells"
place-p2d,working tree after cd81d88 (operand cleared after the selection),2004.00x1432.62,synthesis to placement,8.695,0.008,0.00,,,,,,,"zero flag in four registered parts: 5 unit endpoints fail at 8.333 ns (-0.336 ns), from engine_q and tti through the walk and shift table conditions; block 49,696 cells"
place-p2e,working tree after cd81d88 (walk stream and shift match registered),2004.00x1432.62,synthesis to placement,8.695,-0.032,-0.05,,,,,,,"8 unit endpoints fail at 8.333 ns (-0.371 ns), from engine_q through the boundary selection; block 49,292 cells"
place-p2f,working tree after cd81d88 (boundary values registered after SETTLE),2004.00x1432.62,synthesis to placement,8.695,-0.114,-0.12,,,,,,,"no unit endpoint fails at 8.333 ns (+0.054 ns, zero_q through the puncture flag); the block's misses are the input unit and engines; block 49,513 cells"
place-p2g,working tree after cd81d88 (puncture flag registered),2004.00x1432.62,synthesis to placement,8.695,-0.043,-0.16,,,,,,,"7 unit endpoints fail at 8.333 ns (-0.303 ns), from tti through the address shift and gcd term; block 49,592 cells"
place-p2h,working tree after cd81d88 (stable flags in the ahead decode),2004.00x1432.62,synthesis to placement,8.695,0.110,0.00,,,,,,,"22 unit endpoints fail at 8.333 ns (-0.240 ns), from the registered select lines through a buffered AND-OR chain of 26 sources; block 49,321 cells"
place-p2i,working tree after cd81d88 (sources used alone on operand A),2004.00x1432.62,synthesis to placement,8.695,-0.034,-0.03,,,,,,,"no unit endpoint fails at 8.333 ns (+0.075 ns); block 49,439 cells"
place-p2j,1a8f767,2004.00x1432.62,synthesis to placement,8.695,-0.034,-0.03,,,,913518,59485,55.1,"the committed RTL gives place-p2i's netlist and figures; at 8.333 ns -0.385 ns over 52 endpoints (engines 22, input unit 30), none in u_rm.u_param (worst +0.075 ns); the one miss at 8.695 ns is the engine's extract_left_q; check-floorplan passes at 55.1%"
grt-14,595a3c0 (parameter unit with its operands decoded a cycle ahead; floorplan from the data flow),2004.00x1432.62,synthesis to global route,8.695,-0.489,-11.33,0.144,0,,,,,"no overflow (Metal2 at 51%, 4,995,986 um); misses on spr_ready into u_output.spr_dpdch2_q and on u_config.frames_q, each behind a hold delay cell of the tree or global routing stage; at 8.333 ns -0.799 ns over 145 endpoints"
route-14,595a3c0 (as grt-14),2004.00x1432.62,detailed route and the flow's post-route ECO from grt-14,8.695,0.181,0.0,0.102,0,0,1001779,64163,58.2,"the post-route ECO changed 14 cells and 29 nets; at 8.333 ns -0.170 ns (TNS -0.877 ns) over 15 endpoints, 7 in the engines, 5 in the parameter unit, 3 on u_config.frames_q, before the ECO rounds; 49,439 cells after synthesis"
eco14-r1,round 1 of 595a3c0 on route-14,2004.00x1432.62,ECO round: weak drivers on long wires,8.333,0.049,0.0,0.101,0,0,,,,"15 weak drivers resized, then the resizer's sizing; 39 cells and 98 nets changed; 8.333 ns closed on the flow's extraction from -0.170 ns (15 endpoints); not signed off"
eco14-r2,round 2 of 595a3c0 on eco14-r1,2004.00x1432.62,ECO round: hold cells on setup paths,8.333,0.048,0.0,0.102,0,0,,,,"no lighter hold cell needed, 1 cell changed; allowance 57 cells added, resized or moved over both rounds (0.089% of 64,163); not signed off"
lead14,fd5c852 on the databases of route-14,2004.00x1432.62,"sign-off parasitics and slack on ECO round 2 (signoff run --only parasitics,slack -j 4), then make lead-windows",8.333,0.273,0.0,0.129,,,,,,"sign-off's extraction; SRAM lead windows derived again: common window 1.27 to 2.11 ns (route-4: 0.81 to 2.44), every lower bound a fast-corner input hold, every upper bound A_MEN setup (A_WEN on u_il1.u_ram2); make clock-report on route-14's base 7 of 7 leads inside"
pre14,fd5c852 on the databases of route-14,2004.00x1432.62,"sign-off groups parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions on the base and on ECO round 2 (-j 3)",8.695,0.449,0.0,0.129,,,,,,"sign-off's extraction; revision +0.273 ns at 8.333 ns, hold +0.129 ns; port register skew 0.354 ns slow, 0.233 typical, 0.156 fast; typical clock slew 109.28 ps; electrical FAIL on both: _121662_/Y and _121666_/A at 3.03 and 3.04 ns against 2.507 ns, one BIST net routed round the TFC macro (0.201 pF)"
ecofix,70db208 (flow ECO stage with the slow-net repair) from the routed database of route-14,2004.00x1432.62,post-route ECO stage alone,8.695,0.183,0.0,0.076,,,,,,"flow's extraction; 4 nets above 90% of the 2.5074 ns slew limit buffered with sg13g2_buf_4 (3.042 to 2.361 ns), 17 cells and 36 nets changed; no slew or capacitance violator left; the BIST net's wire 0.092 pF behind its buffer; 16 min 37 s at 8 threads"
route-15,70db208 (RTL 595a3c0),2004.00x1432.62,make signoff from a clean checkout (release 1.2 candidate),8.695,0.183,0.0,0.076,0,0,1001830,64166,58.2,"flow's extraction, router's DRC; same global route as grt-14 and same ECO stage as ecofix; sign-off: setup +0.452 ns, hold +0.110 ns fast, port skew 0.352 ns, clock slew 111.96 ps, IR 0.033%, 9.81 mW; SIGNOFF FAIL on DRC alone: one M2.b notch inside net _052791_ at (1489.92, 993.47), a 5 nm step between two of its Metal2 shapes, also in route-14's wire (DRC 6955 s); idle power 12.3%, paced 12.7%, leads 7 of 7"
eco15-r1,round 1 of 70db208 on route-15,2004.00x1432.62,ECO round: weak drivers on long wires,8.333,0.088,0.0,0.077,0,0,,,58.2,"flow's extraction; before it -0.179 ns over 19 endpoints; 13 weak drivers resized, then the resizer; 37 cells and 94 nets changed; sign-off as roller_tcmux_eco_round1: SIGNOFF FAIL on DRC alone (the base's M2.b marker), 29 checks pass, setup +0.313 ns, hold +0.110 ns, IR 0.035%, 10.22 mW, DRC 6960 s; idle power 12.3%, paced 12.7%"
eco15-r2,round 2 of 70db208 on eco15-r1,2004.00x1432.62,ECO round: hold cells on setup paths,8.333,0.143,0.0,0.077,0,0,,,58.2,"no lighter hold cell, 1 cell resized; allowance 53 cells added, resized or moved over both rounds (0.083% of 64,166); sign-off as roller_tcmux_eco: see runs/releases.rst, section Release 1.2; idle power 12.3%, paced 12.7%, leads 7 of 7"
drcfix,70db208 on the ECO database of route-15 (a script outside the flow),2004.00x1432.62,"the wire of net _052791_ dropped, then the ECO stage's legalization, incremental global route and detailed route",8.695,,,,,0,,,,"test of the DRC marker's cause: the net is routed again on x = 1489.92 and 1489.44 um with no 5 nm step; the antenna repair after it added one diode; router's DRC 0; the kit's deck and the sign-off were not run on it"
stepfix,72ac804 on route-15's routed database (make eco on a copy),2004.00x1432.62,ECO stage with the wire-step repair,8.695,0.183,0.0,0.076,0,0,,,,"test of the ECO stage's step repair (flow/wire_steps.py): on route-15's route and final databases and on both its rounds the search finds the same two nets, _052791_ (the sign-off's M2.b marker, steps 0.2099 and 0.2016 um from a jog's edge) and _006147_ (0.2002 um); their wires are dropped with the ECO's 31 changed nets and routed again; after the route the search finds 0 steps in 63999 nets, router's DRC 0, antennas 0; _052791_ now runs on x = 1489.92 and 1489.44 um; timing equals route-15's; the kit's deck was not run on it"
route-16,72ac804 (RTL 595a3c0),2004.00x1432.62,make signoff from a clean checkout (release 1.2),8.695,0.183,0.0,0.076,0,0,1001830,64166,58.2,"flow's extraction; 3 h 53 min 18 s at 8 threads, exit 0, memory peak 37.6 GB; ECO stage's step search dropped _052791_ and _006147_ and found no step after its route; sign-off: SIGNOFF PASS (29 checks; --release 30 on 72ac804), setup +0.452 ns, hold +0.110 ns fast, port skew 0.352 ns, clock slew 111.96 ps, IR 0.033%, 9.81 mW, DRC 5381 s; hand-off Liberty, SDC, LEF and netlist equal route-15's; idle power 12.3%, paced 12.7%, leads 7 of 7"
eco16-r1,round 1 of 72ac804 on route-16,2004.00x1432.62,ECO round: weak drivers on long wires,8.333,0.088,0.0,0.077,0,0,,,58.2,"as eco15-r1: 37 cells and 94 nets changed, one antenna diode added; no wire step; sign-off as roller_tcmux_eco_round1: SIGNOFF PASS (30 checks), setup +0.313 ns, hold +0.110 ns, DRC 5273 s; idle power 12.3%, paced 12.7%"
eco16-r2,round 2 of 72ac804 on eco16-r1,2004.00x1432.62,ECO round: hold cells on setup paths,8.333,0.143,0.0,0.077,0,0,,,58.2,"as eco15-r2: 1 cell resized; allowance 53 cells (0.083%, the diode of round 1 left out); sign-off as roller_tcmux_eco: SIGNOFF PASS (30 checks; --release 31 on b39d32d), setup +0.340 ns, hold +0.110 ns, port skew 0.351 ns, IR 0.035%, 10.22 mW, DRC 5712 s; idle power 12.3%, paced 12.7%, leads 7 of 7"
route-17,e0a3bb4 (RTL e0a3bb4),2004.00x1432.62,make signoff from a clean checkout (release 1.3 candidate),8.695,0.336,0.0,0.066,0,0,1000204,64400,58.2,"flow's extraction; global route +0.17 ns, no overflow; 3 h 27 min 39 s at 8 threads, exit 2 (make clock-report failed on the TFC lead against route-14's windows), memory peak 32.4 GB; sign-off: SIGNOFF OPEN (28 pass, drain goal open at 9865 cycles), setup +0.543 ns, hold +0.100 ns fast, port skew 0.174 ns, clock slew 127.44 ps, IR 0.029%, 12.02 mW, DRC 4184 s; idle 13.2%, paced 13.6%; three earlier starts (42cada9, 854f3ea, 1248b79) stopped"
eco17-r1,round 1 of e0a3bb4 on route-17,2004.00x1432.62,ECO round: weak drivers on long wires,8.333,0.120,0.0,0.067,0,0,,,58.2,"from -0.026 ns over 2 endpoints; 4 weak drivers resized, 11 resized and 7 moved in all, 33 nets; one wire step in a clock trunk net of u_cg_input routed again; sign-off as roller_tcmux_eco_round1: SIGNOFF OPEN (29 pass, drain goal open), setup +0.244 ns, hold +0.100 ns, DRC 4360 s; idle 13.2%, paced 13.6%"
eco17-r2,round 2 of e0a3bb4 on eco17-r1,2004.00x1432.62,ECO round: hold cells on setup paths,8.333,0.125,0.0,0.066,0,0,,,58.2,"no cell changed; allowance 18 cells (0.028%); sign-off as roller_tcmux_eco: SIGNOFF OPEN (29 pass, drain goal open), setup +0.242 ns, hold +0.100 ns, port skew 0.173 ns, IR 0.030%, 12.53 mW, DRC 4870 s, LVS 12 of 12, frozen pass"
lead17,1efff40 on route-17's round 2,2004.00x1432.62,SRAM lead windows (make lead-windows) on the sign-off's extraction,8.333,,,,,,,,,"TFC table window 1.06 to 2.58 ns (0.114 ns fast hold on A_DIN[42] at a lead of 1.210 ns), common window 1.06 to 2.43 ns; make clock-report with these windows passes 7 of 7 on route-17's base, round 1 and revision (1.167 to 1.252 ns)"
route-18,391d7d5 (RTL 391d7d5),2004.00x1432.62,make signoff from a clean checkout (release 1.3 second candidate),8.695,0.290,0.0,0.089,0,0,1000981,64158,58.2,"flow's extraction; 3 h 25 min 35 s at 8 threads, exit 2 (sign-offs failed), memory peak 31.3 GB; sign-off: SIGNOFF FAIL on crossings alone (27 pass, drain goal open at 9865 cycles): scan chain 0 ends on u_ring.req_meta_q, a synchronizer's first stage that the stitcher did not recognize (mended at 2707bfc); setup +0.518 ns, hold +0.114 ns fast, port skew 0.281 ns, clock slew 127.96 ps, IR 0.033%, 11.95 mW, DRC 3977 s; idle 12.7%, paced 13.1%; leads 7 of 7 in the windows of lead17 (1.150 to 1.291 ns)"
eco18-r1,round 1 of 391d7d5 on route-18,2004.00x1432.62,ECO round: weak drivers on long wires,8.333,0.011,0.0,0.089,0,0,,,58.2,"from -0.072 ns over 2 endpoints in the engine loop; 2 weak drivers resized, 13 cells and 38 nets changed in all; sign-off as roller_tcmux_eco_round1: SIGNOFF FAIL on crossings alone (28 pass, drain goal open), setup +0.225 ns, hold +0.113 ns, DRC 3908 s; idle 12.7%, paced 13.1%"
eco18-r2,round 2 of 391d7d5 on eco18-r1,2004.00x1432.62,ECO round: hold cells on setup paths,8.333,0.083,0.0,0.089,0,0,,,58.2,"2 cells and 8 nets changed; allowance 18 cells (0.028%); sign-off as roller_tcmux_eco: SIGNOFF FAIL on crossings alone (28 pass, drain goal open), setup +0.203 ns, hold +0.113 ns, port skew 0.281 ns, IR 0.034%, 12.46 mW, DRC 3670 s, LVS 12 of 12, frozen pass"
route-19,2707bfc (RTL 391d7d5),2004.00x1432.62,make route gds from a clean checkout (scan stitcher mended),8.695,-0.171,-0.24,0.09,,,,,,"stopped after 45 min 34 s in the post-route ECO stage: one net near the slew limit buffered by insert_buffer, then repair_timing on 2 setup endpoints (-0.171 ns at 8.695 ns, u_config.frames_q[31]) stopped on GRT-0703; figures are the routed database before the ECO on the flow's extraction; no sign-off"
eco-fix19,post-route ECO stage reordered on route-19's routed database,2004.00x1432.62,make build/flow/eco.odb in route-19's build folder,8.695,,,,,0,,,58.2,"setup and hold repair first, then the slow net buffered (sg13g2_buf_4 on _018173_), 10 macro-pin drivers resized and 2 outputs buffered; incremental detailed route 0 violations, 0 wire steps left; 12 min 50 s; no report stage, fill, GDS, rounds or sign-off run"
route-20,95508cf (RTL 95508cf),2004.00x1432.62,make signoff from a clean checkout (request synchronizer behind tcmux_sync),8.695,0.21,0.0,0.10,0,,,,,"stopped after 50 min 36 s in the post-route ECO stage: the wire-step report named u_rm.u_param.store_channel_q\[0\], and reading its lines as Tcl lists dropped the backslashes, so findNet gave NULL (invalid command name NULL); figures are the routed database before the ECO; mended at a144a9f"
route-21,a144a9f (RTL 95508cf),2004.00x1432.62,make signoff from a clean checkout (release 1.3 third candidate),8.695,0.212,0.0,0.102,0,0,996572,64119,58.0,"flow's extraction; 3 h 15 min 0 s at 8 threads, exit 2 (sign-offs failed), memory peak 36.6 GB; sign-off: SIGNOFF FAIL on electrical alone (27 pass, drain goal open at 9865 cycles): u_bist.bm_q[20]/Q 352.6 fF and u_bist.din_q[53]/Q 306.9 fF against 300 (mended at ddcf0df); crossings pass; setup +0.387 ns, hold +0.127 ns fast, port skew 0.338 ns, clock slew 124.80 ps, IR 0.036%, 11.93 mW, DRC 4208 s, mutants 93.3%; idle 12.6%, paced 12.9%; leads 7 of 7 in the windows of lead17 (1.108 to 1.335 ns)"
eco21-r1,round 1 of a144a9f on route-21,2004.00x1432.62,ECO round: weak drivers on long wires,8.333,0.089,0.0,0.101,0,0,,,58.0,"from -0.150 ns over 5 endpoints (engine loop, parameter unit, a clock-gate enable); 11 weak drivers resized, 25 cells and 65 nets changed in all; sign-off as roller_tcmux_eco_round1: SIGNOFF FAIL on electrical alone (28 pass, drain goal open), setup +0.288 ns, hold +0.127 ns, DRC 4936 s; idle 12.6%, paced 12.9%"
eco21-r2,round 2 of a144a9f on eco21-r1,2004.00x1432.62,ECO round: hold cells on setup paths,8.333,0.127,0.0,0.101,0,0,,,58.0,"0 cells and 8 nets changed; allowance 34 cells (0.053%); sign-off as roller_tcmux_eco: SIGNOFF FAIL on electrical alone (28 pass, drain goal open), setup +0.297 ns, hold +0.127 ns, port skew 0.336 ns, IR 0.037%, 12.44 mW, DRC 3947 s, LVS 12 of 12, frozen pass"
eco-fix21,post-route ECO stage of ddcf0df on route-21's routed database,2004.00x1432.62,flow/eco.tcl and flow/fill.tcl in a folder of their own at 4 threads,8.695,0.233,0.0,0.126,,0,,,58.0,"sign-off's extraction (signoff run --only electrical,slack on the filled database): electrical 19 of 19, slack 39 of 39; 3543 loads read, four flops to sg13g2_sdfrbpq_2 (bm_q[20] 0.3535 pF, din_q[53] 0.3079, u_tfc.u_ram.rdata_q[53] 0.2857, sel_pipe3_q[1] 0.2735), three slow nets as before; detailed route 0 violations, 0 wire steps, no antenna violation; 20 min 46 s; no round, GDS or whole sign-off"
route-22,adc0f42 (RTL 95508cf),2004.00x1432.62,make signoff from a clean checkout (release 1.3),8.695,0.110,0.0,0.101,0,0,996606,64124,58.0,"flow's extraction; 3 h 44 min 38 s at 8 threads, exit 0, memory peak 35.6 GB; post-route ECO stage: 3543 loads read, four flops to sg13g2_sdfrbpq_2, 51 nets routed again, 0 router or antenna violations; sign-off: SIGNOFF OPEN (28 pass, drain goal open at 9865 cycles), setup +0.233 ns, hold +0.126 ns fast, port skew 0.351 ns, clock slew 123.82 ps, IR 0.036%, 11.93 mW, no pin over its load limit, DRC 5694 s, LVS 12 of 12, mutants 93.3%; idle 12.6%, paced 13.0%; leads 7 of 7 in the windows of lead17 (1.108 to 1.336 ns)"
eco22-r1,round 1 of adc0f42 on route-22,2004.00x1432.62,ECO round: weak drivers on long wires,8.333,0.079,0.0,0.101,0,0,,,58.0,"from -0.252 ns and -0.656 ns TNS over 5 endpoints (a clock-gate enable, engine loop, parameter unit); 11 weak drivers resized, 25 resized and 9 moved in all, 25 cells and 65 nets changed; sign-off as roller_tcmux_eco_round1: SIGNOFF OPEN (29 pass, drain goal open), setup +0.282 ns, hold +0.125 ns, port skew 0.350 ns, IR 0.037%, 12.44 mW, DRC 5703 s, LVS 12 of 12, frozen pass; idle 12.6%, paced 13.0%"
eco22-r2,round 2 of adc0f42 on eco22-r1,2004.00x1432.62,ECO round: hold cells on setup paths,8.333,0.077,0.0,0.100,0,0,,,58.0,"no hold cell lightened, 2 cells resized by the resizer, 12 nets changed; allowance 36 cells (0.056%); sign-off as roller_tcmux_eco: SIGNOFF OPEN (29 pass, drain goal open), setup +0.282 ns, hold +0.125 ns, port skew 0.350 ns, IR 0.037%, 12.44 mW, DRC 5810 s, LVS 12 of 12, frozen pass"
lead22,make lead-windows on eco22-r2,2004.00x1432.62,SRAM lead windows from the revision's sign-off extraction (slow and fast),8.333,,,,,,,,,"windows 1.00-3.67 / 1.02-3.30 / 0.97-3.32 / 1.00-3.57 (u_il1 ram0-3), 1.10-2.32 / 0.97-2.08 (u_il2 ram0-1), 1.15-1.49 (TFC, A_MEN setup +0.231 ns); common 1.15-1.49 ns; make clock-report then passed 7 of 7 on route-22's base, round 1 and revision"
