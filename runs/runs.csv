run,level,rtl,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilisation_pct,minutes,record
A,voq_slice,working tree 13:30,place (stopped in repair_timing),func,-924.7,-553887.6,,,,14278,69422,,7.7 in repair,slice_place_1
B,voq_slice,working tree 13:34,place,func,-852.8,-1218348.5,-11.6,0,not run,16116,82211,50.1,8.9 synth to reports,slice_place_2
B,voq_slice,working tree 13:34,place,shift,met,0,-11.6,,not run,16116,82211,50.1,,slice_place_2
D,voq_slice,2c7c573,place,func,-542.8,-255347.0,-10.6,0,not run,14612,69243,49.6,,slice_place_2
D,voq_slice,2c7c573,place,shift,5845.0,0,-10.6,,not run,14612,69243,49.6,,slice_place_2
E,voq_slice,2c7c573,place,func,-535.9,-296005.4,-10.9,0,not run,14613,69230,49.6,,slice_place_2
E,voq_slice,2c7c573,place,shift,5843.7,0,-10.9,,not run,14613,69230,49.6,,slice_place_2
F,voq_top,2c7c573,place,func,-858.0,-25950.0,-51.5,19483,not run,247059,46901,84.0,8.5 with slice views,top_place_1
F,voq_top,2c7c573,place,shift,5357.2,0,-51.5,,not run,247059,46901,84.0,,top_place_1
G,voq_top,2c7c573,place,func,-448.0,-26712.7,-52.7,9301,not run,247066,47243,83.2,9.5 top stages,top_place_1
G,voq_top,2c7c573,place,shift,5343.2,0,-52.7,,not run,247066,47243,83.2,,top_place_1
H,voq_slice,2c7c573,place,func,-535.9,-296005.4,-10.9,0,not run,14613,69230,49.6,,slice_place_2
H,voq_slice,2c7c573,place,shift,5843.7,0,-10.9,,not run,14613,69230,49.6,,slice_place_2
I,voq_top,2c7c573,place,func,-448.0,-26712.7,-52.7,9301,not run,247066,47243,83.2,,top_place_1
I,voq_top,2c7c573,place,shift,5343.2,0,-52.7,,not run,247066,47243,83.2,,top_place_1
J,voq_slice,7053d5b,place (make ci-flow),func,-259.8,-363082.6,-10.5,0,not run,16789,86590,48.7,16.9 ci-flow at 8 threads,slice_place_3
J,voq_slice,7053d5b,place (make ci-flow),shift,5841.6,0,-10.5,,not run,16789,86590,48.7,,slice_place_3
K,voq_slice,8513555,global_place (make ci),func,-2770.6,-9113809.1,-13.7,not run,not run,15090.7,73469,48.7,10.0 make ci at 8 threads,ci_time_1
K,voq_slice,8513555,global_place (make ci),shift,-60687.2,-54038191.8,-13.7,,not run,15090.7,73469,48.7,,ci_time_1
L,voq_slice,2886713,place,func,-761.4,-209592.8,-10.5,0,not run,15249.0,74993,49.2,19.8 make slice top at 8 threads,slice_top_place_1
L,voq_slice,2886713,place,shift,5829.6,0,-10.5,,not run,15249.0,74993,49.2,,slice_top_place_1
M,voq_top,2886713,place,func,-45.4,-2559.5,-36.6,0,not run,259334.3,47297,83.5,,slice_top_place_1
M,voq_top,2886713,place,shift,5354.0,0,-36.6,,not run,259334.3,47297,83.5,,slice_top_place_1
N,voq_slice,82da8db,place,func,-249.1,-99605.0,-10.3,0,not run,15260.8,75065,49.2,make slice at 6 threads,slice_place_4
N,voq_slice,82da8db,place,shift,5835.8,0,-10.3,,not run,15260.8,75065,49.2,,slice_place_4
O,voq_slice,52f9489,place,func,-160.4,-35610.5,-10.8,1,not run,14891.7,71302,49.3,12 make slice at 4 threads,slice_place_5
O,voq_slice,52f9489,place,shift,5830.3,0,-10.8,,not run,14891.7,71302,49.3,,slice_place_5
P,voq_slice,b0cf1e8,place (repair_timing added by hand),func,-270.6,-262692.7,-11.1,0,not run,15578.3,77841,49.1,17 make slice at 4 threads,slice_place_6
P,voq_slice,b0cf1e8,place (repair_timing added by hand),shift,5879.4,0,-11.1,,not run,15578.3,77841,49.1,,slice_place_6
Q,voq_slice,10e9e4e with 89bd0b0's place.tcl,place,func,-16.3,-16.5,-10.6,0,not run,15135.3,73764,48.8,17 make slice at 4 threads,slice_place_7
Q,voq_slice,10e9e4e with 89bd0b0's place.tcl,place,shift,5842.0,0,-10.6,,not run,15135.3,73764,48.8,,slice_place_7
R,voq_top,10e9e4e with 89bd0b0's place.tcl,place (views of run Q's placed slice),func,16.9,0,2.5,0,not run,259331.1,47292,83.5,about 12 make top at 4 threads,top_place_2
R,voq_top,10e9e4e with 89bd0b0's place.tcl,place (views of run Q's placed slice),shift,5338.7,0,2.0,,not run,259331.1,47292,83.5,,top_place_2
S,voq_slice,52f9489 with backend 9e212c5,cts,func,-0.6,-0.6,7.9,0,not run,15904.0,79826,52.6,4.6 at 6 threads,slice_full_1
S,voq_slice,52f9489 with backend 9e212c5,global_route,func,-0.9,-1.4,5.3,0,not run,,,,13.5 at 6 threads,slice_full_1
S,voq_slice,52f9489 with backend 9e212c5,route (two passes; lost at fill),func,,,,,2473 router violations,,,,53 for the second pass at 6 threads,slice_full_1
T,voq_top,937b8fa,cts,func,-321.8,,,not run,not run,259862.4,45050,83.5,31,top_route_1
T,voq_top,8869871,global_route,func,-269.8,-27487.0,-32.4,0,not run,259862.4,45050,83.5,20,top_route_1
T,voq_top,8869871,route (stopped in the 2nd optimization pass),func,,,,,983,,,,72,top_route_1
U,voq_slice,52f9489 with backend of ff7f231,final (one detailed-route pass),func,-31.7,-248.7,-4.9,,21024 router violations,27980.6,506559 with fill,,about 47 at 6 threads from cts to views,slice_full_1
U,voq_slice,52f9489 with backend of ff7f231,final (one detailed-route pass),shift,5822.0,0,-4.9,,21024 router violations,27980.6,506559 with fill,,,slice_full_1
V,voq_slice,a69254f with e17039c,place,func,3.3,,,,not run,,68347,,about 10 from synthesis at 10 threads,slice_full_2
V,voq_slice,a69254f with e17039c,cts,func,0.05,,10.0,,not run,,80071,,3,slice_full_2
V,voq_slice,a69254f with e17039c,global_route (no repair),func,-1105.7,-41644.5,-296.7,0,not run,,80071,,21,slice_full_2
X,voq_top,922ab2b to 047a755,cts,func,-29.3,-132.5,-44.1,0,not run,254124.5,57725,83.6,34,top_route_2
X,voq_top,922ab2b to 047a755,cts,shift,5361.9,0.0,-366.5,,not run,254124.5,57725,83.6,34,top_route_2
X,voq_top,922ab2b to 047a755,global_route,func,-206.9,-304.9,-33.5,0,not run,,,,21,top_route_2
X,voq_top,922ab2b to 047a755,route (two passes),func,,,,,1521 router violations,,,,71,top_route_2
W,voq_slice,d8f9e4c (frozen RTL of 83ba619),place,func,0.004,,,,not run,,68527,,about 12 from synthesis at 10 threads,slice_full_2
W,voq_slice,d8f9e4c (frozen RTL of 83ba619),cts,func,0.15,,10.0,,not run,,80362,,3,slice_full_2
W,voq_slice,d8f9e4c (frozen RTL of 83ba619),global_route (stopped in overflow iterations),func,,,,,not run,,80362,,45 stopped,slice_full_2
Z,voq_top,0b62ee9 to ddc8bca (frozen RTL of 83ba619),place,func,-53.2,-53.2,2.8,0,not run,5294.7,47103,83.3,about 10 from synthesis,top_route_3
Z,voq_top,0b62ee9 to ddc8bca (frozen RTL of 83ba619),cts,func,-19.2,,,,not run,,,,25 and 1 in shift,top_route_3
Z,voq_top,0b62ee9 to ddc8bca (frozen RTL of 83ba619),global_route,func,-73.5,-73.5,-38.5,0,not run,,,,14,top_route_3
Y,voq_slice,83ba619 with 4a8096e to e23aa1b,place,func,0.296,,,,not run,,68198,,about 10,slice_full_3
Y,voq_slice,83ba619 with 4a8096e to e23aa1b,cts,func,0.208,,10.0,,not run,11256.5,85561,,5,slice_full_3
Y,voq_slice,83ba619 with 4a8096e to e23aa1b,global_route,func,-13.7,-67.9,3.7,0,not run,,,,20,slice_full_3
Y,voq_slice,83ba619 with 4a8096e to e23aa1b,route,func,-54.4,-832.7,-6.9,,0 router violations,,,,29.5,slice_full_3
Y,voq_slice,83ba619 with 4a8096e to e23aa1b,sign-off (eco rerouted),func,-141.2,,-30.6,,drc and lvs clean,11271,,,55,slice_full_3
Y,voq_slice,83ba619 with 8b80ecf (ECO again on run Y route),final (flow report),func,-123.0,-1026.7,-59.1,,0 router violations,,,,about 50,slice_full_3
BA,voq_slice,83ba619 with 50cbdfd and 3d85b8c,cts,func,-2.5,-2.5,5.8,0,,11638.7,84053,54.2,4,slice_full_4
BA,voq_slice,83ba619 with 50cbdfd and 3d85b8c,global route,func,-0.3,-0.3,7.7,0,,,,,17,slice_full_4
BA,voq_slice,83ba619 with 50cbdfd and 3d85b8c,route,func,-24.0,-224.9,0.5,,0 router violations,,,,42,slice_full_4
BA,voq_slice,83ba619 with 50cbdfd and 3d85b8c,final after one ECO round (flow report),func,3.0,0.0,4.9,,0 router violations,,,,35,slice_full_4
BA,voq_slice,83ba619 with 50cbdfd and 3d85b8c,sign-off,func,-8.1,-27.8,10.1,,drc and lvs clean,11667.5,80929,54.8,66,slice_full_4
BB,voq_slice,83ba619 with c4d8ec1 and 1455a59,global route,func,-27.5,-29.6,10.0,0,,,,,,slice_full_4
AA,voq_top,e238fbc to 4373eac (frozen RTL of 83ba619),cts,func,-19.5,,-7.0 against a 10 ps margin,,not run,,,,about 34 with the trim on global routes and 1 in shift,top_route_4
AA,voq_top,e238fbc to 4373eac (frozen RTL of 83ba619),global_route,func,0.9,0.0,0.0,0,not run,,,,7,top_route_4
AA,voq_top,e238fbc to 4373eac (frozen RTL of 83ba619),route (two passes),func,,,,,1656 router violations,,,,70,top_route_4
BA,voq_slice,83ba619 with 50cbdfd and 1455a59 (second ECO round),final (flow report),func,6.6,0.0,8.9,,0 router violations,,,,about 40,slice_full_4
AB,voq_top,a575880 and d080cf8 (frozen RTL of 83ba619),global_route,func,3.2,0.0,0.4,0,not run,,,,35 tree and 23 global route (slice views of the slice's global route stage),top_route_5
AC,voq_top,a575880 and d080cf8 (frozen RTL of 83ba619),global_route,func,2.7,0.0,0.0,0,not run,,,,36 tree and 23 global route (views of the routed slice),top_route_5
AC,voq_top,a575880 and d080cf8 (frozen RTL of 83ba619),route (one pass),func,,,,,11428 router violations (7171 in the north strip),,,,30,top_route_5
AC,voq_top,a575880 and d080cf8 (frozen RTL of 83ba619),final (flow report; no ECO stage),func,-17.9,-21.3,-25.3,,11428 router violations,,1408152 with fill,,5,top_route_5
BC,voq_slice,b069404 with b118e9e (tree) and 8691874 (ECO); synthesis of c4d8ec1,place,func,-1.2,-1.4,-9.7,0,not run,9990.1,74005,48.9,about 11 from an empty build,slice_full_5
BC,voq_slice,b069404 with b118e9e (tree) and 8691874 (ECO); synthesis of c4d8ec1,cts,func,-3.6,-5.2,5.7,,not run,11653.7,84143,54.3,4,slice_full_5
BC,voq_slice,b069404 with b118e9e (tree) and 8691874 (ECO); synthesis of c4d8ec1,global_route,func,-0.8,-0.8,9.0,0,not run,,,,17,slice_full_5
BC,voq_slice,b069404 with b118e9e (tree) and 8691874 (ECO); synthesis of c4d8ec1,route (extracted),func,-30.7,-334.8,2.9,,0 router violations,,,,44,slice_full_5
BC,voq_slice,b069404 with b118e9e (tree) and 8691874 (ECO); synthesis of c4d8ec1,first ECO round (routed again and extracted),func,-17.3,,9.4,,0 router violations,,,,about 50,slice_full_5
BC,voq_slice,b069404 with b118e9e (tree) and 8691874 (ECO); synthesis of c4d8ec1,final (flow report after the second ECO round),func,-9.7,-9.7,10.3,,0 router violations,23575.0 with fill,504108 with fill,,about 55 for the round and 6 for finish,slice_full_5
BD,voq_slice,79f7102 with 346fede and ce07172 (ECO); synthesis of c4d8ec1,global route,func,-1.4,-1.4,3.5,0,,,79695,,about 11,slice_full_6
BD,voq_slice,79f7102 with 346fede and ce07172 (ECO); synthesis of c4d8ec1,detailed route (extracted),func,-25.1,-180.9,4.3,,0 router violations,,,,about 38,slice_full_6
BD,voq_slice,79f7102 with 346fede and ce07172 (ECO); synthesis of c4d8ec1,first ECO round (threshold-voltage pass on the routes),func,2.8,0.0,4.3,,,,,,,slice_full_6
BD,voq_slice,79f7102 with 346fede and ce07172 (ECO); synthesis of c4d8ec1,first ECO round (routed again and extracted),func,-0.4,-0.7,8.9,,0 router violations; 12 nets left without wires by the last pass,,86348,,about 40,slice_full_6
BD,voq_slice,79f7102 with 929f84a (ECO); synthesis of c4d8ec1,second ECO round (routed again and extracted; stopped),func,7.1,0.0,10.5,,0 router violations; stopped on 2 nets left without wires by the last pass,,,,about 55,slice_full_6
AD,voq_top,working tree of 5a4fa0b (frozen RTL of 83ba619),cts (the repair's own last figures; slice views of run BD's global route stage),func,-25.3,,-2.4,,not run,,,,about 40,top_route_6
AD,voq_top,working tree of 5a4fa0b (frozen RTL of 83ba619),global_route (stopped after its first global route),func,,,,476,not run,,,,12,top_route_6
AE,voq_top,2f09af8 (frozen RTL of 83ba619),place,func,0.8,,,,not run,,,,5,top_route_6
AE,voq_top,2f09af8 (frozen RTL of 83ba619),cts (stage report; clock wires estimated on M5),func,-34.9,-320.1,-39.5,0,not run,5908.0,51839,,36,top_route_6
AE,voq_top,2f09af8 (frozen RTL of 83ba619),global_route,func,0.1,0.0,-7.2,0,not run,,,,5,top_route_6
AE,voq_top,2f09af8 (frozen RTL of 83ba619),route (extracted; slice views of run BD's first ECO round),func,-16.5,-38.0,-27.8,,1 router violation,,,,53,top_route_6
AE,voq_top,2f09af8 (frozen RTL of 83ba619),ECO round (three router passes),func,,,,,296 router violations,,,,53,top_route_6
AE,voq_top,2f09af8 (frozen RTL of 83ba619),final (flow report),func,-3.6,-3.6,7.7,,296 router violations,45260.4 with fill,1408211 with fill,,about 5 for finish and GDS,top_route_6
AE,voq_top,2f09af8 (frozen RTL of 83ba619),final (flow report),shift,5239.2,0.0,-41.3,,296 router violations,45260.4 with fill,1408211 with fill,,,top_route_6
BE,voq_slice,0fda332 (ECO) on run BD's route; synthesis of c4d8ec1,first ECO round (threshold-voltage pass on the routes),func,2.8,0.0,4.3,,,,,,,slice_full_7
BE,voq_slice,0fda332 (ECO) on run BD's route; synthesis of c4d8ec1,first ECO round (routed again and extracted),func,3.1,0.0,9.6,,0 router violations,,,,about 52,slice_full_7
BE,voq_slice,0fda332 (ECO) on run BD's route; synthesis of c4d8ec1,second ECO round (routed again and extracted),func,11.9,0.0,10.9,,0 router violations,,,,about 55,slice_full_7
BE,voq_slice,0fda332 (ECO) on run BD's route; synthesis of c4d8ec1,final report,func,11.9,0.0,10.9,,,23575.0,503917,92.7,,slice_full_7
AF,voq_top,a8950de and 94a7dcf on run AE's route (frozen RTL of 83ba619),ECO round by swaps (slice views of run BD's first ECO round),func,10.1,0.0,-18.6,,1 router violation (no net rerouted),,,,about 10,top_route_7
AF,voq_top,a8950de on run AE's route (frozen RTL of 83ba619),ECO with hold buffers and an incremental detailed route (stopped),func,,,,,36852 router violations at 10% of the first pass,,,,about 10,top_route_7
AG,voq_top,0189a9d (ECO of 94a7dcf; frozen RTL of 83ba619),cts (stage report; clock wires estimated on M5),func,-27.9,-59.8,-37.3,0,not run,5919.8,51942,,41,top_route_7
AG,voq_top,0189a9d (ECO of 94a7dcf; frozen RTL of 83ba619),global_route,func,0.7,0.0,0.2,0,not run,,,,5,top_route_7
AG,voq_top,0189a9d (ECO of 94a7dcf; frozen RTL of 83ba619),route (extracted; slice views of run BD's first ECO round),func,-34.8,-126.3,0.2,,1 router violation,,,,67,top_route_7
AG,voq_top,0189a9d (ECO of 94a7dcf; frozen RTL of 83ba619),ECO round (32 swaps; no net rerouted),func,14.5,0.0,0.2,,1 router violation,,,,about 5,top_route_7
AG,voq_top,0189a9d (ECO of 94a7dcf; frozen RTL of 83ba619),final (flow report),func,14.5,0.0,0.2,,1 router violation,45260.4 with fill,1409013 with fill,,about 5 for finish and GDS,top_route_7
AG,voq_top,0189a9d (ECO of 94a7dcf; frozen RTL of 83ba619),final (flow report),shift,5199.0,0.0,-19.8,,1 router violation,45260.4 with fill,1409013 with fill,,,top_route_7
AH,voq_top,run AG's route with the ECO of e744869 (frozen RTL of 83ba619),route (extracted; slice views of run BE's final slice),func,-34.8,-125.9,0.6,,1 router violation,,,,,top_route_7
AH,voq_top,run AG's route with the ECO of e744869 (frozen RTL of 83ba619),ECO round (32 setup swaps and 2 trunk buffers; no net rerouted),func,14.6,0.0,0.6,,1 router violation,,,,about 5,top_route_7
AH,voq_top,run AG's route with the ECO of e744869 (frozen RTL of 83ba619),final (flow report),func,14.6,0.0,0.6,,1 router violation,45260.4 with fill,1409013 with fill,,about 5 for finish and GDS,top_route_7
AH,voq_top,run AG's route with the ECO of e744869 (frozen RTL of 83ba619),final (flow report),shift,5198.5,0.0,-19.8,,1 router violation,45260.4 with fill,1409013 with fill,,,top_route_7
BE,voq_slice,a68fdb5 (ECO) on run BE's first round; synthesis of c4d8ec1,second ECO round again (routes written before extraction),func,11.9,0.0,10.9,,0 router violations,,,,about 50,slice_full_7
AI,voq_top,b570ad4 (frozen RTL of 83ba619),cts (stage report; clock wires estimated on M5),func,-103.5,-2797.8,-38.0,0,not run,5923.4,52013,,40,top_route_8
AI,voq_top,b570ad4 (frozen RTL of 83ba619),global_route (with the shift session),func,-76.4,-91.3,0.4,0,not run,,,,about 10,top_route_8
AI,voq_top,b570ad4 (frozen RTL of 83ba619),route (extracted; slice views of run BE),func,-5.0,,4.1,,0 router violations,,,,46,top_route_8
AI,voq_top,b570ad4 (frozen RTL of 83ba619),final (flow report),func,4.1,0.0,3.7,,0 router violations,45260.4 with fill,1409301 with fill,,about 15 for the ECO round and finish,top_route_8
AI,voq_top,b570ad4 (frozen RTL of 83ba619),final (flow report),shift,5156.9,0.0,-36.9,,0 router violations,45260.4 with fill,1409301 with fill,,,top_route_8
AJ,voq_top,e1c3ab1 (frozen RTL of 83ba619),hold round judges on the ECO database (run AI's route; one mode and corner a session),func,12.3,,-30.1,,0 router violations,,,,about 9 for the ECO round and the judges,top_route_9
AJ,voq_top,e1c3ab1 (frozen RTL of 83ba619),hold round judges on the ECO database (run AI's route; one mode and corner a session),shift,5156.9,,-34.6,,0 router violations,,,,,top_route_9
AJ,voq_top,e1c3ab1 (frozen RTL of 83ba619),final (judges; 1000 cells of the hold round routed on the routed database),func,12.5,,7.6,,0 router violations,5618.6,40022,,28.8 for the detailed route,top_route_9
AJ,voq_top,e1c3ab1 (frozen RTL of 83ba619),final (judges),shift,5159.9,,7.6,,0 router violations,5618.6,40022,,,top_route_9
AJ,voq_top,e1c3ab1 (frozen RTL of 83ba619),sign-off (SIGNOFF FAIL, 25 passed),func,12.5,,7.6,,drc passes (656 of 3276 windows),5618.6,,,75,top_route_9
AK,voq_top,74e2357 (frozen RTL of 83ba619),final (judges; 1638 cells of the hold round routed on the routed database),func,12.5,,7.6,,0 router violations,,40660,,39.8 for the detailed route,top_route_9
AK,voq_top,74e2357 (frozen RTL of 83ba619),final (judges),shift,5159.9,,7.6,,0 router violations,,40660,,,top_route_9
AK,voq_top,74e2357 (frozen RTL of 83ba619),sign-off (SIGNOFF OPEN, 27 passed; open: ir and levels),func,12.5,,7.6,,drc passes (656 of 3276 windows),5678.3,,,81,top_route_9
AL,voq_top,036c23a (frozen RTL of 83ba619),final (judges; the hold round with the clock window on run AI's ECO database),func,13.2,,3.4,,0 router violations,,40684,,38.8 for the detailed route,top_route_10
AL,voq_top,036c23a (frozen RTL of 83ba619),final (judges),shift,5159.5,,3.4,,0 router violations,,40684,,,top_route_10
AM,voq_top,fd0bbbc (frozen RTL of 83ba619),final (judges; run AL's round with drivers at 1434 slice pins),func,16.5,,1.2,,0 router violations,,42104,,43.4 for the detailed route,top_route_10
AM,voq_top,fd0bbbc (frozen RTL of 83ba619),final (judges),shift,5112.7,,1.2,,0 router violations,,42104,,,top_route_10
AL,voq_top,036c23a (frozen RTL of 83ba619),sign-off (SIGNOFF OPEN, 27 passed; open: ir and levels),func,13.2,,3.4,,drc passes (656 of 3276 windows),5680.4,,,89,top_route_10
BG,voq_slice,d5eac6d (one make from an empty build folder); synthesis of c4d8ec1,clock tree,func,-2.6,-3.6,3.7,,,,84717,51.1,,slice_full_8
BG,voq_slice,d5eac6d (one make from an empty build folder); synthesis of c4d8ec1,global route,func,-1.7,,9.0,0,,,,,,slice_full_8
BG,voq_slice,d5eac6d (one make from an empty build folder); synthesis of c4d8ec1,first ECO round (routed again and extracted),func,-2.7,,9.0,,0 router violations,,,,38.9 for the detailed route,slice_full_8
BG,voq_slice,d5eac6d (one make from an empty build folder); synthesis of c4d8ec1,second ECO round (routed again and extracted),func,5.0,,7.0,,0 router violations,,,,39.0 for the detailed route,slice_full_8
BG,voq_slice,d5eac6d (one make from an empty build folder); synthesis of c4d8ec1,final report,func,7.7,0.0,5.6,,,,570632,,179 from synthesis to sinks,slice_full_8
BG,voq_slice,d5eac6d (one make from an empty build folder); synthesis of c4d8ec1,sign-off (SIGNOFF FAIL; failed: electrical on one pin and record; open: rtl),func,8.1,,6.1,,drc passes (73 of 361 windows),11698.3,,51.71,34,slice_full_8
AN,voq_top,802b093 (frozen RTL of 83ba619) on run BG's slice,global route,func,1.6,,1.7,0,,,38415,,,top_route_11
AN,voq_top,802b093 (frozen RTL of 83ba619) on run BG's slice,ECO round (judges; stopped in the hold round's fix step),func,3.6,,-9.0,,0 router violations,,,,40.8 for the detailed route,top_route_11
AN,voq_top,802b093 (frozen RTL of 83ba619) on run BG's slice,ECO round (judges),shift,4977.4,,-78.3,,0 router violations,,,,,top_route_11
BH,voq_slice,a2d5d58 (one make from an empty build folder); synthesis of c4d8ec1,global route,func,-15.3,,10.0,0,,,,,,slice_full_8
BH,voq_slice,a2d5d58 (one make from an empty build folder); synthesis of c4d8ec1,detailed route (stopped in the first ECO round),func,,,,,0 router violations,,,,32.4 for the detailed route,slice_full_8
BH,voq_slice,a2d5d58 (one make from an empty build folder; resumed at the first ECO round); synthesis of c4d8ec1,clock tree,func,-1.1,,5.6,,,,,,,slice_full_9
BH,voq_slice,a2d5d58 (one make from an empty build folder; resumed at the first ECO round); synthesis of c4d8ec1,first ECO round (routed again and extracted),func,15.6,,,,0 router violations,,,,,slice_full_9
BH,voq_slice,a2d5d58 (one make from an empty build folder; resumed at the first ECO round); synthesis of c4d8ec1,second ECO round (routed again and extracted),func,11.0,,,,0 router violations,,,,,slice_full_9
BH,voq_slice,a2d5d58 (one make from an empty build folder; resumed at the first ECO round); synthesis of c4d8ec1,final report,func,11.0,0.0,8.1,,,,570554,,96 from the first ECO round to sinks,slice_full_9
BH,voq_slice,a2d5d58 (one make from an empty build folder; resumed at the first ECO round); synthesis of c4d8ec1,sign-off (SIGNOFF FAIL; failed: clocks on port skew and electrical on its stale pending row; open: rtl),func,11.0,,8.5,,drc passes,11700,,51.71,31,slice_full_9
AO,voq_top,ef35677 (frozen RTL of 83ba619) on run BH's slice,global route,func,4.1,,2.6,0,,,,,,top_route_12
AO,voq_top,ef35677 (frozen RTL of 83ba619) on run BH's slice,ECO round (judges of the ECO database),func,6.5,,1.1,,0 router violations,,,,29.7 for the detailed route,top_route_12
AO,voq_top,ef35677 (frozen RTL of 83ba619) on run BH's slice,ECO round (judges of the ECO database),shift,5066.8,,-90.1,,0 router violations,,,,,top_route_12
AO,voq_top,ef35677 (frozen RTL of 83ba619) on run BH's slice,final judges after the hold round,func,-33.0,,-77.4,,0 router violations,,38978,,108 from synthesis to the final judges,top_route_12
AO,voq_top,ef35677 (frozen RTL of 83ba619) on run BH's slice,flat timing (make own-flat_timing),func,-73.3,-260.9,-76.4,,,,,,,top_route_12
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),place,func,1.9,,,,,,,,14,slice_full_10
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),clock tree,func,1.9,,0.1,,,,83000,,3,slice_full_10
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),global route,func,0.3,,,0,,,,,16,slice_full_10
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),detailed route,func,,,,,0 router violations,,,,32.2,slice_full_10
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),first ECO round (routed again and extracted),func,13.0,,9.0,,0 router violations,,,,43,slice_full_10
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),second ECO round (routed again and extracted),func,16.4,,10.2,,0 router violations,,,,44,slice_full_10
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),final report,func,13.3,0.0,10.2,,,26295.0,600134,,173 from synthesis to sinks,slice_full_10
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),sign-off (SIGNOFF FAIL; failed: clocks on run BH's stale pending row and record; open: rtl),func,13.9,,10.2,,drc passes,11558,,,46,slice_full_10
AP,voq_top,021327b on run BJ's slice (flow of 24e3de5 and e1825f7),place,func,-13.7,,,,,,,,7,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of 24e3de5 and e1825f7),clock tree,func,-37.9,,10.0,,,,,,40,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of 24e3de5 and e1825f7),global route,func,0.8,,-3.9,0,,,,,,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of 24e3de5 and e1825f7),detailed route,func,,,,,0 router violations,,,,46,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of 24e3de5 and e1825f7),ECO round (own estimate at its end),func,-10.0,,-21.3,,,,,,,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of acff732),hold round judges of the ECO database,func,-37.5,,-1.9,,,,,,,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of acff732),hold round judges of the ECO database,shift,4951.7,,-116.6,,,,,,,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of acff732),final judges after the hold round,func,-65.3,,-72.2,,0 router violations,,,,48 for the hold round's detailed route,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of acff732),"sign-off (SIGNOFF FAIL, 24 passed; failed: crossings on two stale rows, slack, record; open: ir, clocks, levels)",func,-65.3,-186.8,-72.2,,drc passes,5607.9,,,174,top_route_13
AP,voq_top,021327b on run BJ's slice (flow of acff732),flat timing (make own-flat_timing),func,-92.3,-334.7,-75.0,,,,,,,top_route_13
BJ,voq_slice,021327b (one make from an empty build folder; flow of e1825f7),second whole sign-off run (SIGNOFF OPEN; open: rtl),func,13.9,,10.2,,drc passes,11558,,50.09,61,slice_full_10
AR,voq_top,021327b on run BJ's slice (flow of 6979bfb to e5f2e21),clock tree (hub's tap padded to the goal less 57.5 ps),func,-14.5,-7617.7,10.0,,,,,,40,top_route_14
AR,voq_top,021327b on run BJ's slice (flow of 6979bfb to e5f2e21),global route,func,3.4,,2.3,0,,,,,,top_route_14
AR,voq_top,021327b on run BJ's slice (flow of 6979bfb to e5f2e21),detailed route,func,,,,,0 router violations,,,,59,top_route_14
AR,voq_top,021327b on run BJ's slice (flow of 6979bfb to e5f2e21),ECO round (end estimate),func,-1.5,,-10.2,,,,,,,top_route_14
AR,voq_top,021327b on run BJ's slice (flow of 6979bfb to e5f2e21),hold round judges of the ECO database,func,-4.6,,-10.2,,,,,,,top_route_14
AR,voq_top,021327b on run BJ's slice (flow of 6979bfb to e5f2e21),final judges after the hold round,func,-5.5,,-2.0,,0 router violations,,,,,top_route_14
AR,voq_top,021327b on run BJ's slice (flow of 6979bfb to e5f2e21),sign-off --only slack (27 of 35 items),func,-5.5,-8.4,-2.0,,,,,,18,top_route_14
AS,voq_top,021327b on run BJ's slice (second hold round of b8b0204 on run AR's hold round),final judges after the second hold round,func,3.1,,-5.9,,0 router violations,,,,51 in detailed route,top_route_15
AS,voq_top,021327b on run BJ's slice (second hold round of b8b0204 on run AR's hold round),sign-off from 84c3f55 stopped after lvs (slack 28 of 30 items),func,,,-5.9,,,,,,,top_route_15
AT,voq_top,021327b on run BJ's slice (third hold round of 5ccd9f3 on run AS's second),final judges after the third hold round,func,7.9,,7.6,,0 router violations,,,,49 in detailed route,top_route_15
AT,voq_top,021327b on run BJ's slice (third hold round of 5ccd9f3 on run AS's second),flat timing (make own-checks),func,2.8,0.0,4.7,,,,,,,top_route_15
AU,voq_top,021327b on run BJ's slice (run AT with the M8 and M9 straps of 9ebf0dc),final judges after the mesh stage,func,7.2,,7.0,,,,,,,top_route_16
AU,voq_top,021327b on run BJ's slice (run AT with the M8 and M9 straps of 9ebf0dc),flat timing (make own-flat_timing),func,2.1,0.0,4.1,,,,,,,top_route_16
