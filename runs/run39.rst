=====================================================
Run 39: run 38 after the ECO round, routed clean
=====================================================

Run 39 is run 38's first route (the flow of cd89363, every M5 strap centre on
an M3 track) given the flow's ECO round: ``make route finish THREADS=12`` with
``ECO=func`` in a copy of run 38's build folder, from its 5_2_drt.odb. It was
then signed off with the configuration of a530dcc, which runs the project's
spacing deck ``signoff/metal_spacing.drc`` over the whole die in the drc group.

ECO round
=========

The round's repair session read the flow's extraction of the first route and
then repaired it:

==========================  ==================================================
step                        result
==========================  ==================================================
before the round            setup -47.7 ps at SS (87 endpoints, TNS -1.25
                            ns), hold -39.1 ps at FF (62), 74 slew misses
repair_design               11 buffers on 9 nets with slew misses
repair_timing -setup        -9.3 ps in the resizer's view, 186 cells resized
                            (162 to a faster threshold voltage), 12 pin swaps
repair_timing -hold         +5.0 ps at FF with 425 hold buffers
legalization                458 new or resized cells, 154 threshold voltage
                            swaps kept in place
global route of every net   setup -9.9 ps at SS (32 endpoints), hold -0.1 ps
                            at FF (1), 13 slew misses, 926 s
==========================  ==================================================

Its detailed route of every net, at 12 threads under jemalloc, took 2 h 51 min
(peak 40.5 GB) and ended with no violation after pass 21, the first route of
this block that the router left clean:

=====  ===========  ==========  ============
pass   run 38       run 39      run 37 ECO
=====  ===========  ==========  ============
0      73,161       74,979      92,864
3      6,908        6,097       6,126
5      2,348        1,688       1,209
9      845          528         398
12     158          79          124
14     97           63          57
20     33           4           30
21                  0
30     5                        2
=====  ===========  ==========  ============

The round's own extraction reads setup -38.6 ps at SS (66 endpoints, TNS -0.71
ns), hold -2.8 ps at FF (3 endpoints) and 18 slew misses. 1,390,904 um of wire,
1,793,016 vias.

The picture runs/run39_route.png is this route, cells coloured by unit.

Sign-off
========

``signoff run`` ran on run 39's 6_final in three parts, beside one another:
the function groups (``--only lock,design,bench,coverage,mutants -j 2``, on
the same RTL, while the round was routing), the decks (``--only
drc,lvs,routing,antenna --seed 5 -j 5``) and every other group (``-j 9``).
The three reports are in runs/run39_signoff.txt.

=================  ========================================================
group              run 39
=================  ========================================================
passed             lock, design, bench, coverage, mutants, size, structure, placement, equivalence, gatesim, grid, the proof against the RTL, macros, crossings, power, ir (1.98% VDD, 2.71% VSS), parasitics, corners, exceptions, clocks, constraints (sdc and constrained), routing and LVS
routing            passes: the router's check finds no violation, and no
                   open or short (run 37 after its round: 1 judged)
lvs                passes (run 38's first route: one M2 short)
drc                open: the kit's deck on 81 of 403 windows (seed 5 draws
                   the window of run 37's M3.S.1 place) finds nothing beyond
                   the rules that stock blocks break; the project's deck
                   over the whole die finds 18 M2.S.4-5 gaps of 26.9 to
                   30.8 nm and counts 14,840 M3.S.2 and 2,232 M3.S.4-5
                   pairs, which it does not report
slack              open: setup -38.6 ps at SS (66 endpoints, TNS -0.71 ns),
                   func hold -2.8 ps at FF (3, scan links), shift hold
                   -25.1 ps at SS (126), -18.6 at TT (139), -15.1 at FF
                   (161), the worst at ``cpl_ready``
electrical         open: 18 pins over the slew limit at SS, 8 at TT, 7 at FF
goals              not judged: this part measured no bench figure (the
                   bench ran in the first part: packed 128 B descriptors
                   22.787 B per core cycle against 32, as on run 37)
record             open: runs/signoff.csv holds run 24's figures
=================  ========================================================

The 18 M2.S.4-5 gaps are pairs of wire ends on neighbouring tracks, offset in
x (26.9 nm at (127.338, 80.829) um at the smallest). The technology LEF gives
the router an end-to-end spacing of 31 nm only between ends that face each
other within 20 nm, so these pairs are legal to it, and no ECO of the
geometry was found: lengthening one end past the other puts the second wire
inside the lengthened end's end-of-line window. They stay listed.

Own scripts
===========

``scripts/clock_report.tcl`` on this route fails: clk_core's insertion is
354.4 ps at SS against its 350 ps limit, and its skew is 326.8 ps over every
sink (the divider flops at the root) and 91.6 ps without them, where run 37
read 317.8 ps and 53.1 ps. The tree was built anew on run 38's floorplan, and its latest sinks were
not traced. clk_dp and clk_dq meet
insertion and skew, and SLVT is 12.7% of the cells (15,925 of 125,797).
``scripts/path_classes.tcl`` passes (49 classes, each with its reason,
runs/run39_path_classes.rst). In func only setup inside clk_core (-39 ps at
SS) and hold inside clk_core (-3 ps at FF) miss, and every crossing meets
setup and hold. ``scripts/scan_shift`` passes (40 chains of 375 to 487 flops,
18,994 in all) and ``scripts/xcheck`` passes (11 control outputs known from
cycle 32 after reset). ``scripts/divider_phase`` passes: in 48 trials, on the synthesized netlist
and on the routed one with SS and FF delays, both dividers restart on one
clk_core edge.
