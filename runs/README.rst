====
Runs
====

Every flow run of the block, newest last. Figures are the flow's own
reports (ORFS, slow corner setup with placement parasitics and ideal clocks
until a tree exists). Each run that decided something has a record beside
this file.

===  =======  ==================  ========  ========  =========  ========  =======  ======================================================================
run  commit   stage reached       WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC      area (um2)
===  =======  ==================  ========  ========  =========  ========  =======  ======================================================================
1    4d8c91c  global placement    -460.7    -1236.9   -10.8      n/a       n/a      17,835 synth, 21,144 placed
2    2174074  global placement    n/a       n/a       n/a        n/a       n/a      16,262 synth, stopped
3    6b10e30  detailed placement  -580.5    -1251.1   -5.6       n/a       n/a      16,262 synth, 19,874 placed
4    c956f0b  global route        -576.6    -1275.8   -424.2     31,561    n/a      16,396 synth, 19,900 placed, 20,910 after tree
5    a0a6437  clock tree          -619.2    -1121.0   -299.3     n/a       n/a      16,202 synth, 19,459 placed
6    f2e5612  global route        -663.3    -1392.8   -310.4     0         134,310  20,479 after tree (DRC after the first detailed routing pass, stopped)
7    7948961  global route        -387.1    -243.0    -196.5     0         n/a      16,460 synth, 18,970 placed, 20,380 after tree
7    0feeb0b  sign-off            -539.9    -362.9    -599.8     0         194,198  20,391 routed (one detailed routing pass, extracted; figures from the full sign-off run)
8    c24d647  clock tree, failed  -289.6    -42.7     -6.4       n/a       n/a      16,477 synth, 19,223 placed; CTS repair then DPL-0036
9    19beeff  clock tree, failed  -321.6    -36.7     -5.8       n/a       n/a      16,457 synth, 19,010 placed; CTS legalization DPL-0036
10   417df9a  detailed placement  -195.1    -41.1     -6.0       n/a       n/a      16,458 synth, 19,205 placed
10   c0efdf2  clock tree          -66.0     -10.5     +3.7       n/a       n/a      hold repair 5,129 cells
10   5cfc88a  global route        -304.8    -69.4     -78.1      0         n/a      20,439 after the tree
10   5cfc88a  sign-off            -416.2    -203.7    -92.1      0         4,465    20,439 routed (one detailed routing pass, extracted; 106,969 routing violations)
11   9a137c7  detailed placement  -269.7    -5.0      -7.4       n/a       n/a      16,860 synth, 19,410 placed
11   9a137c7  clock tree          -69.8     -0.15     +4.9       n/a       n/a      hold repair 5,632 cells
11   9a137c7  global route, stop  n/a       n/a       n/a        1,055     n/a      overflow after 30 extra iterations, second round stopped
12   5e877f0  detailed placement  -246.8    -64.8     -9.2       n/a       n/a      16,892 synth, 19,427 placed; reverted
13   7f6ca65  detailed placement  -269.7    -5.0      -7.4       n/a       n/a      16,860 synth, 19,410 placed (run 11 again, clean build)
13   7f6ca65  clock tree          -69.8     -0.15     +4.9       n/a       n/a      hold repair 5,632 cells
13   a507fc4  global route        -148.9    -28.5     -76.2      0         n/a      20,669 after the tree; M4 and M6 with every track
13   a507fc4  sign-off            -267.5    -117.2    -92.9      0         4,920    20,669 routed (one detailed routing pass, 148,797 router violations, extracted)
14   a65b81f  detailed placement  -148.8    -22.4     -9.7       n/a       n/a      17,025 synth, 19,452 placed; superseded
14   e03723f  detailed placement  -237.9    -10.7     -10.5      n/a       n/a      17,008 synth, 19,278 placed; reverted
14   0167cd9  detailed placement  -235.6    -7.8      -8.6       n/a       n/a      17,015 synth, 19,207 placed; reverted
15   a507fc4  global placement    n/a       n/a       n/a        n/a       n/a      line queue placement region; stopped, GPL-0307
16   356eca2  detailed placement  -279.4    -5.3      -7.6       n/a       n/a      16,860 synth, 19,404 placed; M7 straps every 5.4 um (runs/run13.rst)
17   c3d8904  detailed placement  -225.2    -5.6      -8.8       n/a       n/a      16,767 synth, 19,528 placed; the R38 sequencer and the doubled M7 straps, placed by .ci/run on a clean clone (8 threads, 36 minutes in all)
17   c3d8904  clock tree          -113.0    -9.5      -6.4       n/a       n/a      hold repair 3,108 cells; legalization failed (DPL-0036, 46 cells), passed with the second pass of flow/post_cts.tcl
17   c3d8904  global route, stop  n/a       n/a       n/a        3,369     n/a      stopped at the 5th extra iteration; the same placement with M7 straps every 10.8 um read 3,327 there and 3,554 at the 25th, all but 36 at x < 50 um (runs/run19.rst)
18   664ac24  detailed placement  -96.8     -2.3      -9.8       n/a       n/a      16,899 synth, 19,283 placed; front buffer ahead of select (runs/run18_place.rst)
18   289aad3  detailed placement  -157.5    -6.8      n/a        n/a       n/a      19,452 placed; write stage copies kept per way; reverted
18   4ad9e1b  detailed placement  -166.9    -19.6     n/a        n/a       n/a      19,505 placed; registered head full flag, data pick mask; reverted
18   4ad9e1b  global placement    n/a       n/a       n/a        n/a       n/a      front buffer placement region; stopped, GPL-0307; not kept
18   2538186  detailed placement  -82.7     -17.3     -7.2       n/a       n/a      16,976 synth, 19,413 placed; front buffer sets apart; reverted
19   76b6527  detailed placement  -39.1     -0.09     -9.9       n/a       n/a      16,767 synth, 19,375 placed; setup repaired after detailed placement (flow/place_repair.tcl); M8 straps every 9.6 um
19   76b6527  clock tree          -54.8     -0.10     +2.3       n/a       n/a      hold repair 3,163 cells, 20,054 after the tree; clk_core 386.4 ps latest, 98.2 ps skew (placement estimate)
19   76b6527  global route        -106.8    -13.8     -65.7      0         n/a      no overflow after 14 extra iterations
19   76b6527  sign-off            -235.6    -79.8     -39.5      0         5,376    20,630 routed (one detailed routing pass, 169,758 router violations, extracted)
20   cfdfe73  detailed placement  -2.5      -0.005    -9.8       n/a       n/a      16,899 synth, 19,327 placed; the front buffer of run 18 with the setup repair after placement
20   cfdfe73  clock tree          +0.3      0         +2.7       n/a       n/a      hold repair 3,861 cells, 19,985 after the tree; clk_core 384.6 ps latest, 92.9 ps skew (placement estimate)
20   cfdfe73  global route        -78.7     -6.3      -49.8      0         n/a      20,584 after global routing; no overflow after 10 extra iterations
21   9855297  global route        -6.4      -0.015    -0.46      0         n/a      20,711 after global routing; run 20's tree, repaired with global routing parasitics (flow/route_repair.tcl)
21   9855297  sign-off            -160.9    -66.5     -54.5      0         1,256    20,711 routed (four detailed routing passes, 38,710 router violations, extracted; clk_core skew 202.7 ps routed)
22   9855297  global route        -55.3     -4.0      -73.5      0         n/a      trial on run 20's tree, clock nets on M5 to M7, no repair; not kept (runs/run21.rst)
23   9855297  clock tree          -1.8      -0.002    +3.6       n/a       n/a      trial on run 20's placement, tree with -distance_between_buffers 40; clk_core 381.1 ps latest, 90.9 ps skew
23   9855297  global route        -104.6    -7.3      -73.8      0         n/a      no repair; gate-tree leaf slew 389.9 ps; not kept (runs/run21.rst)
24   2229be7  detailed placement  -3.8      -0.024    n/a        n/a       n/a      19,340 placed; held outline, single M5 straps, divider flops before their chains' last register, flush end registered (RTL 17c5438)
24   2229be7  clock tree          -0.8      -0.002    +3.7       n/a       n/a      20,101 after the tree, gate clusters of 8 within 24 um; clk_core 390.4 ps latest, 80.1 ps skew (placement estimate)
24   2229be7  global route        -0.45     -0.0006   -0.90      0         n/a      20,604; -58.9 / -23.8 ps before the repair there; global routing 45 s
24   2229be7  sign-off            -136.6    -46.5     -31.7      0         153      20,724 routed (five detailed routing passes, 12,893 router violations, extracted; clk_core 418.1 ps latest, 101.1 ps skew routed)
25   2229be7  detailed placement  -280.0    -4.6      n/a        n/a       n/a      trial A on run 24's synthesis, tag macros in the middle of the row; -957.9 ps before repair, stopped after 1,080 repair passes; not kept
25   2229be7  global placement    n/a       n/a       n/a        n/a       n/a      trial B on run 24's placement inputs, entry registers seeded by set; wire length +49%, global routing stopped; not kept
26   1da961e  detailed placement  -0.15     -0.0001   n/a        n/a       n/a      throughput RTL with area recovery (RTL of dfc7a62), 53.4% start, 106,630 cells synthesized; -134.4 ps before repair
26   1da961e  clock tree          +0.01     0         +3.26      n/a       n/a      clk_core tree of flow/clock_tree.tcl; 3,217 hold buffers
26   1da961e  global route        -1.56     -0.003    +0.31      0         n/a      20,644; -73.8 / -20.8 ps before the repair there; clk_core 324.9 ps latest, 62.3 ps skew (global routing estimate)
26   4478824  detailed route      n/a       n/a       n/a        0         1,970    router violations after the fourteenth pass (no pass cap, 10 threads under jemalloc; run 24 stopped at 12,893 after five); falling 15% a pass at 19 min a pass, stopped after 4 h 38 min
26   b2da325  clock tree          +0.01     0         +3.26      n/a       n/a      trial on run 26's placement: four BUFx2 ahead of each clock mux's scan input (flow/post_cts.tcl); in shift the worst divided-clock path met hold (+12.4 ps FF) but the ``wdata_`` inputs missed it by 56.4 ps at SS; not kept
26   b2da325  global route        -40.6     -2.149    +1.57      0         38,857   trial on run 26's tree: global routing with 85% of M2 and 90% of M4 and M6, 3.3% more wire, -102.5 ps before its repair; router violations 102,162 and 38,857 after its first two passes (run 26: 117,524 and 56,858), then stopped
27   05d4591  detailed route      n/a       n/a       n/a        0         357      the trial's global route above (run 26's tree), 14 threads under jemalloc: 3,302 violations after pass 4, 189 after pass 15 (156 rect-only markers on the double-width clock trunk nets), 357 after pass 17; stopped during pass 18, 2 h 16 min in (runs/run27.rst)
28   bead2e8  clock tree          -2.12     -0.002    +4.66      n/a       n/a      run 26's placement, the trunk rule at minimum width and twice the spacing, 14 threads
28   bead2e8  global route        -122.4    -30.7     +1.92      0         n/a      capacity held back as in run 27, -112.3 / -32.0 ps before the repair there; each incremental reroute of the repaired nets cost 65 to 87 ps; 694 hold buffers
28   bead2e8  detailed route      n/a       n/a       n/a        0         1        100,376 after pass 0, 23 after pass 15, 1 from pass 21 on (an M3 spacing to a VDD shape); stopped during pass 51, 2 h 50 min in (runs/run28.rst)
29   ed07783  global route        +0.43     0         +0.08      0         n/a      run 28's tree again with resistance-aware layer assignment (ENABLE_RESISTANCE_AWARE, 1 thread): -27.4 / -12.4 ps before the repair there, 423 hold buffers, 1,627,319 um, M7 11.5%; the same database with -critical_nets_percentage 10 added (runs/run28.rst)
30   719fc6a  detailed route      n/a       n/a       n/a        0         67       run 29's global route, 14 threads under jemalloc, pass cap 50: 95,454 after pass 0, 744 after pass 10, 128 after pass 20, 67 after pass 22, nearly all in one box of the tracker's way 0 gathers (x = 222 to 248 um); pass 23 took 55 min for no gain; stopped during pass 24, 4 h 34 min in (runs/run30.rst)
31   5ddc6fa  global route        +0.22     0         +0.08      0         n/a      run 28's tree with 45% of M2 and 35% of M3 and M4 held back in that box alone, -30.1 / -17.2 ps before the repair there, 443 hold buffers, 1,646,756 um, 310 nets through the box (402); not routed in detail yet (runs/run30.rst)
32   15c70e8  global route        +0.22     0         +0.08      0         n/a      run 31's flow built again from a clean checkout on a new machine (make grt THREADS=8, 2 h 08 min): the tree (-2.12 / +4.66 ps) and global route (443 hold buffers, 1,646,756 um) repeat runs 28 and 31 exactly; -4.50 ps placed
32   15c70e8  detailed route      n/a       n/a       n/a        0         384      10 threads under jemalloc: 95,071 after pass 0, 1,955 after pass 7, 780 after pass 10 (run 30: 744), 384 after pass 12 (412); the box of run 31's adjustment is empty after pass 10, and 617 of the 780 lie at x = 220 to 240 um further south (y = 10 to 50 um); stopped in pass 13 by the end of its session, no routed database (runs/run32.rst)
33   fd14b61  detailed placement  -6.69     -0.038    n/a        n/a       n/a      RTL with design review R48 to R52: 17,431 synth (run 32: 17,357), 53.6% start, 19,839 placed (4 threads)
33   fd14b61  clock tree          -0.49     -0.001    +4.83      n/a       n/a      3,568 hold buffers (4 threads)
33   fd14b61  global route        +0.04     0         +1.25      0         n/a      8 threads, 27 min: -20.65 / -4.46 ps before the repair there, 446 hold buffers, 1,568,435 um (run 32: 1,646,756), 8 extra iterations against overflow (runs/run33.rst)
34   1381cbb  global route, stop  n/a       n/a       n/a        n/a       n/a      trial change to flow/global_route.tcl, not committed: run 33's tree with 25% of M2 held back at x = 215 to 250 um, y = 1 to 66 um: 28 of 30 extra iterations against overflow without an end after 40 min at 4 threads; stopped, not kept (runs/run33.rst)
33   fd14b61  detailed route      n/a       n/a       n/a        0         1        12 threads under jemalloc, pass cap 50, 3 h 15 min, peak 39.5 GB: 91,158 after pass 0, 1,724 after pass 5, 385 after pass 10, 74 after pass 15, 1 from pass 43 on (an M3 spacing to a VDD shape); 1,355,778 um (runs/run33.rst)
33   5eb4e72  ECO round, failed   -124.7    -22.134   -1.6       n/a       1        before the first round, extracted; the round added the scan clock chain, resized 2,577 cells (-15.4 ps by the resizer's view) and 240 hold buffers, then its detailed route of 1,121 nets was killed for memory (C library's allocator, 12 threads); under jemalloc the round crashed after its slew repair (signal 11 in dbNet::getSignalWireCount); a third attempt with MALLOC_ARENA_MAX=2 and an early trim was stopped in the router's pin access (runs/run33.rst)
35   d79ccbf  clock tree          -0.49     -0.001    +4.83      n/a       n/a      run 33's placement with the scan clock chain built in the tree step (four BUFx2, -1.6 ps left), 3,569 hold buffers (4 threads)
35   d79ccbf  global route        +0.21     0         +0.68      0         n/a      4 threads: -20.71 / -5.62 ps before the repair there, 443 hold buffers, 1,567,959 um; not routed in detail yet
33   9dbc700  ECO round, stop     n/a       n/a       n/a        n/a       n/a      the round's incremental detailed route of its 1,121 changed nets in a session of its own under jemalloc: 3,111,524 violations at 30% of pass 0 and 4,978,571 at 70%, killed for memory at 49 GB (runs/run33.rst)
33   9dbc700  ECO round           -1326.5   -469.1    -5.0       n/a       0        every net routed again from the guides, the changed nets' guides from a global route by name beside the others' wires (capacity underflow, three to four times their length): no router violation after pass 13 (2 h 10 min, 40.5 GB), but 766 slew violations; sign-off --only drc,lvs: no judged DRC marker, no short (runs/run33.rst)
33   fd14b61  sign-off, no ECO    -124.7    -22.13    -19.2      0         0        run 33's detailed route finished without the ECO round (one router violation, 20,721 um2 routed): slack, electrical, routing and gatesim open, rtl and the project groups not reported at this record; no judged DRC marker and no LVS short for the first time; hold -0.8 ps func and -19.2 ps shift at FF, 196 slew violations, one bench run failing on the netlist from a random start state (runs/run33.rst, runs/run33_signoff.txt)
33   509b124  ECO round, grt      -18.4     -0.029    -1.8       0         n/a      the repair again (-15.4 ps by the resizer's view), then every net routed globally again with the flow's settings (24 min at 4 threads); its detailed route of every net had 95,157 violations after pass 0 when the machine's build folder was lost; no result
36   12af6f5  detailed placement  -17.79    -0.099    n/a        n/a       n/a      run 33's synthesis with the signal layers' capacitance raised by 22% (flow/layer_rc.tcl): 20,296 placed (run 33: 19,839), 4 threads
36   12af6f5  clock tree          -6.67     -0.064    +4.73      n/a       n/a      scan clock chain of four BUFx2 built in the tree step, 3,340 hold buffers (run 33: 3,568)
36   12af6f5  global route        +0.04     0         -8.41      0         n/a      -28.45 / -26.18 ps before the repair there; hold repair stopped at -8.4 ps on a scan link (RSZ-0064); 1,607,816 um (run 33: 1,568,435), 21,109 um2; 10 extra iterations against overflow; not routed in detail yet (runs/run36.rst)
37   e27fdb2  detailed placement  -17.79    -0.099    n/a        n/a       n/a      the flow of run 36 from synthesis on an empty build folder (synthesis 4 min 53 s, 12 threads): every figure equal to run 36's
37   e27fdb2  clock tree          -6.67     -0.064    +4.73      n/a       n/a      3,340 hold buffers, scan clock chain of four BUFx2, as in run 36
37   e27fdb2  global route        +0.04     0         -8.41      0         n/a      as run 36; the resizer's hold repair spent 390 buffers on a scan link without moving it, and flow/hold_buffers.tcl in a trial session on this database took hold to +5.00 ps with six HB1xp67 (runs/run37.rst)
37   e27fdb2  detailed route      n/a       n/a       n/a        0         10       14 threads under jemalloc, pass cap 30, 4 h 18 min, peak 40.6 GB: 91,437 after pass 0, 5,963 after pass 3, 563 after pass 9, 98 after pass 14, 16 after pass 20, 10 from pass 27 to 30; not extracted or signed off at this record (runs/run37.rst)
37   da08ba0  sign-off, no ECO    -59.9     -1.19     -14.7      0         10       the first route finished without the ECO round (make route and finish with ECO=none), 21,162 um2 routed: SIGNOFF FAIL: slack, lvs, rtl (ltx_req_valid and 155 registers against the RTL, not traced) and record failed, routing, electrical and goals open; gatesim passes on both netlists (its pending row removed) (runs/run37.rst)
37   da08ba0  ECO round, grt      -7.9      -0.136    -4.4       0         n/a      repair on the extracted first route: +0.006 ps and +5.0 ps by the resizer's view (161 cells resized, 344 hold buffers, 380 cells legalized), then every net routed globally again (858 s)
37   da08ba0  ECO round, routed   -23.3     -0.627    -12.2      0         2        every net routed again at 12 threads under jemalloc, pass cap 30, 3 h 12 min, peak 36.7 GB: 92,864 after pass 0, 559 after pass 7, 57 after pass 14, 2 after pass 29; the round's own extraction, 72 setup and 14 hold endpoints failing, 52 slew misses (runs/run37.rst)
37   da08ba0  sign-off            -23.3     -0.627    -12.2      0         2        after the ECO round (make finish, signoff -j 14, 1 h 39 min): SIGNOFF FAIL with 22 groups passing, rtl, lvs and drc among them; setup, func hold (scan links) and shift hold at the inputs (-16.5 ps at FF) miss, 35 slew misses at SS, 1 routing violation judged, goals and record as on the first route (runs/run37.rst)
37   da08ba0  ECO trial, stop     n/a       n/a       n/a        n/a       n/a      the same repair with the incremental global route around it (720 of 775 changed nets rerouted, 6,962 um), then detailed routing with the other nets' wires kept: 29.6 GB at 20% of pass 0 at 4 threads, stopped, as run 33's trial of 9dbc700
38   cd89363  detailed placement  -4.84     -0.051    n/a        n/a       n/a      every M5 strap centre on an M3 track (flow/pdn.tcl), flow from the floorplan on this session's synthesis of af0440e; 20,308 um2 placed
38   cd89363  clock tree          -2.37     -0.004    +0.62      n/a       n/a      3,294 hold buffers, 20,770 um2
38   cd89363  global route        +0.14     0         -32.56     0         n/a      -29.36 / -43.73 ps before the repair there; hold repair stopped at -32.56 ps on a scan link (parked SI, RSZ-0064); 1,607,256 um, 21,116 um2 (runs/run38.rst)
38   cd89363  detailed route      n/a       n/a       n/a        0         5        14 threads under jemalloc, pass cap 30, 3 h 4 min, peak 40.6 GB: 73,161 after pass 0, 845 after pass 9, 33 after pass 20, 5 from pass 27 to 30, all on M2 at x = 224.6 um beside a VSS strap (one short); none at the strap at x = 235.8 um (runs/run38.rst)
38   cd89363  sign-off decks      -47.73    -1.25     n/a        0         5        finished with ECO=none (setup from the finish stage's extraction); signoff --only drc,lvs,routing,antenna --seed 5 with the project's deck signoff/metal_spacing.drc: drc fails on 13 M2.S.4-5 gaps over the whole die and nothing beyond stock in the kit's deck (81 windows), lvs on the M2 short, routing open on the 5 (runs/run38_decks.txt)
39   66051b0  ECO round, grt      -9.9      -0.092    -0.1       0         n/a      run 38's first route with the flow's ECO round (12 threads): repair to -9.3 ps and +5.0 ps by the resizer's view (186 cells resized, 425 hold buffers), every net routed globally again (926 s)
39   66051b0  ECO round, routed   -38.6     -0.707    -2.8       0         0        every net routed again at 12 threads under jemalloc: 74,979 after pass 0, 528 after pass 9, 4 after pass 20, none after pass 21 (2 h 51 min, peak 40.5 GB); 1,390,904 um (runs/run39.rst)
39   a530dcc  sign-off            -38.6     -0.707    -2.8       0         0        signoff in three parts, no single verdict: 24 groups pass, goals not judged (bench in another part); routing and lvs pass, drc open on 18 M2.S.4-5 gaps over the whole die (signoff/metal_spacing.drc), slack and electrical open; clock report fails on clk_core insertion (354.4 ps) and skew (runs/run39.rst)
===  =======  ==================  ========  ========  =========  ========  =======  ======================================================================

RTL freeze: the RTL is frozen from the commit that adds ``run11.rst`` (run 11's
RTL, see that record). Later RTL changes name their reason in the commit message.

Records:

- ``trial_place.rst``: run 1, the trial netlist at full size through
  detailed placement (cell count, floorplan, timing per clock pair).

- ``run3_place.rst``: runs 2 and 3, the three-stage tracker lookup through
  placement (32 scan chains, the failing path families and their RTL fixes).

- ``run4.rst``: run 4, placement after the RTL fixes of run 3, the first clock
  tree, three stopped attempts at timing repair, and routing.

- ``run5.rst``: run 5, early clock gate enables and the divider flops last in
  their chains, through the clock tree.

- ``run6.rst``: run 6, run 5's netlist through global routing with new layer
  adjustments, the first detailed routing pass, clock tree trials and a hold
  repair trial.

- ``run7.rst``: run 7, the four-stage tracker lookup, the link path fixes,
  the new clock tree settings and the scan lockup latches, through the clock
  tree.

- ``run7_route.rst``: run 7 through one detailed routing pass, finishing and
  the first full ``make signoff``.

- ``cts_study.rst``: clock tree trials on run 7's placement (clock gates
  copied by location).

- ``run8.rst``: run 8, the registered tracker broadcasts and the data pick
  change through placement, and the clock tree with setup and hold repair.

- ``run9.rst``: run 9, copies of the write stage's park and conflict
  registers, through placement, and the clock tree that could not be
  legalized.

- ``run11.rst``: runs 11 and 12, the select stage rework through the clock
  tree and global routing, the first R37 fixes placed and reverted, and the
  RTL freeze.

- ``run14_place.rst``: run 14, the fixes of design review R37 with the snoop
  buffer's head register, three placements, the select stage's loop across the
  core, and the third placement reverted.

- ``run13.rst``: run 13, the frozen RTL from a clean build, global routing with
  every track of M4 and M6, one detailed routing pass and the full sign-off
  run; and run 15, the line queue placement region that the placer could not
  converge.

- ``run20_place.rst``: run 20, the front buffer placed with the setup repair,
  through the clock tree and global routing.

- ``run19.rst``: run 19, setup repair after detailed placement, the M8
  straps and the power grid study, run 17's overflow traced to its
  placement, and the run through the tree, routing and sign-off.

- ``run17.rst``: run 17, the CI placement of the R38 sequencer and the doubled
  M7 straps through the clock tree, whose legalization needed a second pass.

- ``run18_place.rst``: run 18, the front buffer ahead of select (design review
  R37) through placement, three further placements and a placement region,
  and the RTL reverted to the first placement's.

- ``run26.rst``: run 26, the throughput RTL with the area recovered from the
  rest of the RTL, and the designed clk_core tree, up to global routing.

- ``run32.rst``: run 32, run 31 built again from a clean checkout, and its
  detailed routing, where the markers left the adjusted box for the rest of
  the same column (``run32_violations.png`` and ``.txt``).

- ``run30.rst``: run 30, detailed routing from the resistance-aware global
  route, the box of the tracker's way 0 where it slowed (``run30_violations.png``
  and ``.txt``), and a global route with less capacity in that box (run 31).

- ``run28.rst``: run 28, the clock trunk at minimum width, global routing and
  its repair with capacity held back, and detailed routing down to one
  violation.

- ``run27.rst``: run 27, run 26's tree routed with capacity held back on the
  horizontal layers, and the rect-only markers of the double-width clock
  trunk nets that stopped its detailed routing (``run27_violations.png`` and
  ``.txt``).

- ``run25.rst``: run 25, two layout trials on run 24's netlist and the wires
  they moved, two lower power grids against the IR drop limit, the router's
  memory against its threads, and a route continued from run 24's wires.

- ``run24.rst``: run 24, the map of run 21's router violations, single M5
  straps, smaller clock gate clusters, the divider flops off the chains' ends,
  five detailed routing passes and the full sign-off run, and the wires across
  the core traced to the tracker's one-hot vectors and gathers.

- ``run21.rst``: run 21, run 20's tree repaired with global routing
  parasitics, four detailed routing passes, the full sign-off run and the
  hand-off views, and the clock gates' net that the routing slowed.

- ``run33.rst``: run 33, the RTL with design review R48 to R52 through
  detailed routing and the ECO rounds, run 34's global routing with more M2
  held back along the tracker's column, and the scan clock chain.

- ``run38.rst``: run 38, every M5 strap centre on an M3 track after run
  37's M3.S.1 fault at a channel strap, through a first detailed route, and
  the whole-die spacing measurement of its GDS, and the sign-off decks of
  that route.

- ``run39.rst``: run 39, run 38's route after the flow's ECO round, routed
  with no router violation, and its sign-off.

- ``run10.rst``: run 10, the clock tree built from its three roots only, the
  divided roots delayed to meet ``clk_core``, hold repair with the hold
  buffers, one detailed routing pass and the full sign-off run.

``signoff.csv`` holds the sign-off figures of run 13, written by ``signoff run
--record`` on run 13's build (commit a507fc4), with run 21's routing figures
(``--record --only routing``, flow of 9855297), and the setup and hold slack and
the bench figures of run 24 (``signoff run --record --only slack`` and ``--only
bench`` on run 24's build and RTL, flow of 2229be7 and RTL of 17c5438). Later
sign-off runs are held to within 2% of them.

Excerpts and pictures: ``trial_place_timing.txt`` (timing per clock pair
and the worst path of run 1), ``run3_place_timing.txt``,
``run4_place_timing.txt``, ``run5_place_timing.txt`` and
``run7_place_timing.txt``, ``run8_place_timing.txt`` and
``run9_place_timing.txt``, ``run10_place_timing.txt`` and ``run11_place_timing.txt`` (timing per clock pair, and ``run14_place_timing.txt`` per capture clock, and from run 7 on the failing
path families), ``run10_signoff.txt`` and ``run10_path_classes.rst`` (run 10's sign-off), ``run13_signoff.txt`` and ``run13_path_classes.rst`` (run 13's sign-off), ``run19_signoff.txt``, ``run19_path_classes.rst`` and ``run19_place_timing.txt`` (run 19), ``run20_place_timing.txt`` (run 20), ``run21_signoff.txt``, ``run21_path_classes.rst`` and ``run21_route_timing.txt`` (run 21's sign-off, worst routed paths and global routing usage), ``run21_violations.png`` and ``.txt`` (run 21's router violations mapped), ``run24_signoff.txt``, ``run24_path_classes.rst``, ``run24_violations.png`` and ``.txt``, ``run24_wire_sources.txt`` and ``run24_route.png`` (run 24), ``run26_violations.png`` and ``.txt`` (run 26's router violations after its sixth pass), ``run7_signoff.txt`` (the first full sign-off run),
``cts_study_clock.txt`` (clock reports of the tree trials), ``run7_clock.txt`` (insertion and skew after run 7's tree),
``run4_scan_shift.txt``, ``run4_divider_phase.txt`` and ``run7_scan_shift.txt``
(own scripts on the netlists of runs 4 and 7), and the layout pictures
``trial_place.png`` (run 1 placed), ``run4_place.png`` (run 4 placed) and
``run7_cts.png`` (run 7 after the clock tree) and ``run7_route.png`` (run 7
routed) and ``run10_route.png`` (run 10 routed), ``run13_route.png`` (run 13 routed), ``run19_place.png`` and ``run19_route.png`` (run 19 placed and routed), ``run20_place.png`` (run 20 placed), ``run21_route.png`` (run 21 routed), drawn by
``scripts/layout_picture.py`` with cells coloured by unit (gates whose names
carry no unit are grey).
