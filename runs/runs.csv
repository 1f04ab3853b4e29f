run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
r001,2026-12-20,pb_port,221f95b,synthesis,,,,,,"35,818 (NUM_CLASSES 8); 33,115 (6); 30,647 (4)","18,720 / 18,368 / 18,016",r001_num_classes.rst
r002,2026-12-20,pb_port,de3846e,clock tree (placed),3.5,0.0,10.5,1 track (trial route),,"34,716 placed, 6,174 taps, 14 macros","35,472 core, 54.3%",r002_pb_port_placed.rst
r003,2026-12-20,pb_port,17fc75b,routed (final and GDS),25.8,0.0,8.1,0,0,"36,564 placed, 6,174 taps, 71,373 fill and decap, 14 macros","35,472 core, 55.2%",r003_pb_port_routed.rst
r004,2026-12-20,solent_pb,749ae19,placement and trial global route,-243.4,-17504,20.3,"82,552 first, 0 final (was 2,007,984)",,"61,297 placed (was 55,053)","8,428 cells in strip, 4.3%",r004_top_congestion.rst
r005,2026-12-20,solent_pb,749ae19,clock tree and repair,-444.8,-34087,-271.2,"51,268 first, 6 after detours",,"about 77,000 placed with 15,139 hold buffers",,r005_top_clock_tree.rst
r006,2026-12-20,pb_port,17fc75b,routed (power IR DRC LVS),25.8,0.0,8.1,0,0,"36,564 placed, 6,174 taps, 71,373 fill and decap, 14 macros","35,472 core, 55.2%",r006_pb_port_power_decks.rst
r007,2026-12-20,solent_pb,749ae19,global route,-245.7,-62658,-151.8,"49,920 first, 6 on 3 edges final",,"about 75,000 placed with 13,507 hold buffers",,r007_top_hold_enables.rst
r008,2026-12-20,solent_pb,749ae19,detailed route (failed),,,,,"552,279 (212,216 shorts on M6)",,,r008_top_detailed_route.rst
r009,2026-12-20,solent_pb,749ae19,routed (final and GDS),-30.3,-837,3.1,"253,978 first, 8 on 3 edges final",0,"124,588 placed (103,572 buffers and inverters)","14,279 cells",r009_top_routed.rst
r010,2026-12-20,pb_port,17fc75b,routed (logic and project checks),25.8,0.0,8.1,0,0,"30,633 synthesized with 6,777 registers; 36,564 placed","35,472 core, 55.2%",r010_pb_port_logic.rst
r011,2026-12-20,solent_pb,cfa6d32,routed (final and GDS),-43.7,-18194,5.0,"316,362 first, 11 on 8 edges final",0,"94,831 placed (23,691 hold buffers, 73,845 buffers and inverters)",,r011_top_clock_spine.rst
r012,2026-12-20,solent_pb,cfa6d32,clock tree and repair,-361.5,-35928,-41.2,,,"15,255 hold buffers behind the tree (r011: 12,201)",,r012_top_clock_padding.rst
r013,2026-12-20,pb_port,384a296,sign-off (whole run),10.7,0.0,10.5,0,0,"36,314 placed, 6,174 taps, 71,820 fill and decap, 14 macros; 30,702 synthesized","35,472 core, 55.2%",r013_pb_port_signoff.rst
r014,2026-12-20,solent_pb,cfa6d32,sign-off timing group,-101.1,-17610,-63.9,,,"94,831 placed",,r014_top_signoff_timing.rst
r015,2026-12-20,solent_pb,d18e540,sign-off (whole run of r011's layout; stopped in drc),-89.6,-17420,-63.9,,"not finished (875 windows)","94,831 placed",,r015_top_signoff_first.rst
r016,2026-12-20,solent_pb,ca5f8ca,routed (final and GDS),-194.4,-9087,2.7,"393,296 first, 15 on 12 edges final",0,"77,545 placed (10,225 hold buffers, 56,198 buffers and inverters)",,r016_top_hold_after_route.rst
r017,2026-12-20,solent_pb,7c3e6a8,routed (final and GDS),4.0,0.0,2.8,"365,776 first, 8 on 5 edges final",0,"80,202 placed (11,441 hold buffers, 58,382 buffers and inverters); 28,284 synthesized",,r017_top_pipelined.rst
r018,2026-12-20,pb_port,7c3e6a8,sign-off (whole run at RTL freeze),10.7,0.0,10.5,0,0,"36,314 placed, 30,702 synthesized","35,472 core, 55.2%",r018_rtl_freeze.rst
r019,2026-12-20,solent_pb,f372d60,sign-off (whole run on routed GDS),-10.8,-13.4,-5.2,"370,488 first, 10 on 7 edges final",0 beyond stock (875 windows),"78,418 placed (10,782 hold buffers); 28,284 synthesized","435,706 die",r019_top_signoff.rst
r020,2026-12-21,solent_pb,208f39d,routed; sign-off timing alone,-6.9,-15.2,-4.8,"370,488 first, 10 on 7 edges final",0,"78,690 placed (11,054 hold buffers)",,r020_top_reset_and_hold_margin.rst
r021,2026-12-21,both,1d5c423,sign-off timing under the updated kit (frozen partition and r020 top),-34.4,-126.5,-4.1,,,"banned: 525 of 36,314 (partition), 205 of 78,690 (top)",,r021_kit_baseline.rst
r022,2026-12-21,solent_pb,434c6b4,routed (final and GDS); flow timing on sign-off's extraction,5.3,0.0,10.2,"438,944 first, 70 on 67 edges final",0,"73,066 placed (7,429 hold buffers); 28,284 synthesized","435,706 die",r022_top_clock_and_extraction.rst
r025,2026-12-21,both,ad8bcb2,kit-update ECO; sign-off timing under the updated kit,2.0,0.0,9.5,,,"banned 0 left at both levels; other instances changed 0.01% (partition), 0.45% (top)",,r025_kit_update_eco.rst
r024,2026-12-21,pb_port,59482d9,sign-off (whole run),10.7,0.0,10.5,0,0,"36,314 placed, 30,702 synthesized","37,118 die, 55.2%",r024_pb_port_signoff.rst
r023,2026-12-21,solent_pb,434c6b4,sign-off (whole run on routed GDS),5.1,0.0,10.2,"438,944 first, 70 on 67 edges final",0 beyond stock (875 windows),"73,066 placed (7,429 hold buffers); 28,284 synthesized","435,706 die",r023_top_signoff.rst
r026,2026-12-21,pb_port,9aa171d,ECO build sign-off (whole run under the updated kit),2.2,0.0,11.6,0,0,"banned 0 left; 0.01% of other instances changed","37,118 die",r025_kit_update_eco.rst
r027,2026-12-21,solent_pb,434c6b4,register skew: cause and attempt 1 (groups balanced on the routed layout; scratch copy; not merged),-8.1,,-11.0,,"255 on M1 (not routed again)","25 buffers added, 1 removed, 73 group buffers resized",,r027_top_register_skew.rst
r028,2026-12-21,both,c3e35f6,make signoff whole from a clean checkout (run D; runs A to C on bbb22c6); four sign-off runs pass; checks pass but the clock tree,10.2,0.0,9.5,,0 beyond stock (875 windows),"ECO top 73,066 placed before ECO, 406 replacements; partition 36,314","435,706 die",r028_release_1_0.rst
r029,2026-12-22,solent_pb,4bc10ad,register skew attempt 2 (groups aimed at the partition's measured latency and balanced on the routed layout; whole build; taken back),5.6,0.0,10.4,,"sign-off stopped in DRC at 615 of 875 windows after 25 checks passed","8,479 hold buffers; 29 delay buffers added, 3 removed",,r029_top_skew_attempts.rst
r029,2026-12-22,solent_pb,966e2e8,kit-update ECO on the attempt 2 layout (three variants in scratch folders),-16.4,-36.8,12.9,,,"ECO with group buffers kept; -41.4 ps with them retuned, -28.5 ps with raised nets on M6 and M7",,r029_top_skew_attempts.rst
r029,2026-12-22,solent_pb,4bc10ad,register skew attempt 3 (halves split one stage later, group trees to 10 ps; scratch build; not merged),,,,,,"insertion 753.7 ps, skew 108.9 ps",,r029_top_skew_attempts.rst
r030,2026-12-22,both,ee3d5d1,make signoff whole from a clean checkout (release 1.1); four sign-off runs pass; checks pass but the clock tree,10.2,0.0,9.5,,0 beyond stock (875 windows),"layouts of release 1.0; ECO 0 banned left, 0.46% changed","435,706 die",r030_release_1_1.rst
r031,2026-12-22,solent_pb,b916fd0,allocator ECO on the routed kit-update top (placement attempts; final layout),10.4,0.0,5.3,503,0,"2,287 shell cells; 4.06% of the top changed","435,706 die",r031_alloc_eco_layout.rst
r032,2026-12-23,solent_pb,b916fd0,allocator ECO sign-off (whole run) and checks; clock tree 737.1 / 142.0 ps,10.4,0.0,9.5,,0 beyond stock,"76,399 placed","435,706 die",r032_alloc_eco_signoff.rst
r033,2026-12-23,pb_port,d540c8a,release 1.3 frozen: mends and new layout in the frozen outline; SIGNOFF PASS (27),31.6,0.0,9.5,0,0,"38,336 placed; 31,969 synthesized","37,118 die, 54.9%",r033_release_1_3.rst
r033,2026-12-23,solent_pb,d540c8a,release 1.3 frozen: new layout with the reservations; SIGNOFF FAIL on port skew 50.8 ps at TT (pending),6.1,0.0,9.6,,0 beyond stock (875 windows),"77,746 placed; 30,622 synthesized","435,710 die",r033_release_1_3.rst
r033,2026-12-23,pb_port,9902d8a,release 1.3 kit-update ECO; SIGNOFF OPEN (slack -4.9 ps on the link loop),-4.9,-16.5,10.4,0,0,"38,821 placed; 0 of 479 banned left, 0.06% changed","37,118 die, 56.0%",r033_release_1_3.rst
r033,2026-12-23,solent_pb,9902d8a,release 1.3 kit-update ECO with two repair rounds; SIGNOFF FAIL on the partition view's minimum period (pending); port skew open,10.3,0.0,7.0,,0 beyond stock (875 windows),"79,032 placed; 0 of 214 banned left, 2.98% changed","435,710 die",r033_release_1_3.rst
r034,2026-12-24,pb_port,f2b8e47,release 1.4 frozen: unchanged flow; SIGNOFF PASS (27),31.6,0.0,9.5,0,0,"38,336 placed; 31,969 synthesized","37,118 die, 54.9%",r034_release_1_4.rst
r034,2026-12-24,solent_pb,f2b8e47,release 1.4 frozen: local gates at their registers' centre; SIGNOFF PASS (28); port skew 24.4 ps,14.8,0.0,8.2,,0 beyond stock,"76,093 placed; 30,622 synthesized","435,706 die",r034_release_1_4.rst
r034,2026-12-24,pb_port,f2b8e47,release 1.4 kit-update ECO with SLVT cells on the link loop; SIGNOFF PASS (28),7.5,0.0,10.5,0,0,"38,821 placed; 0 of 479 banned left, 0.03% changed","37,118 die, 56.0%",r034_release_1_4.rst
r034,2026-12-24,solent_pb,f2b8e47,release 1.4 kit-update ECO; SIGNOFF PASS (29),9.0,0.0,8.7,,0 beyond stock,"76,306 placed; 0 of 213 banned left, 0.00% changed","435,706 die",r034_release_1_4.rst
r035,2026-12-24,pb_port,b063a28,release 1.5 frozen: unchanged flow; SIGNOFF PASS (27),31.6,0.0,9.5,0,0,"38,336 placed; 31,969 synthesized","37,118 die, 54.9%",r035_release_1_5.rst
r035,2026-12-24,solent_pb,b063a28,release 1.5 frozen: spine spacing by coupling and setup repaired to 15 ps; SIGNOFF PASS (28); port skew 20.8 ps,37.3,0.0,9.7,,0 beyond stock,"77,096 placed; 30,622 synthesized","435,706 die",r035_release_1_5.rst
r035,2026-12-24,pb_port,b063a28,release 1.5 kit-update ECO with SLVT cells on the link loop; SIGNOFF PASS (28),7.5,0.0,10.5,0,0,"38,821 placed; 0 of 479 banned left, 0.03% changed","37,118 die, 56.0%",r035_release_1_5.rst
r035,2026-12-24,solent_pb,b063a28,release 1.5 kit-update ECO; no repair needed; SIGNOFF PASS (29),22.2,0.0,8.7,,0 beyond stock,"77,310 placed; 0 of 214 banned left, 0.00% changed","435,706 die",r035_release_1_5.rst
