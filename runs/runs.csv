run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
synth-first,2026-12-20,uncommitted,synthesis,-186.4,-30599.4,,,,6436.2,
place-1,2026-12-20,uncommitted,global placement,-13.4,-17.6,,,,,
place-2,2026-12-20,uncommitted,global placement,30.3,0.0,-5.4,,,7483.5,55.3
cts-1,2026-12-20,uncommitted,detailed placement (failed),,,,,,,
place-3,2026-12-20,uncommitted,global placement,4.1,0.0,-3.4,,,,55.1
place-4,2026-12-20,uncommitted,global placement (chain check failed),35.5,0.0,-3.5,,,,
place-5,2026-12-20,uncommitted,global placement,92.3,0.0,-2.4,,,7565.3,55.3
cts-2,2026-12-20,uncommitted,clock tree with repair,25.8,0.0,10.2,,,7803.6,56.2
cts-3,2026-12-20,uncommitted,clock tree with repair,34.4,0.0,10.0,,,7748.2,56.1
place-6,2026-12-20,uncommitted,global placement (macro check failed),-150.2,-417.7,-1.8,0.099,,8762.0,54.9
place-7,2026-12-20,uncommitted,global placement,-17.2,-17.2,-1.4,0.099,,8748.0,54.9
place-8,2026-12-20,uncommitted,global placement (RTL under edit),38.5,0.0,-6.0,0.099,,9033.0,55.6
cts-4,2026-12-20,uncommitted,clock tree (hook error),,,,,,,
cts-5,2026-12-20,uncommitted,clock tree with repair,34.9,0.0,10.5,,,8884.3,55.6
cts-6,2026-12-20,uncommitted,clock tree with repair,25.2,0.0,10.0,,,8805.1,55.4
cts-7,2026-12-20,uncommitted,clock tree with repair,25.2,0.0,10.0,,,8805.1,55.4
cts-8,2026-12-20,uncommitted,clock tree with repair,28.5,0.0,10.0,,,8831.5,55.5
place-9,2026-12-20,c24aac0 (RTL),global placement,34.1,0.0,-4.9,0.100,,9040.0,55.7
route-1,2026-12-20,uncommitted,final DEF and GDS (netlist names clash),60.0,0.0,8.9,13,0,9303.6,56.4
route-2,2026-12-20,f79fd7e (RTL),final DEF and GDS,60.0,0.0,8.9,13,0,9303.6,56.4
route-3,2026-12-20,uncommitted,global route (stopped; clock tree wrote the shift constraints),,,,,,,
route-4,2026-12-20,uncommitted,final DEF and GDS (scan_en to scan_out timed),-145.7,-1155.0,7.9,3,0,,
route-5,2026-12-20,uncommitted,final DEF and GDS,45.0,0.0,8.3,9,0,9325.6,56.4
route-6,2026-12-20,uncommitted,final DEF and GDS,45.0,0.0,8.3,9,0,9325.6,56.4
route-7,2026-12-20,f79fd7e (RTL),final DEF and GDS,45.0,0.0,8.3,9,0,9325.6,56.4
route-8,2026-12-20,dd5cfec,final DEF and GDS; whole sign-off run head,25.0,0.0,10.1,25,0,9426.0,56.4
route-9,2026-12-20,0c14401,final DEF and GDS (fine clock gates),32.0,0.0,9.5,45,0,9276.0,56.0
ir-1,2026-12-20,0c14401 with the grid of 8853e6b,final DEF and GDS (grid trial; sign-off ir 2.02% and 2.06%),51.9,0.0,3.2,60,0,,
eco-1,2026-12-20,dd5cfec with the first repair stage,repair of the route-8 database (trial; sign-off slack met),28.6,0.0,7.4,,0,,
route-10,2026-12-20,8853e6b and uncommitted repair stage,final DEF and GDS (denser grid; repair stage without limit guard),-77.4,-2465.3,10.7,60,0,9299.0,56.0
route-11,2026-12-20,0fdf1d0,final DEF and GDS (repair stage with limit guard),1.0,0.0,10.7,60,0,9299.0,56.0
route-12,2026-12-20,1611a10,final DEF and GDS (tree without BUFx12f; trial),11.2,0.0,,,0,,
route-13,2026-12-20,c86476f,final DEF and GDS (running clock buffers shrunk),15.3,0.0,8.7,38,0,9277.0,56.0
route-11b,2026-12-20,4483e42,clean-checkout rebuild of route-11 (same layout); whole sign-off stopped after 8 checks,1.0,0.0,10.7,60,0,,
route-12b,2026-12-20,1611a10,clean-checkout run stopped in synthesis (route-12 missed insertion),,,,,,,
route-13c,2026-12-21,b6537dd,clean-checkout rebuild to final DEF; floorplan; routed and final DEF byte-identical to route-13,15.3,0.0,8.7,38,0,9277.0,56.0
route-13d,2026-12-21,68e0e57,working-checkout rebuild to final DEF and views; final DEF byte-identical to route-13c,15.3,0.0,8.7,38,0,9277.0,56.0
route-14,2026-12-21,c466b43,clean-checkout closing run: whole sign-off with record and release runs; final DEF byte-identical to route-13,15.3,0.0,8.7,38,0,9277.0,56.0
eco-1,2026-12-21,uncommitted,release 1.1 ECO routed: 597 patch cells; frozen passed; equivalence failed on 256 counter registers,15.3,0.0,10.0,,0,,
eco-2,2026-12-21,uncommitted,release 1.1 ECO: 847 patch cells; detailed route not closed,-53.0,,10.1,,2458,,
eco-3,2026-12-21,uncommitted,release 1.1 ECO routed: 723 patch cells; patch check failed on 91 registers,-6.1,,10.1,,0,,
eco-4,2026-12-21,uncommitted,release 1.1 ECO routed: 752 patch cells; 878 repair buffers,17.0,0.0,10.1,,0,,
eco-5,2026-12-21,9c2fc10 with the configuration of 4a00bf6,release 1.1 ECO routed: 752 patch cells; 213 repair cells; 601 spares; whole sign-off failed goals (cells_added) and record,8.9,0.0,10.1,,0,,56.6
route-14b,2026-12-21,08a1166,clean-checkout rebuild on a new machine; final DEF byte-identical to route-14; whole sign-off of signoff/itc.toml passed with the same recorded figures,15.3,0.0,8.7,38,0,9277.0,56.0
eco-5b,2026-12-21,08a1166,clean-checkout rebuild on a new machine; final DEF byte-identical to eco-5; whole sign-off of signoff/itc_eco.toml passed with record; every own check passed,8.9,0.0,10.1,,0,,56.6
metal-1,2026-12-21,c3289d3,release 1.2 metal ECO routed: 11 spares rewired; 31 nets rerouted on M1 to M5; flow report figures; whole sign-off (setup +30.5 ps and hold +8.9 ps) passed every check but record,8.5,0.0,8.7,,0,9334.4,56.6
metal-1b,2026-12-21,f5e6f8a,clean-checkout rebuild of releases 1.0 to 1.2; final DEF byte-identical to metal-1; whole sign-off of signoff/itc_metal.toml passed with record; every own check passed,8.5,0.0,8.7,,0,9334.4,56.6
eco-5c,2026-12-21,f5e6f8a,clean-checkout rebuild with the release 1.2 scripts; final DEF byte-identical to eco-5; whole sign-off of signoff/itc_eco.toml passed with the record compared; every own check passed,8.9,0.0,10.1,,0,,56.6
route-14c,2026-12-21,f5e6f8a,clean-checkout rebuild with the release 1.2 scripts; final DEF byte-identical to route-14; whole sign-off of signoff/itc.toml passed with the record compared; every own check passed,15.3,0.0,8.7,38,0,9277.0,56.0
study-1,2026-12-22,cbe498c,global placement of the release 1.2 RTL at 1000 ps on the release 1.2 floorplan (placement estimate),-54.9,-1441.1,-0.3,,,9163.0,56.0
study-2,2026-12-22,cbe498c,final DEF and GDS of study-1 (global route WNS; repair stage failed at -41.8 ps),14.1,0.0,10.1,,,9526.0,57.0
g1000-1,2026-12-22,uncommitted,global placement with 30 um edge regions (pins moved by the flow),-13.5,-21.9,,,,,
g1000-2,2026-12-22,uncommitted,final DEF (global route WNS; repair stage failed at -33.0 ps),13.5,0.0,10.1,,,9575.0,57.1
g1000-3,2026-12-22,uncommitted,final DEF (global route WNS; repair stage failed at -35.5 ps; sign-off of the unrepaired layout hold -92.6 ps),15.3,0.0,10.1,,,,
g1000-4,2026-12-22,uncommitted,routed (repair stage stopped at 231 endpoints under 10 ps),,,,,,,
g1000-5,2026-12-22,uncommitted,final DEF and GDS with the release 2.0 RTL (repair stage setup +1.9 ps; pins moved),13.5,0.0,10.1,,,,
g1000-6,2026-12-22,uncommitted,final DEF and GDS with the pins fixed (sign-off setup +25.9 ps and hold +7.0 ps),3.2,0.0,10.1,,0,,
g1000-7,2026-12-22,1549f9f,final DEF and GDS with spares; whole sign-off (working build) setup +12.0 ps hold +6.1 ps,12.0,0.0,6.1,106,0,9534.3,57.0
g1000-8,2026-12-22,0311550,clean-checkout rebuild of releases 1.0 to 2.0 (final DEFs byte-identical to their releases and to g1000-7); whole sign-off of signoff/itc_g1000.toml passed with record,12.0,0.0,6.1,106,0,9534.3,57.0
metal-1c,2026-12-22,0311550,working-build re-run of make signoff-1.2 with the release 2.0 files; final DEF byte-identical to metal-1; whole sign-off of signoff/itc_metal.toml passed with the record compared; every own check passed,,,,,,,
eco-5d,2026-12-22,0311550,working-build re-run of make signoff-1.1 with the release 2.0 files; final DEF byte-identical to eco-5; whole sign-off of signoff/itc_eco.toml passed with the record compared; every own check passed,,,,,,,
route-14d,2026-12-22,0311550,working-build re-run of make signoff-1.0 with the release 2.0 files; final DEF byte-identical to route-14; whole sign-off of signoff/itc.toml passed with the record compared; every own check passed,,,,,,,
d2k-trial-a,2026-12-22,uncommitted,floorplan of a stand-in (release 2.0 netlist with 128x64 ways) with release 1.x's grid; grid study at the memories VDD 1.77% VSS 2.67%,,,,,,,
d2k-trial-b,2026-12-22,uncommitted,global route of the same stand-in with the way straps at half pitch; grid study VDD 0.71% VSS 0.62%,20.9,,,6,,,
d2k-trial-c,2026-12-22,uncommitted,global route of the derivative's RTL in the outline of its first synthesis; side pins spread over the macro rows,24.4,,,1,,,
d2k-1,2026-12-22,eb67a70,final DEF and GDS of release 3.0 (placement WNS -82.6 ps; global route +13.1 ps; sign-off setup +27.7 ps hold +7.4 ps),27.7,0.0,7.4,0,0,9375.7,56.8
d2k-2,2026-12-22,029fcd3,clean-checkout make signoff-3.0 with record; SIGNOFF PASS itc-2k; reports lost with the machine,27.7,0.0,7.4,0,0,9375.7,56.8
d2k-3,2026-12-22,029fcd3,clean-checkout make signoff-3.0 from an empty build folder (final DEF byte-identical to d2k-1); SIGNOFF PASS itc-2k with record; mean arrival failed (no 1.2 layout) and was fixed in 8cfea37,27.7,0.0,7.4,0,0,9375.7,56.8
d2k-arrival,2026-12-22,8cfea37,working-build make d2k-mean-arrival from an empty build folder; releases 1.0 to 2.0 rebuilt to their released sums; 3.0 final DEF byte-identical to d2k-1,,,,,,,
route-14e,2026-12-22,029fcd3,clean-checkout re-run of make signoff-1.0 with the release 3.0 files; final DEF byte-identical to route-14; whole sign-off of signoff/itc.toml passed with the record compared; every own check passed,,,,,,,
eco-5e,2026-12-22,029fcd3,clean-checkout re-run of make signoff-1.1 with the release 3.0 files; final DEF byte-identical to eco-5; whole sign-off of signoff/itc_eco.toml passed with the record compared; every own check passed,,,,,,,
metal-1d,2026-12-22,029fcd3,clean-checkout re-run of make signoff-1.2 with the release 3.0 files; final DEF byte-identical to metal-1; whole sign-off of signoff/itc_metal.toml passed with the record compared; every own check passed,,,,,,,
g1000-9,2026-12-22,029fcd3,clean-checkout re-run of make signoff-2.0 with the release 3.0 files; final DEF byte-identical to g1000-7; whole sign-off of signoff/itc_g1000.toml passed with the record compared; every own check passed,,,,,,,
hold-cells,2026-12-23,e5b07ff,working-build make g1000-final and make d2k-final from an empty build folder (1.0 to 2.0 final DEFs at their released sums); hold-buffer check with the old and the new rule on every release,,,,,,,
r12-1,2026-12-23,uncommitted,final DEF and GDS of the new release 1.2 layout (1.2 RTL before the steering mend; release 2.0 settings at 850 MHz without r12/post_cts.tcl; sign-off slack and electrical only; clock skew at SS 84.8 ps over the target),2.5,0.0,9.4,37,0,9372.4,56.7
r12-2,2026-12-23,uncommitted,final DEF and GDS of the new release 1.2 layout (1.2 RTL before the steering mend) with the running clock buffers sized back up (sign-off slack and electrical only; skew 64.1 ps; every own check passed),16.7,0.0,9.9,38,0,9351.2,56.7
g1000-10,2026-12-23,06bd9c7,release 2.0 layout with the mended steering; routed-database repair failed (func SS -20.5 ps after a delay cell on a held-word path mended at the counter's D pin),-20.5,,2.2,,,,
g1000-11,2026-12-23,afe538d,release 2.0 layout with the mended steering and held-word paths judged without hold buffers; whole sign-off at a161247 SIGNOFF OPEN itc-g1000 (goals: miss throughput); every other part passed,24.7,0.0,8.9,143,0,9583.6,57.3
d2k-4,2026-12-23,afe538d,release 3.0 layout with the mended steering; clock report skew 91.2 ps late at SS over the 80 ps target,15.4,0.0,10.0,,,,
d2k-5,2026-12-23,88347f8,release 3.0 with every running buffer above late registers grown (51); skew 73.1 ps; idle power 15.9% over 15%; whole sign-off SIGNOFF OPEN itc-2k,28.8,0.0,9.3,12,0,,56.9
d2k-6,2026-12-23,uncommitted,release 3.0 with the slowest running buffer on each late path grown (22; bound 64 ps); skew 72.2 ps; idle power 15.3%,,,,,,,
d2k-7,2026-12-23,1056089,release 3.0 as d2k-6 with the bound at 67 ps (19 grown); skew 72.5 ps; idle power 15.3% over 15%,,,,,,,
r12-3,2026-12-23,b8ff794,release 1.2 layout with the mended steering; whole sign-off at e7bfe0c SIGNOFF OPEN itc-metal (goals: miss throughput); every other part passed,5.7,0.0,9.2,,0,,56.7
route-14f,2026-12-23,1e13a6d,whole sign-off of release 1.0 again with the miss goals locked (working build; final DEF as released): SIGNOFF OPEN itc (goals: miss throughput); every other part of the target passed,24.1,0.0,7.3,,0,,56.3
d2k-8,2026-12-23,46b1e05,release 3.0 with the steering's entry ages and hold flags clock-gated (128 flops clocked in idle); 3 buffers grown; skew 72.2 ps; idle power 14.5%; whole sign-off at 015d880 SIGNOFF OPEN itc-2k (goals: miss throughput); every other part passed,26.8,0.0,10.0,0,0,9435,57.1
