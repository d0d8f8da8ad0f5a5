run,level,rtl,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilisation_pct,minutes,record
A,voq_slice,working tree 13:30,place (stopped in repair_timing),func,-924.7,-553887.6,,,,14278,69422,,7.7 in repair,slice_place_1
B,voq_slice,working tree 13:34,place,func,-852.8,-1218348.5,-11.6,0,not run,16116,82211,50.1,8.9 synth to reports,slice_place_2
B,voq_slice,working tree 13:34,place,shift,met,0,-11.6,,not run,16116,82211,50.1,,slice_place_2
D,voq_slice,2c7c573,place,func,-542.8,-255347.0,-10.6,0,not run,14612,69243,49.6,,slice_place_2
D,voq_slice,2c7c573,place,shift,5845.0,0,-10.6,,not run,14612,69243,49.6,,slice_place_2
