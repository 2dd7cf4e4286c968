run,block,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells,record
tile-synth-1,tg_tile,synthesis,-1.075,-551.563,,,,489559,,34059,tile_synth_1.rst
tile-floorplan-1,tg_tile,floorplan (grid failed),,,,,,,,,tile_floorplan_1.rst
tile-place-1,tg_tile,placement,0.000,0.000,0.222,,,529963,63.8,32584,tile_place_1.rst
tile-place-2,tg_tile,placement,0.000,0.000,0.223,22,,528763,67.7,32429,tile_place_2.rst
tile-place-3,tg_tile,placement,-0.225,-5.748,0.245,,,528437,67.6,32504,tile_place_3.rst
tile-channels,tg_tile,synthesis (CHANNELS 6 7 8),,,,,,438407,,28831,tile_channels.rst
top-synth-1,tg_top,synthesis,-0.532,-15.841,,,,417922,,17805,top_synth_1.rst
top-synth-2,tg_top,synthesis,0.832,0.000,,,,440872,,19167,top_synth_1.rst
top-place-1,tg_top,placement,-2.376,-10.728,-0.641,0,,589027,,27334,top_place_1.rst
top-place-2,tg_top,placement,0.000,0.000,-0.636,0,,576141,60.6,26475,top_place_1.rst
top-place-3,tg_top,placement,0.000,0.000,-0.669,0,,717062,59.5,33449,top_place_1.rst
tile-grt-1,tg_tile,global route (overflow),0.000,0.000,0.083,39,,540786,69.2,33371,tile_grt_1.rst
tile-route-1,tg_tile,final (GDS and views),0.000,0.000,0.113,0,0,542324,69.4,33753,tile_route_1.rst
tile-signoff-1,tg_tile,sign-off (FAIL: bench does not build),0.000,0.000,0.109,0,0,542324,69.4,33753,tile_signoff_1.rst
tile-edge-1,tg_tile,final (trial SDC with 5.37 ns edge budget),0.000,0.000,0.095,0,0,544766,69.7,33731,tile_edge_1.rst
tile-signoff-2,tg_tile,sign-off (SIGNOFF PASS),0.397,0.000,0.109,0,0,542324,69.4,33753,tile_signoff_2.rst
top-fence-1,tg_top,placement trial (registers held in the strip; will not route),0.000,0.000,-0.706,,,711912,59.1,33363,top_route_1.rst
top-route-1,tg_top,detailed route (5 violations at macro pin edges),0.000,0.000,0.050,0,5,687407,57.1,37913,top_route_1.rst
top-route-2,tg_top,final (GDS; layout and timing sign-off pass),0.000,0.000,0.021,0,0,692041,57.6,38130,top_route_1.rst
targets-1,tg_top,flat timing and own targets on the routed top and tiles,0.048,0.000,0.021,0,0,692041,55.0,38130,targets_1.rst
top-signoff-1,tg_top,sign-off (FAIL: crossings not listed yet; DRC NW.b1 5126; no record),0.098,0.000,0.025,0,0,692041,55.0,38130,top_signoff_1.rst
tile-route-2,tg_tile,final (edge budget from the vernier rule; 343 rows),0.000,0.000,0.114,0,0,545938,67.4,33939,targets_2.rst
top-route-3,tg_top,final (edge wires kept free of repair; corner wire estimates at global route),0.000,0.000,0.054,0,0,691724,54.9,37544,targets_2.rst
targets-2,tg_top,flat timing and own targets (every target passes),0.348,0.000,0.054,0,0,691724,54.9,37544,targets_2.rst
tile-signoff-3,tg_tile,sign-off (SIGNOFF PASS),0.244,0.000,0.111,0,0,545938,67.4,33939,tile_signoff_3.rst
scan-balance-1,tg_top,final (tile chains run on through the top's tclk flops; longest chain 791),0.000,0.000,0.060,0,0,692148,54.9,38353,scan_balance_1.rst
top-strip-1,tg_top,final trial (strip of 264.6 um from the area at 62%; not kept),0.000,0.000,0.049,0,0,689537,61.9,37947,top_strip_1.rst
top-drc-1,tg_top,sign-off DRC only (table macros 2.0 um apart back to back; NW.b1 5126 to 0),0.000,0.000,0.026,0,0,,,,top_drc_1.rst
top-route-4,tg_top,final (macro back gaps; test_mode free in the flow),0.000,0.000,0.041,0,0,697348,55.1,38419,top_drc_1.rst
top-signoff-2,tg_top,sign-off (SIGNOFF PASS),0.495,0.000,0.049,0,0,697348,55.1,38419,top_signoff_2.rst
signoff-all-1,both,make signoff from a clean checkout (both levels SIGNOFF PASS; own checks pass),0.495,0.000,0.049,0,0,697348,55.1,38419,signoff_all_1.rst
models-1,tg_top,timing views against flat timing of the routed levels (all interfaces within 5.9 ps; bad view fails),,,,,,,,,models_1.rst
eco-1,both,ECO stage on the signed-off layouts (no change); mechanics test on damaged copies (sign-off slack FAIL to PASS),,,,,,,,,eco_1.rst
top-strip-2a,tg_top,global route stopped (strip 243 um; shared ties; no blanket diodes),-0.792,-1.931,0.051,0,,658727,,33044,top_strip_2.rst
top-strip-2b,tg_top,final (strip 243 um; channels held to 50% at placement),0.000,0.000,0.049,0,0,639001,60.3,30450,top_strip_2.rst
top-strip-2c,tg_top,final (strip 232 um),0.000,0.000,0.023,0,0,651210,63.2,32111,top_strip_2.rst
top-strip-2d,tg_top,global route stopped (strip 235.78 um; capture registers at the channel mouths),-0.495,,0.062,0,,631371,,29525,top_strip_2.rst
top-strip-2e,tg_top,final (strip 235.78 um; capture registers beside their pins),0.000,0.000,0.033,0,0,629791,60.5,29443,top_strip_2.rst
top-strip-2f,tg_top,final (strip 228.22 um),0.000,0.000,0.009,0,0,642891,63.0,30552,top_strip_2.rst
top-strip-2g,tg_top,final with ECO (strip 232 um; kept),0.000,0.000,0.044,0,0,644907,62.6,31034,top_strip_2.rst
top-signoff-3,tg_top,sign-off at the outline (every check passed; goals failed only on the stale pending row),0.795,0.000,0.048,0,0,644907,62.6,31034,top_signoff_3.rst
mutants-2,tg_top,probe bench (tile clocks and period macro accesses) and proofs of the two invisible survivors (29 of 30 and 19 of 20; own bench 27 of 30 and 18 of 20),,,,,,,,,mutants_2.rst
release-1-0,both,make release from a clean checkout of c72d59e (SIGNOFF PASS at both levels under the release bars; own checks pass),0.795,0.000,0.048,0,0,644907,62.6,31034,release_1_0.rst
mutants-3,tg_top,link reset rule of the pop_due survivor checked in the probe bench and proved from the reset pins (restated for the one-clock tail of a link reset that outlasts a tclk reset; pop_due proof redone under it),,,,,,,,,mutants_3.rst
top-straps-1,tg_top,final with the TopMetal2 supply straps out to the edges (frozen check against release 1.0: only TopMetal2 changed; strap access on the abstract 63 of 63),0.795,0.000,0.048,0,0,644907,62.6,31034,top_straps_1.rst
release-1-0-1,both,make release from a clean checkout of 3261453 (SIGNOFF PASS at both levels under the release bars with the capture mode; frozen check passes; own checks pass),0.795,0.000,0.048,0,0,644907,62.6,31034,release_1_0_1.rst
tile-area-1,tg_tile,area account of the routed tile of release 1.0.1 (event queue 62.4% of cell area with logic split by fan-out; flops 50.2%),,,,,,545938,,33939,tile_area_1.rst
tile-area-2b,tg_tile,global route stopped (release by compare; free ranks as entry numbers; 343 rows; 53 overflows on one edge),0.000,0.000,,0,,512446,63.3,,tile_area_2.rst
tile-area-2d,tg_tile,final (even channels written early; ranks in the insertion clock; 299 rows with the old margin; over 69%),0.000,0.000,,0,0,491987,69.7,32704,tile_area_2.rst
tile-area-2e,tg_tile,detailed route stopped (no margin; 11 shorts of north-edge Metal4 pins with VDD),,,,0,11,496919,69.1,,tile_area_2.rst
tile-area-2g,tg_tile,final (no west and east margin; floorplan check failed on supply pins at the edge),0.000,0.000,0.108,0,0,486080,68.0,,tile_area_2.rst
tile-area-2h,tg_tile,final (one site of margin west and east; sign-off failed port_buffers on rst_n),0.000,0.000,0.088,0,0,487689,68.4,32156,tile_area_2.rst
tile-area-2,tg_tile,final (every switching port keeps its own buffer; 632.16 x 1137.78 um; kept),0.000,0.000,0.102,0,0,485087,68.0,31676,tile_area_2.rst
top-area-1a,tg_top,final (smaller tiles alone; strip 232 um; 63.8% of the core less blocks),0.000,0.000,0.051,0,0,654371,63.8,,top_area_1.rst
top-area-1b,tg_top,final (strip registers removed; strip 202 um; 60.6%; scan balance failed),0.000,0.000,0.054,0,0,573496,60.6,,top_area_1.rst
top-area-1c,tg_top,global route stopped (strip 192 um; setup -0.688 ns on a detour to the period macro),-0.688,-0.688,0.053,0,,575103,,,top_area_1.rst
top-area-1d,tg_top,final (strip 196 um; 61.4%; the next run's repair after the tree was taken back),0.000,0.000,0.024,0,0,575288,61.4,,top_area_1.rst
top-area-1e,tg_top,final (strip 196 um; repair after the tree taken back; 643622 um2),0.000,0.000,0.043,0,0,643622,,31104,top_area_1.rst
top-area-1f,tg_top,final (strip 196 um; area recovery after the tree; 61.0%),0.000,0.000,0.043,0,0,571516,61.0,,top_area_1.rst
top-area-1g,tg_top,final (strip 188 um; area recovery),0.000,0.000,0.043,0,0,561277,61.2,,top_area_1.rst
top-area-1h,tg_top,global route stopped (strip 184 um; setup -0.626 ns on a reset recovery path),-0.626,,0.047,0,,566080,,,top_area_1.rst
top-area-1,tg_top,final (strip 192 um; area recovery after the tree; die 2663.52 x 2154.60 um; kept),0.000,0.000,0.043,0,0,567523,61.2,,top_area_1.rst
release-1-1,both,make release from a clean checkout of 49aa7da (SIGNOFF PASS at both levels under the release bars with the area goals; own checks pass; release 1.0 rebuilt),0.561,0.000,0.052,0,0,567523,61.2,,release_1_1.rst
top-memtest-1a,tg_top,global route (strip 224 um; one decoder a channel with pairs turned by 180 degrees; wire 4.68 m),,,,0,,,,,top_memtest_1.rst
top-memtest-1c,tg_top,global route failed (strip 232 um; pattern registers a macro; overflow; reset chain -2.96 ns at placement),,,,,,,,,top_memtest_1.rst
top-memtest-1e,tg_top,global route stopped (strip 224 um; mirrored pairs; pattern to fail flag -0.475 ns),-0.475,,,0,,,,,top_memtest_1.rst
top-memtest-1f,tg_top,final (strip 228 um; tclk skew 1.08 ns from an unpadded tree),0.055,0.000,0.017,0,,646248,63.6,,top_memtest_1.rst
top-memtest-1g,tg_top,final (strip 224 um; tile delay from the early arrival; 64.0%),0.030,0.000,0.019,0,,643450,64.0,,top_memtest_1.rst
top-memtest-1h-232,tg_top,final (strip 232 um; one stage a half row; 63.5%),,,,0,,650814,63.5,,top_memtest_1.rst
top-memtest-1,tg_top,final (strip 228 um; one stage a half row; die 2663.52 x 2188.62 um; kept),0.044,0.000,0.026,0,0,637586,62.8,,top_memtest_1.rst
release-1-2,both,make release from a clean checkout of bbd0b10 (SIGNOFF PASS at both levels under the release bars with the area goals; memory test power and IR; own checks pass; release 1.0 rebuilt),0.048,0.000,0.038,0,0,637586,62.8,,release_1_2.rst
spares-layout-1-s2,tg_tile,final (18 spare clusters with a tie each; edge drivers sized up; gate copy after the tree),0.167,0.000,0.067,0,0,497198,69.7,,spares_layout_1.rst
spares-layout-1-e,tg_tile,final (free net by hand; side branches padded; port buffers beside registers; gate copy; 318 hold cells on edge paths),0.202,0.000,0.076,0,0,,69.2,,spares_layout_1.rst
spares-layout-1-f,tg_tile,final (as e without the gate copy),0.278,0.000,0.071,0,0,492599,69.0,,spares_layout_1.rst
spares-layout-1-s4,tg_tile,final (15 clusters on a 155 um grid),0.257,0.000,0.065,0,0,491398,68.9,,spares_layout_1.rst
spares-layout-1-g,tg_tile,final (wake_q padded; 69.1% over the band),0.287,0.000,0.070,0,0,493221,69.1,,spares_layout_1.rst
spares-layout-1-h,tg_tile,final (repair on the global routes held under 68.8%; kept),0.201,0.000,0.074,0,0,490877,68.8,,spares_layout_1.rst
spares-layout-1-top-a,tg_top,final (59 spare clusters; strip 235.56 um; skew 1.02 ns from an unpadded wake_q),0.112,0.000,0.023,0,0,648786,62.7,,spares_layout_1.rst
spares-layout-1-top-b,tg_top,final (ECO to release 1.3's margins; kept),0.267,0.000,0.036,0,0,651088,62.9,,spares_layout_1.rst
rehearsal-1-tile,tg_tile,metal-only change (spare inverter pair; frozen and equiv pass),0.174,0.000,0.086,0,0,490877,68.8,,rehearsal_1.rst
rehearsal-1-top,tg_top,metal-only change (metal revision 1 and a spare inverter pair; frozen and equiv pass),0.267,0.000,0.149,0,0,651088,62.9,,rehearsal_1.rst
release-1-4,both,make release from a clean checkout of 0c253fa (SIGNOFF PASS at both levels under the release bars with the power and area goals; memory test power and IR; rehearsals' frozen checks; own checks pass; release 1.0 rebuilt),0.265,0.000,0.039,0,0,651088,62.9,,release_1_4.rst
metal-1-4-1-tile-a,tg_tile,metal-only change on release 1.4 (cluster 14's flop moved to a full leaf of the gated clock; sign-off electrical fails on fanout 9),0.174,0.000,0.086,0,0,490877,68.8,,metal_1_4_1.rst
metal-1-4-1-tile-b,tg_tile,metal-only change on release 1.4 (cluster 4's flop; frozen and equiv pass; every layout and timing check passes),0.174,0.000,0.086,0,0,490877,68.8,,metal_1_4_1.rst
metal-1-4-1-top,tg_top,metal-only change on release 1.4 (metal revision 1 and bit 13's selects; frozen and equiv pass),0.267,0.000,0.036,0,0,651088,62.9,,metal_1_4_1.rst
release-1-4-1,both,make release from a clean checkout of 2fe0f8f (release 1.4 rebuilt from 0c253fa and checked against its MANIFEST; metal-only change; SIGNOFF PASS at both levels under the release bars with frozen base layers; memory test power and IR; own checks pass; release 1.0 rebuilt),0.265,0.000,0.039,0,0,651088,62.9,,release_1_4_1.rst
repairs-layout-1-tile,tg_tile,global route (repair stopped at the 68.8% cap; the tile stays release 1.4.1's),,,,,,486292,68.2,31732,repairs_layout_1.rst
repairs-layout-1-top-a,tg_top,final stage stopped (a revision tie 23.5 um from its buffer),,,,,,,,,repairs_layout_1.rst
repairs-layout-1-top-b,tg_top,final (utilization 63.8% over the band),0.198,0.000,0.054,0,0,660803,63.8,,repairs_layout_1.rst
repairs-layout-1-top-c,tg_top,detailed route stopped (644680 um2 after the tree),,,,,,660839,,,repairs_layout_1.rst
repairs-layout-1-top-d,tg_top,final (recovery without sizing down first; kept; SIGNOFF PASS),0.122,0.000,0.053,0,0,648341,62.6,,repairs_layout_1.rst
release-1-5,both,make release from a clean checkout of 09c7ce2 (release 1.4's tile rebuilt and checked against its MANIFEST; tile metal-only change; top laid out from its RTL; SIGNOFF PASS at both levels under the release bars; memory test power and IR; own checks pass; release 1.0 rebuilt),0.122,0.000,0.053,0,0,648341,62.6,,release_1_5.rst
