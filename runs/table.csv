run,date,commit,netlist,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
01a,2026-12-20,1ac5aff,stock adders LVT+RVT,synthesis,108274,13802,,,,,,,01-trial-synthesis.rst
01b,2026-12-20,1ac5aff,Kogge-Stone LVT+RVT,synthesis,114675,14363,,,,,,,01-trial-synthesis.rst
01c,2026-12-20,1ac5aff,Kogge-Stone LVT+RVT LANES=2,synthesis,98773,12309,,,,,,,01-trial-synthesis.rst
02a,2026-12-20,1ac5aff,stock adders LVT+RVT,detailed placement after repair_timing,113918,15145,54.8,-625.5,-653700,not run,not run,not run,03-first-placement.rst
02b,2026-12-20,1ac5aff,Kogge-Stone LVT+RVT,global placement after repair_design,115621,,,-581.2,,not run,not run,not run,03-first-placement.rst
02c,2026-12-20,1ac5aff,Kogge-Stone LVT,global placement after repair_design,,,,-395.9,,not run,not run,not run,03-first-placement.rst
04,2026-12-20,d489275,Kogge-Stone LVT (repair RVT SLVT),detailed placement after repair_timing,116576,15742,49.2,0.3,0,not run,not run,not run,04-placement-lvt.rst
06,2026-12-20,d83eec6,Kogge-Stone LVT (repair RVT SLVT),detailed placement after repair_timing,115811,15670,49.1,0.8,0,-8.7 (shift; ideal clocks; no repair),not run,not run,06-placement-final.rst
07,2026-12-20,d83eec6,Kogge-Stone LVT (repair RVT SLVT),clock tree trials,,,,-203 (trial j),,,not run,not run,07-clock-tree-trials.rst
08a,2026-12-21,a10c6ce,Kogge-Stone LVT (repair RVT SLVT),detailed placement after repair_timing,116458,15824,49.5,0.6,0,9.7 (shift; ideal clocks),not run,not run,08-first-full-pass.rst
08b,2026-12-21,a10c6ce,Kogge-Stone LVT (repair RVT SLVT),clock tree and repair at SS and FF,124599,17100,52.7,-68.1,-2596,11.8 (FF),not run,not run,08-first-full-pass.rst
08c,2026-12-21,a10c6ce,Kogge-Stone LVT (repair RVT SLVT),global route after repair,,,,-65.6,-2901,8.6 (FF),0,not run,08-first-full-pass.rst
09a,2026-12-21,e982154,Kogge-Stone LVT (repair RVT SLVT),detailed placement after repair_timing,116470,15820,49.4,0.1,0,9.6 (shift; ideal clocks),not run,not run,09-routed-pass.rst
09b,2026-12-21,e982154,Kogge-Stone LVT (repair RVT SLVT),clock tree and repair at SS and FF,,,,-93.4,-3022,11.4 (FF),not run,not run,09-routed-pass.rst
09c,2026-12-21,e982154,Kogge-Stone LVT (repair RVT SLVT),global route after repair,,,,-105.3,-3964,9.9 (FF),0,not run,09-routed-pass.rst
09d,2026-12-21,1d91b80,Kogge-Stone LVT (repair RVT SLVT),routed and extracted before the ECO,,,,-83.6,-2577,5.1 (FF),0,0,09-routed-pass.rst
09e,2026-12-21,1d91b80,Kogge-Stone LVT (repair RVT SLVT),final after the SLVT ECO,124570,17099,52.7,12.5,0,5.1 (FF),0,0,09-routed-pass.rst
10a,2026-12-21,cfb46ec,two lanes; every register kept apart,detailed placement after repair_timing,101068,13615,50.3,0.3,0,20.1 (shift; ideal clocks),not run,not run,10-two-lanes.rst
10b,2026-12-21,cfb46ec,two lanes; every register kept apart,clock tree and repair at SS and FF,,,,-0.2,-0.4,3.5 (FF),not run,not run,10-two-lanes.rst
10c,2026-12-21,cfb46ec,two lanes; every register kept apart,global route after repair,,,,-23.1,-783,4.6 (FF),0,not run,10-two-lanes.rst
11a,2026-12-21,355220b,two lanes; arrays before the memory passes,detailed placement after repair_timing,100965,,50.3,0.5,0,,not run,not run,11-chains-by-leaf.rst
11b,2026-12-21,355220b,two lanes; arrays before the memory passes,clock tree and repair at SS and FF,,,,-5.7,,4.6 (FF),not run,not run,11-chains-by-leaf.rst
11c,2026-12-21,355220b,two lanes; arrays before the memory passes,global route after repair,,,,-10.3,,6.9 (FF),0,not run,11-chains-by-leaf.rst
12a,2026-12-21,31e7343,two lanes; arrays before the memory passes,detailed placement after repair_timing,100965,13615,50.3,0.5,0,18.4 (shift; ideal clocks),not run,not run,12-closure.rst
12b,2026-12-21,2428b01,two lanes; SLVT clock tree,clock tree and repair at SS and FF,,,,-4.5,-41.6,4.3 (FF),not run,not run,12-closure.rst
12c,2026-12-21,2428b01,two lanes; SLVT clock tree,global route after repair,,,,-18.8,-221.1,6.2 (FF),0,not run,12-closure.rst
12d,2026-12-21,2428b01,two lanes; SLVT clock tree,routed and extracted before the ECO,,,,-5.8,-12.0,-1.7 (FF),0,0,12-closure.rst
12e,2026-12-21,fc75ac3,two lanes; SLVT clock tree,final after the SLVT ECO (sign-off),100128,14145,51.9,0.4,0,3.0 (FF),0,0,12-closure.rst
13a,2026-12-21,f44771c,two lanes; SLVT clock tree,global route after repair,,,,-16.0,-240.6,6.0 (FF),0,not run,13-release.rst
13b,2026-12-21,f44771c,two lanes; SLVT clock tree,routed and extracted before the ECO,,,,-8.6,-12.2,-2.2 (FF; budgets before extraction),0,0,13-release.rst
13c,2026-12-21,f44771c,two lanes; SLVT clock tree,final after the SLVT ECO (sign-off FAIL),100129,14145,51.9,-0.9,-0.9,1.7 (FF),0,0,13-release.rst
14,2026-12-21,9a49509,two lanes; SLVT clock tree,final after the SLVT ECO from run 13's routed block (sign-off PASS),100129,14145,51.9,6.8,0,1.7 (FF),0,0,13-release.rst
15a,2026-12-22,3a65ead,two lanes; SLVT clock tree,global route after repair,,,,-18.8,-221.1,6.2 (FF),0,not run,13-release.rst
15b,2026-12-22,3a65ead,two lanes; SLVT clock tree,routed and extracted before the ECO,,,,-5.8,-12.0,3.0 (FF),0,0,13-release.rst
15c,2026-12-22,3a65ead,two lanes; SLVT clock tree,final after the SLVT ECO (release 1.0; sign-off PASS),100128,14145,51.9,5.0,0,3.0 (FF),0,0,13-release.rst
16a,2026-12-22,8aa8374,two lanes; SLVT clock tree,global route after repair (clean build of release 1.0),,,,-18.8,-221.1,6.2 (FF),0,not run,14-release-1-1.rst
16b,2026-12-22,8aa8374,two lanes; SLVT clock tree,final after the SLVT ECO (sign-off capture hold -19.4 FF),,,,5.0,0,-19.4 (FF capture),0,0,14-release-1-1.rst
17a,2026-12-22,d8dbcc9,two lanes; SLVT clock tree; test mode hold repair,global route after repair,,,,-7.9,-149.0,6.4 (FF),0,not run,14-release-1-1.rst
17b,2026-12-22,d8dbcc9,two lanes; SLVT clock tree; test mode hold repair,final after the SLVT ECO (flow reports),,,,10.8,0,-6.3 (FF capture),0,0,14-release-1-1.rst
18,2026-12-22,f3f0780,two lanes; SLVT clock tree; test mode hold repair,global route after repair (stopped in detailed routing),,,,-7.5,-166.3,-9.6 (FF capture),0,not run,14-release-1-1.rst
19a,2026-12-22,3b7d6ed,two lanes; SLVT clock tree; test mode hold repair; no mirroring,global route after repair,,,,-0.7,-1.3,15.4 (FF),0,not run,14-release-1-1.rst
19b,2026-12-22,3b7d6ed,two lanes; SLVT clock tree; test mode hold repair; no mirroring,final after the SLVT ECO (sign-off PASS with --record),101481,14118,52.2,0.5,0,0.6 (FF shift and capture),0,0,14-release-1-1.rst
20a,2026-12-22,cfe798f,two lanes; SLVT clock tree; test mode hold repair; no mirroring,global route after repair (clean build; equal figures to 19a),,,,-0.7,-1.3,15.4 (FF),0,not run,14-release-1-1.rst
20b,2026-12-22,cfe798f,two lanes; SLVT clock tree; test mode hold repair; no mirroring,final after the SLVT ECO (release 1.1; sign-off PASS with --record and --release),101481,14118,52.2,0.5,0,0.6 (FF shift and capture),0,0,14-release-1-1.rst
21,2026-12-23,1b9f4ba,two lanes; SLVT clock tree; test mode hold repair; no mirroring,global route stage twice on one thread from run 20's tree database (equal databases; trial not in the flow),,,,-0.7,-1.3,15.4 (FF),0,not run,14-release-1-1.rst
22,2026-12-23,219bb98,two lanes; SLVT clock tree; test mode hold repair; no mirroring,final after the SLVT ECO (clean rebuild of release 1.1; equal figures to 20b),,,,0.5,0,0.6 (FF shift and capture),0,not run,15-release-1-2.rst
23a,2026-12-23,4c9fda7,revision 1.2 ECO on run 22's final database,edit and incremental global route (594 cells added; equivalence and frozen PASS),,,,,,,0,not run,15-release-1-2.rst
23b,2026-12-23,abc9cff,revision 1.2 ECO on run 22's final database,detailed route of touched nets and every scan enable net (DRT-1231 in two rounds; 0 violations in round 3),,,,,,,,not run,15-release-1-2.rst
24,2026-12-23,e699faa,one buffer on one net of run 22's final database,incremental route trial (2 touched and 2779 guarded nets; 0 violations),,,,0.8,0,0.6 (FF shift and capture),0,0,15-release-1-2.rst
23c,2026-12-23,e24f35c,revision 1.2 ECO on run 22's final database,electrical repair of the routed ECO block (175 slew and 2 capacitance misses at SS; legalization of 8 cells failed),,,,,,,,not run,15-release-1-2.rst
25a,2026-12-23,784fe66,revision 1.2 ECO on run 22's final database,edit with repair of the new logic (617 cells added; equivalence and frozen PASS; estimated setup -11.2 ps),,,,,,,0,not run,15-release-1-2.rst
25b,2026-12-23,784fe66,revision 1.2 ECO on run 22's final database,detailed route of 888 touched and 2757 guarded nets (one round; 0 violations; 46 min; 36.5 GB),,,,,,,,not run,15-release-1-2.rst
25c,2026-12-23,784fe66,revision 1.2 ECO on run 22's final database,final after 8 SLVT swaps (0 electrical misses after routing),,,,10.3,0,0.7 (FF shift and capture),0,see signoff,15-release-1-2.rst
26,2026-12-23,3daaf53,revision 1.2 ECO on run 22's final database (patch behind the input buffers),edit; route of 886 touched and 2757 guarded nets (44.5 min; 36.6 GB); final after 8 SLVT swaps,,,,10.3,0,0.7 (FF shift and capture),0,0 (sign-off PASS with --record),15-release-1-2.rst
27a,2026-12-23,845bbc4,two lanes; SLVT clock tree; test mode hold repair; no mirroring,release run of revision 1.2: v1.1 base from an empty build folder (files and reports equal to run 22's but the global route database),101481,14118,52.2,0.5,0,0.6 (FF shift and capture),0,0 (sign-off PASS with --record and --release),15-release-1-2.rst
27b,2026-12-23,845bbc4,revision 1.2 ECO on run 27a's final database (equal to run 22's),edit; route of 886 touched and 2757 guarded nets (63 min beside other work; 35.6 GB); final after 8 SLVT swaps (13 files equal to run 26's),,14194,,10.3,0,0.7 (FF shift and capture),0,0 (sign-off PASS with --record and --release),15-release-1-2.rst
28a,2026-12-24,2be0b81,four lanes; revision 1.2 function; LANES=4 copy,synthesis and floorplan (15 pitches from the rule),111331,14399,49.0,,,,,,16-four-lanes.rst
28b,2026-12-24,2be0b81,four lanes; revision 1.2 function; LANES=4 copy,placement with scan and port buffers,117288,15996,49.9,-1.0,-1.7,not run,not run,not run,16-four-lanes.rst
28c,2026-12-24,2be0b81,four lanes; revision 1.2 function; LANES=4 copy,clock tree and repair (insertion 339.8 ps estimated; 2658 hold buffers),,,,-1.0,-6.3,10.0 (FF),not run,not run,16-four-lanes.rst
28d,2026-12-24,2be0b81,four lanes; revision 1.2 function; LANES=4 copy,global route on one thread and repair (7639 s; 3.9 GB),,,,-2.5,-19.4,15.8 (FF),0,not run,16-four-lanes.rst
29a,2026-12-24,a3e264a,two lanes; one source with the rank restriction; exact QR inner products; port flops from the first synchronizer stage,placement,102559,13827,50.9,-2.1,-8.3,not run,not run,not run,17-revision-1-3.rst
29b,2026-12-24,a3e264a,two lanes; one source with the rank restriction; exact QR inner products; port flops from the first synchronizer stage,global route after repair,,,,-1.5,-6.4,15.8 (FF),0,not run,17-revision-1-3.rst
29c,2026-12-24,a3e264a,two lanes; one source with the rank restriction; exact QR inner products; port flops from the first synchronizer stage,final after 175 SLVT swaps (sign-off FAIL: crossings alone),102799,14298,52.7,13.6,0,7.5 (FF),0,0,17-revision-1-3.rst
30a,2026-12-24,9dda27c,four lanes; same source with LANES=4; port flops from the first synchronizer stage,placement,118927,16190,50.4,-0.7,-1.6,not run,not run,not run,17-revision-1-3.rst
30b,2026-12-24,9dda27c,four lanes; same source with LANES=4; port flops from the first synchronizer stage,global route on one thread and repair (7905 s),,,,-3.4,-6.2,15.3 (FF),0,not run,17-revision-1-3.rst
31a,2026-12-24,914d7d9,two lanes; one source with the rank restriction; exact QR inner products; ports blocked by the synchronized chain reset,placement,102612,13833,51.0,-0.3,-0.4,not run,not run,not run,17-revision-1-3.rst
31b,2026-12-24,914d7d9,two lanes; one source with the rank restriction; exact QR inner products; ports blocked by the synchronized chain reset,clock tree and repair,,,,-0.4,-1.0,10.0 (FF),not run,not run,17-revision-1-3.rst
32a,2026-12-24,ce7617e,two lanes; one source with the rank restriction; exact QR inner products; ports blocked by the synchronized chain reset,placement,102612,13833,51.0,-0.3,-0.4,not run,not run,not run,17-revision-1-3.rst
32b,2026-12-25,ce7617e,two lanes; one source with the rank restriction; exact QR inner products; ports blocked by the synchronized chain reset,global route after repair,,,,-8.0,-10.0,15.5 (FF),0,not run,17-revision-1-3.rst
32c,2026-12-25,ce7617e,two lanes; one source with the rank restriction; exact QR inner products; ports blocked by the synchronized chain reset,final after 130 SLVT swaps (sign-off PASS with the configuration of 8f9689e),103495,14353,52.9,11.2,0,2.8 (FF),0,0,17-revision-1-3.rst
33a,2026-12-24,ce7617e,four lanes; same source with LANES=4; ports blocked by the synchronized chain reset,placement,118866,16185,50.4,-0.5,-0.9,not run,not run,not run,17-revision-1-3.rst
33b,2026-12-25,ce7617e,four lanes; same source with LANES=4; ports blocked by the synchronized chain reset,global route on one thread and repair (7984 s),,,,-1.7,-4.3,15.2 (FF),0,not run,17-revision-1-3.rst
34t1,2026-12-25,uncommitted,two lanes; first form of the sum-of-squares lanes,placement after repair,114235,14885,54.0,-320.1,-157710.6,not run,not run,not run,18-revision-1-4.rst
34t2,2026-12-25,uncommitted,two lanes; registered factors and one adder tree a value,placement after repair,113875,14885,54.0,-153.7,-68280.4,not run,not run,not run,18-revision-1-4.rst
34t3,2026-12-25,uncommitted,two lanes; operands picked a cycle ahead; split multiplier; extra square stage,placement after repair,115570,15124,54.7,-67.9,-4367.4,not run,not run,not run,18-revision-1-4.rst
34t4,2026-12-25,d9c57df,two lanes; one-hot picks; sums picked a step ahead,placement after repair,115079,15105,54.7,-20.1,-208.6,not run,not run,not run,18-revision-1-4.rst
34a,2026-12-25,5f78431,two lanes; revision 1.4 lanes,placement,115079,15105,54.7,-20.1,-208.6,not run,not run,not run,18-revision-1-4.rst
34b,2026-12-25,5f78431,two lanes; revision 1.4 lanes,tree repair (run stopped before global route),,,,-33.1,-4148.7,10.0 (FF),not run,not run,18-revision-1-4.rst
36a,2026-12-25,217a4b4,two lanes; revision 1.4 lanes with the sum's shifts a step ahead,placement,114895,15091,54.6,-19.9,-2293.5,not run,not run,not run,18-revision-1-4.rst
36b,2026-12-25,217a4b4,two lanes; revision 1.4 lanes with the sum's shifts a step ahead,tree repair,,,,-51.6,-930.6,9.4 (FF),not run,not run,18-revision-1-4.rst
36c,2026-12-25,217a4b4,two lanes; revision 1.4 lanes with the sum's shifts a step ahead,global route after repair,,,,-62.1,-1509.7,15.8 (FF),0,not run,18-revision-1-4.rst
38a,2026-12-25,10e62b3,two lanes; revision 1.4 lanes with carry-save sums (run stopped in the tree repair),placement,115725,15205,55.0,-64.3,-8940.5,not run,not run,not run,18-revision-1-4.rst
38t1,2026-12-25,10e62b3,two lanes; run 38's placement; lane gates split as built (trial),tree before repair,,,,-233.4,-50200.3,not run,not run,not run,18-revision-1-4.rst
38t2,2026-12-25,uncommitted,two lanes; run 38's placement; each lane gate kept whole (trial),tree before repair,,,,-166.1,-34587.2,not run,not run,not run,18-revision-1-4.rst
38t3,2026-12-25,uncommitted,two lanes; value terms reduced a cycle ahead (trial),placement,115129,15140,54.8,-15.2,-55.6,not run,not run,not run,18-revision-1-4.rst
40a,2026-12-25,f3503d8,two lanes; values reduced a cycle ahead; minor routing registered,placement,115175,15143,54.8,-0.4,-0.7,not run,not run,not run,18-revision-1-4.rst
40b,2026-12-25,f3503d8,two lanes; values reduced a cycle ahead; minor routing registered,tree repair,,,,-8.9,-64.7,9.6 (FF),not run,not run,18-revision-1-4.rst
40c,2026-12-25,f3503d8,two lanes; values reduced a cycle ahead; minor routing registered,global route after repair,,,,-8.2,-30.4,12.4 (FF),0,not run,18-revision-1-4.rst
40d,2026-12-25,f3503d8,two lanes; values reduced a cycle ahead; minor routing registered,final after 530 SLVT swaps (sign-off FAIL: clock slew 61.3 ps at one register at TT),116799,15849,56.9,1.1,0,5.0 (FF),0,0,18-revision-1-4.rst
41a,2026-12-25,5289072,four lanes (16 pitches); the lanes of f3503d8,placement,142067,18532,49.5,-0.7,-2.9,not run,not run,not run,18-revision-1-4.rst
41b,2026-12-25,5289072,four lanes (16 pitches); the lanes of f3503d8,tree repair,,,,-1.7,-10.6,9.5 (FF),not run,not run,18-revision-1-4.rst
41c,2026-12-25,5289072,four lanes (16 pitches); the lanes of f3503d8,global route on one thread and repair (8035 s),,,,-13.5,-520.3,15.4 (FF),0,not run,18-revision-1-4.rst
42a,2026-12-25,0a6bdf3,two lanes; run 40's routed block; register moved off a branch net,route repair (incremental route stopped on DRT-1231),,,,,,,,211 (stopped),18-revision-1-4.rst
43t1,2026-12-25,73e18da,two lanes; run 40's placement; registers moved off branch nets after the tree (trial),tree repair,,,,-6.5,-49.8,9.6 (FF),not run,not run,18-revision-1-4.rst
43t2,2026-12-25,73e18da,two lanes; run 40's placement; registers moved off branch nets after the tree (trial),global route after repair,,,,-9.0,-42.7,12.4 (FF),0,not run,18-revision-1-4.rst
44a,2026-12-26,47a456b,two lanes; QR denominator from exact squares of v0,synthesis and floorplan (15 pitches from the rule; stopped),,13996,54.3 at 14 pitches,,,,,,19-qr-denominator.rst
45a,2026-12-26,95dbdbc,two lanes; QR denominator from bits 20:4 of v0 << (h - 1),synthesis and floorplan (14 pitches),110205,13847,53.9,,,,,,19-qr-denominator.rst
45b,2026-12-26,95dbdbc,two lanes; QR denominator from bits 20:4 of v0 << (h - 1),placement (stopped),111718,,,-167.3,-76676.1,not run,not run,not run,19-qr-denominator.rst
48a,2026-12-26,6776ded,two lanes; QR denominator in two steps; norm without a square stage,synthesis and floorplan (14 pitches),,13809,53.8,,,,,,19-qr-denominator.rst
48b,2026-12-26,6776ded,two lanes; QR denominator in two steps; norm without a square stage,placement at six threads (trial),,,,-0.1,-0.1,not run,not run,not run,19-qr-denominator.rst
49a,2026-12-26,04f2423,two lanes; QR denominator in two steps; registered shift and norm flags,placement,,,,-15.1,-779.2,not run,not run,not run,19-qr-denominator.rst
49b,2026-12-26,04f2423,two lanes; QR denominator in two steps; registered shift and norm flags,tree repair,,,,-11.8,-719.0,10.0 (FF),not run,not run,19-qr-denominator.rst
49c,2026-12-26,04f2423,two lanes; QR denominator in two steps; registered shift and norm flags,global route after repair,,,,-2.3,-19.7,15.2 (FF),0,not run,19-qr-denominator.rst
49d,2026-12-26,04f2423,two lanes; QR denominator in two steps; registered shift and norm flags,final after 742 SLVT swaps (sign-off FAIL: capacitance 23.1 fF at one pin at FF),117385,15880,57.0,3.8,0,8.0 (FF),0,0,19-qr-denominator.rst
50a,2026-12-26,04f2423,four lanes (16 pitches),placement,,,48.7 synthesized,-17.6,-2138.7,not run,not run,not run,19-qr-denominator.rst
50b,2026-12-26,04f2423,four lanes (16 pitches),tree repair,,,,-46.2,-2248.9,10.0 (FF),not run,not run,19-qr-denominator.rst
50c,2026-12-26,04f2423,four lanes (16 pitches),global route at four threads and repair,,,,-31.9,-680.5,14.2 (FF),0,not run,19-qr-denominator.rst
