run,netlist,change,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
1,first complete RTL,first layout,placement,-6.5,-12.5,17.9,,,32877
2,RTL update,scan chains stitched after global placement,placement,-914859.6,-915057.1,18.0,,,33008
3,same as 2,SI paths false in full and half,placement,1.6,0.0,17.1,0.0993 / 70,,32976
4,RTL update,scan ports constrained; SI paths timed; RE pins over the RE channels,placement,-6.3,-9.5,13.5,0.1000 / 125,,32976
5,same as 4,RE pins over the RE buffer banks,placement,-21.1,-39.5,8.6,/ 43,,32972
6,same as 4,buffers on long scan hops,placement,1.9,0.0,8.8,0.0988 / 55,,32973
7,RTL update,clock tree with SLVT buffers and the switch placed by script; routing; fill and GDS,sign-off,28.3,0.0,-67.6,- / 19,0,33583
8,RTL update,port buffers; shift-mode hold ECO after detailed routing; macro clock buffers at register depth; 0.16 um trunk rule; north bank pins on track,sign-off (slack and electrical),-50.5,-890.5,1.2,- / 32,,33542
9,same as 8,ECO times the three modes together and repairs slew hold and setup,routed,,,,- / 32,0,33542
10,RTL update,same flow as 9 with a slew margin of 10% in the ECO,sign-off,11.8,0.0,3.2,- / 64,0,33546
12,committed RTL of the first full pass,same flow as 10 on a new machine,sign-off,13.4,0.0,0.4,- / -,0,33546
13,AXI and sleep resets with two plain stages,ECO repairs slew again after setup repair,sign-off,14.9,0.0,8.8,- / -,0,33544
14,RTL of run 13,scan chains end on clk_core registers; ECO slew rounds on extracted routes,sign-off,17.6,0.0,10.4,- / -,0,33594
15,RTL of run 13,ECO judges slew with the test ports free,sign-off,17.6,0.0,10.4,- / -,0,33594
16,RTL of run 13,release run: make signoff in a fresh clone of b51b7a5,sign-off,17.6,0.0,10.4,- / -,0,33594
17,RTL of run 13,release run: make signoff in a fresh clone of 1f4b13c,sign-off,17.6,0.0,10.4,- / -,0,33594
18,RTL of run 13,clk_core's latency traced through the switch; scan capture timed in the shift mode,sign-off timing,18.1,0.0,10.0,- / -,0,
19,RTL of run 13,300 spare cells after global placement,sign-off,20.8,0.0,8.9,- / -,0,33627
20,RTL of run 13,scan_en budget in the shift mode; supply pins on M7; bench inputs from module processes,sign-off,13.6,0.0,7.5,- / -,0,33588
21,RTL of run 13,release run: make signoff in a fresh clone of ff5f558; then --release,sign-off,13.6,0.0,7.5,- / -,0,33588
22,RTL of run 13,ECO defines each mode's scenes before its constraints,sign-off (slack and electrical),18.3,0.0,10.0,- / -,
23,RTL of run 13,units' clock gates x4; no BUFx8 in the clock tree,flow,,,,- / -,
24,RTL of run 13,data inputs buffered again after each timing repair,sign-off (slack and electrical),36.9,0.0,3.3,- / -,
25,RTL of run 13,ECO slew repair 5% under the limit,sign-off,36.9,0.0,7.1,- / -,0,33515
26,RTL of run 13,release run: make signoff in a fresh clone of f5d418b; then --release (failed on four faults),sign-off,36.9,0.0,7.1,- / -,0,33515
27,RTL of run 13,release run: make signoff in a fresh clone of 0519653; then --release,sign-off,36.9,0.0,7.1,- / -,0,33515
28,RTL of run 13 with the release 1.1 patches,release 1.1: metal-only ECO of run 25 on 20 spare gates and 3 spare flip-flops; sign-off with --record,sign-off,36.9,0.0,6.9,- / -,0,33515
29,RTL of run 13 with the release 1.1 patches,release run of release 1.1: make signoff in a fresh clone of 87cd800 (SIGNOFF PASS); then --release (failed on the fault entry eco_patch_drift),sign-off,36.9,0.0,6.9,- / -,0,33515
30,RTL of run 13 with the release 1.1 patches,release run of release 1.1: make signoff in a fresh clone of 922fe79 (SIGNOFF PASS); then --release (SIGNOFF PASS; all four faults caught),sign-off,36.9,0.0,6.9,- / -,0,33515
31,RTL of run 13,make signoff-1.0 on the release build of 922fe79 (release 1.0 with the shared sign-off settings in their own file): SIGNOFF PASS,sign-off,36.9,0.0,7.1,- / -,0,33515
32,RTL of run 13,release 1.0's layout rebuilt (make final of e077c52) with the clock report's tree figures: the switch's window at every corner,route,35.4,0.0,12.9,- / -,0,33708
33,release 2.0 RTL with the NOR2x1 LVT merge,inverting switch with BUFx4f in the tree: every leg passes 400 ps and the change of leg misses by up to 0.4 ps,route,17.9,0.0,10.2,- / -,0,34030
34,release 2.0 RTL with the NOR2x1 SLVT merge,as 33 with the SLVT merge at 4 threads: the pulse passes at every corner,route,7.2,0.0,10.7,- / -,0,33890
35,release 2.0 RTL with the NOR2x1 SLVT merge,as 34 without BUFx4f in the tree at 4 threads: the pulse passes with a narrower tree share,route,14.4,0.0,9.4,- / -,0,33936
36,release 2.0 RTL naming the RVT merge,as 35 with another netlist text at 8 threads: the pulse passes and the gate and leaf stage misses by 0.8 ps,route,25.6,0.0,11.3,- / -,0,33940
37,release 2.0 RTL naming the RVT merge,as 36 with a tree slew limit of 45 ps: the pulse passes and the trunk grows to 253.6 ps,route,37.4,0.0,12.1,- / -,0,33907
38,release 2.0 RTL,release 2.0's configuration at 8 threads (the layout of run 35): the pulse passes at every corner,route,14.4,0.0,9.4,- / -,0,33936
39,release 2.0 RTL,make signoff in the working copy on run 38's layout (commit 540ee3e): every check but the record passes; the record then written with --record (SIGNOFF PASS),sign-off,20.3,0.0,2.7,- / -,0,33936
40,release 2.0 RTL,release run of release 2.0: make signoff in a fresh clone of f78bad6 (SIGNOFF PASS; record 18 of 18),sign-off,20.3,0.0,2.7,- / -,0,33936
41,release 2.0 RTL,--release on run 40's build (SIGNOFF FAIL on the fault entry abstract_re_valid_setup_optimistic: its SS check fails clean on the listed falling-edge latency),sign-off,20.3,0.0,2.7,- / -,0,33936
42,release 2.0 RTL,release run of release 2.0: --release on run 40's build at commit 93d1e74 (SIGNOFF PASS; faults 14 of 14; record 18 of 18),sign-off,20.3,0.0,2.7,- / -,0,33936
43,release 2.1 RTL with the NOR2x1 SLVT merge,held select arcs disabled in every mode's constraints: a new tree whose shortest high phase at an SS sink is 399.9 ps in the router,route,12.7,0.0,11.5,- / -,0,33976
44,as 43 with the RTL naming the LVT merge,the flow's set-up still swaps the merge to SLVT: the same cells in another netlist text give another tree that passes (bench pulse 400.7 ps at SS),route,10.6,0.0,12.9,- / -,0,33937
45,release 2.1 RTL,the merge stays LVT: the switch moves to -5.3 ps late at SS and every pulse line passes in the router (bench pulse 401.5 ps at SS),route,23.6,0.0,12.8,- / -,0,33875
46,release 2.1 RTL,signoff run --record on run 45's layout in the working copy (commit 35249ed): SIGNOFF PASS and the record written,sign-off,28.4,0.0,9.1,- / -,0,33875
47,release 2.1 RTL,release run of release 2.1: make signoff in a fresh clone of 3d4f7fb (SIGNOFF PASS; record 18 of 18; own checks 11 passed and 3 failed on the listed rows),sign-off,28.4,0.0,9.1,- / -,0,33875
48,release 2.1 RTL,--release on run 47's build started before run 47's own checks had written the placed DEF and netlist (SIGNOFF FAIL on four faults with no file to damage),sign-off,28.4,0.0,9.1,- / -,0,33875
49,release 2.1 RTL,release run of release 2.1: --release on run 47's build at commit a11e381 (SIGNOFF PASS; faults 14 of 14; record 18 of 18),sign-off,28.4,0.0,9.1,- / -,0,33875
50,release 2.0 RTL,OpenSTA clock reports on run 38's layout with release 2.1's constraints: the core select's held arcs disabled as timing edges and by sta_cond_default_arcs_enabled,clock report,14.4,0.0,9.4,- / -,0,33936
51,release 2.1 RTL,make clock-report-sta and clock-report-sta-routes of commit dfabfb7 on run 45's layout: with the held select arcs disabled every pulse line passes with the router's SPEF (bench pulse 401.45 ps at SS) and six miss with the sign-off's (396.45 ps),clock report,23.6,0.0,12.8,- / -,0,33875
52,release 2.2 RTL with 8 macro gates and 28 register group gates,clock gate in each SRAM wrapper in the place of the macro buffer: 35.17 mW at TT but insertion 367.2 ps and bench pulse 399.1 ps at SS,route,23.1,0.0,12.7,- / -,0,33437
53,as 52,each macro gate fed one stage higher in the tree: macros within the registers' insertion; the tree balanced to the IFFT's gates in series (358.1 ps at SS),route,7.9,0.0,12.9,- / -,0,33264
54,release 2.2 RTL without gates below the IFFT's own gate,insertion 344.8 ps at SS; the report queue's small gated subtrees give the shortest low phase (397.9 ps bench pulse at SS),route,14.3,0.0,12.4,- / -,0,33767
55,release 2.2 RTL without gates on the report queue's entries,insertion 347.3 ps at SS; bench pulse 398.9 ps high at the accumulator's macro and 398.2 ps low at the rotator at SS,route,16.7,0.0,6.5,- / -,0,33421
56,release 2.2 RTL with the accumulator's macro ungated,every sink line of the pulse passes at SS; the bench pulse's low phase is 399.3 ps at u_ctx.u_load.word at SS,route,10.8,0.0,12.5,- / -,0,33449
57,release 2.2 RTL as 56,the switch's merge in SLVT in the clock set-up (fall less rise -6.2 ps late at SS): every pulse line passes at SS TT and FF in the router (bench pulse 400.1 ps high and 400.5 ps low at SS); insertion 343.2 ps,route,24.6,0.0,12.3,- / -,0,33429
58,release 2.2 RTL as 56,outline frozen at release 1.0's 309.42 x 206.28 um (runs 52 to 57 had 306.18 x 204.12 from the smaller netlist): LEF equal to release 2.1's; bench pulse 398.7 ps high at the IFFT store macros and 399.9 ps low at SS; insertion 346.2 ps,route,15.6,0.0,12.2,- / -,0,33483
59,as 58,macro gates ICGx8DC in place of ICGx4: macros' fall less rise from -8.2 to -4.9 ps at worst; bench pulse 400.7 ps high and 399.9 ps low at the RE buffer's output registers at SS; skew 56.7 ps,route,20.6,0.0,12.3,- / -,0,33418
60,as 58,BUFx24 at the clock root only and macro gates ICGx8DC: every pulse line passes at SS TT and FF (bench pulse 400.6 ps high and 401.5 ps low at SS); insertion 350.0 ps; skew 68.0 ps; gate and leaf 71.3 ps,route,14.0,0.0,12.4,- / -,0,33467
62,as 60,tried and not kept: BUFx24 in the tree builder's list again and every lightly loaded BUFx24 or BUFx16f below the root (at most four buffers or 32 sinks) swapped to BUFx12f after the tree (19 buffers): insertion 348.5 ps; skew 56.9 ps; gate and leaf 82.0 ps; bench pulse 400.7 ps high at the switch and 401.6 ps low at SS,route,11.1,0.0,12.5,- / -,0,33388
63,as 60,signoff run --record on run 60's layout with its views committed: SIGNOFF PASS (29 passed); power 37.13 mW at TT; setup +22.4 ps; hold +9.8 ps; IR drop 0.28% VDD and 0.30% VSS; mutants 27 of 30 and 17 of 20,signoff,22.4,0.0,9.8,- / -,0,33467
64,as 60,make signoff in a fresh clone of e144364 with an empty build: same final DEF as run 60; SIGNOFF PASS (30 passed) with the record 18 of 18; own checks 12 passed and 2 failed (clock-report on the trunk and gate and leaf budgets; clock-report-sta on the pulse with the sign-off's parasitics at 394.3 ps),signoff,22.4,0.0,9.8,- / -,0,33467
65,as 60,signoff run --release on run 64's build with the clone at 0b685b0: cut off when its machine was shut down; no verdict,sign-off,-,-,-,- / -,-,-
66,as 60,make signoff CPUS=0-7 THREADS=8 in a fresh clone of 0b685b0 with an empty build on the machine that replaced run 64's: same figures as run 60; SIGNOFF PASS (30 passed) with the record 18 of 18; own checks 12 passed and 2 failed (clock-report on the trunk and gate and leaf budgets; clock-report-sta on the pulse with the sign-off's parasitics at 394.3 ps),signoff,22.4,0.0,9.8,- / -,0,33467
67,as 60,signoff run --release on run 66's build with the clone at 493433e: SIGNOFF PASS (31 passed) with faults 14 of 14 and the record 18 of 18; power 37.127 mW,signoff,22.4,0.0,9.8,- / -,0,33467
68,as 60,after the release and not committed: the status gate ICGx5p33DC in place of ICGx4 before the clock tree; every clock report line passes at SS TT and FF but the trunk (244.9 ps): insertion 342.1 ps; skew 59.9 ps; gate and leaf 68.9 ps; bench pulse 400.7 ps high and 401.2 ps low at SS; sign-off not run,route,10.6,0.0,13.1,- / -,0,33431
69,as 60,after the release and not committed: every unit and group gate ICGx5p33DC before the clock tree: gate and leaf 71.5 ps at the RE buffer's output registers; insertion 342.5 ps; skew 71.4 ps; bench pulse 400.5 ps high and 401.4 ps low at SS,route,19.7,0.0,12.2,- / -,0,33518
70,release 2.3 RTL before the link's last mend (d0f47ac),first layout of the mended RTL with release 2.2's flow: insertion 340.8 ps; skew 62.8 ps; trunk 248.0 ps; gate and leaf 79.4 ps; bench pulse 400.7 ps high and 401.0 ps low at SS; crossings failed on four entries (the due bit unlisted; the report port's synchroniser into the queue; the cancel's plain stage into the link's synchronisers),route,9.7,0.0,12.3,- / -,0,not kept
71,release 2.3 RTL (1f57742),as 70 with the link's last mend and the crossing entries rewritten: crossings and sign-off timing pass; clock report misses the bench pulse's low phase at every corner (398.8 ps at SS; 399.1 ps at TT; 398.7 ps at FF); insertion 346.4 ps; skew 62.9 ps; gate and leaf 72.3 ps,route,14.1,0.0,12.3,- / -,0,33550
72,as 71,the status gate ICGx5p33DC before the clock tree: every pulse line passes (bench pulse 400.5/401.7 ps at SS; 401.9/401.3 at TT; 402.9/400.3 at FF); insertion 342.7 ps; skew 62.7 ps; gate and leaf 86.1 ps; trunk 267.1 ps; sign-off setup -7.3 ps at SS (five endpoints of the core reset),route,-2.4,-,11.8,- / -,0,not kept
73,as 71,as 72 with 10 ps of setup margin in the route stage's repair: clock report as run 72; sign-off timing passes in all modes and corners,route,12.4,0.0,11.2,- / -,0,33446
74,as 73,signoff run --record on run 73's build with its views committed: SIGNOFF PASS (29 passed); power 36.973 mW; IR drop 0.43% VDD and 0.48% VSS; mutants 27 of 30 and 17 of 20; coverage 98.8% and 98.6%,signoff,17.0,0.0,9.6,- / -,0,33446
75,as 73,signoff run --release on run 73's build at commit 857ae94: SIGNOFF FAIL on the planted faults alone (6 of 14: no placed DEF or netlists in that build; two entries out of date); record 18 of 18,signoff,17.0,0.0,9.6,- / -,0,33446
76,as 73,make signoff CPUS=0-7 THREADS=8 in a fresh clone of c60c164 with an empty build: same layout and figures as runs 73 and 74; sign-off failed only the record (committed after the clone: excepted endpoints 3732 against 4424); own checks 11 passed and 3 failed (clock-report: trunk and gate and leaf; clock-report-sta: 393.1 ps; check-views: +21.1 ps pessimistic at SS),signoff,17.0,0.0,9.6,- / -,0,33446
77,as 73,signoff run --release on run 76's build with the clone at fca1002 after run 76's own checks ended: SIGNOFF PASS (31 passed) with faults 14 of 14 and the record 18 of 18; power 36.973 mW,signoff,17.0,0.0,9.6,- / -,0,33446
78,release 2.4 RTL (9ed34e4),from synthesis with release 2.3's flow: every pulse line passes in the router (bench pulse 400.6/402.5 ps at SS; 401.9/401.6 at TT; 402.9/401.0 at FF); insertion 341.0 ps; skew 52.6 ps; trunk 247.3 ps; gate and leaf 71.8 ps,route,21.7,0.0,12.1,- / -,0,33391
79,as 78,signoff run --record on run 78's build with its views committed: SIGNOFF PASS (29 passed); power 36.934 mW; IR drop 0.35% VDD and 0.36% VSS; mutants 27 of 30 and 16 of 20; coverage 98.7% and 98.6%,signoff,27.8,0.0,6.8,- / -,0,33391
80,as 78,make signoff CPUS=7-14 THREADS=8 in a fresh clone of fcee181 with an empty build: same layout and figures as runs 78 and 79; sign-off failed only the record (committed after the clone); own checks 11 passed and 3 failed (clock-report: trunk and gate and leaf; clock-report-sta: 394.4 ps; check-views: -20.6 ps pessimistic at SS in the shift mode),signoff,27.8,0.0,6.8,- / -,0,33391
81,as 78,signoff run --release on run 80's build with the clone at e38b73a after run 80's own checks ended: SIGNOFF PASS (31 passed) with faults 14 of 14 and the record 18 of 18; power 36.934 mW,signoff,27.8,0.0,6.8,- / -,0,33391
82,release 2.5 RTL (ca1284b),from synthesis with release 2.4's flow: every pulse line passes in the router (bench pulse 400.7/400.7 ps at SS; 401.9/402.1 at TT; 402.9/402.5 at FF); insertion 349.9 ps; skew 58.6 ps; trunk 269.0 ps; gate and leaf 80.9 ps,route,18.5,0.0,12.4,- / -,0,33365
83,as 82,signoff run --record on run 82's build with its views committed: SIGNOFF PASS (29 passed); power 36.951 mW; IR drop 0.30% VDD and 0.26% VSS; mutants 27 of 30 and 16 of 20; coverage 98.7% and 98.6%,signoff,22.6,0.0,9.5,- / -,0,33365
84,as 82,make signoff CPUS=7-14 THREADS=8 in a fresh clone of 106566f with an empty build: same layout and figures as runs 82 and 83; sign-off SIGNOFF PASS (30 passed; record included); own checks 11 passed and 3 failed (clock-report: trunk and gate and leaf; clock-report-sta: 394.9 ps; check-views: 22.1 ps pessimistic at SS in the full and half modes and 25.8 ps in the shift mode),signoff,22.6,0.0,9.5,- / -,0,33365
85,as 82,signoff run --release on run 84's build with the clone at 5587557 after run 84's own checks ended: SIGNOFF PASS (31 passed) with faults 14 of 14 and the record 18 of 18; power 36.951 mW,signoff,22.6,0.0,9.5,- / -,0,33365
86,release 2.6 RTL (c0b740f),from synthesis with release 2.5's flow: insertion 356.2 ps at SS against 350 (the latest six leaves below two BUFx6f branch points); skew 64.7 ps; trunk 258.4 ps; gate and leaf 69.6 ps; bench pulse 400.6/400.5 ps at SS; not kept,route,23.7,0.0,12.1,- / -,0,33388
87,as 86,again from the floorplan (the placed database equals run 86's) with each smallest tree buffer that drives three or more buffers made BUFx12f (12 buffers): insertion 346.7 ps at SS; skew 54.2 ps; trunk 252.8 ps; gate and leaf 69.0 ps; every pulse line passes in the router (bench pulse 400.7/400.7 ps at SS; 401.9/402.0 at TT; 402.9/402.9 at FF),route,20.8,0.0,12.3,- / -,0,33401
88,as 86,signoff run --record on run 87's build with its views committed: SIGNOFF PASS (29 passed); power 37.036 mW; IR drop 0.44% VDD and 0.49% VSS; mutants 27 of 30 and 16 of 20; coverage 98.7% and 98.6%,signoff,28.2,0.0,10.7,- / -,0,33401
89,as 86,make signoff CPUS=7-14 THREADS=8 in a fresh clone of 3ed40ad with an empty build: same layout and figures as runs 87 and 88; sign-off SIGNOFF PASS (30 passed; record included); own checks 12 passed and 2 failed (clock-report: trunk; clock-report-sta: 395.6 ps); check-views within its limits (18.0 ps pessimistic at most),signoff,28.2,0.0,10.7,- / -,0,33401
90,as 86,signoff run --release on run 89's build with the clone at 132654e after run 89's own checks ended: SIGNOFF PASS (31 passed) with faults 14 of 14 and the record 18 of 18; power 37.036 mW,signoff,28.2,0.0,10.7,- / -,0,33401
