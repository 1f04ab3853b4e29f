run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
r001,2026-12-20,pb_port,221f95b,synthesis,,,,,,"35,818 (NUM_CLASSES 8); 33,115 (6); 30,647 (4)","18,720 / 18,368 / 18,016",r001_num_classes.rst
r002,2026-12-20,pb_port,de3846e,clock tree (placed),3.5,0.0,10.5,1 track (trial route),,"34,716 placed, 6,174 taps, 14 macros","35,472 core, 54.3%",r002_pb_port_placed.rst
