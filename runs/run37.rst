===============================================
Run 37: run 36's flow from synthesis, routed
===============================================

Run 37 builds the block from synthesis with the flow of commit e27fdb2, which
is run 36's flow (the signal layers' capacitance raised by 22%,
flow/layer_rc.tcl) with the detailed route capped at pass 30 and the
``ECO=none`` path through the finish stage. The RTL is that of design review
R48 to R52. The build folder was empty at the start, so every stage ran again:
``make synth grt THREADS=12`` and ``make drt THREADS=14`` under jemalloc.

Synthesis took 4 min 53 s. Placement, the tree and global routing gave run
36's figures to the last digit, so the flow repeats exactly from synthesis on.

=====================================  ==============  ==============
stage (setup at SS / hold at FF, ps)   run 36          run 37
=====================================  ==============  ==============
placed, after the repair               -17.79          -17.79
after the tree                         -6.67 / +4.73   -6.67 / +4.73
global routing, before the repair      -28.45 / -26.18 -28.45 / -26.18
global routing, after the repair       +0.04 / -8.41   +0.04 / -8.41
global routing wire                    1,607,816 um    1,607,816 um
=====================================  ==============  ==============

Hold repair at global routing
=============================

The resizer's hold repair reached -8.4 ps at iteration 20 and stayed there for
430 iterations, putting in 390 buffers that moved neither that endpoint nor
the TNS after iteration 110::

       20 |  0 |   3 | 0 | +0.0% |  -8.407 | -275.839 | u_line_tracker.g_ways[3].g_sets[31].u_entry.beats_wait[0]$_DFF_P_/SI
      450 |  1 | 390 | 0 | +0.2% |  -8.407 |  -12.088 | u_line_tracker.g_ways[3].g_sets[31].u_entry.beats_wait[0]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoint is a scan link inside one tracker entry, ``retry`` QN straight to
``beats_wait[0]`` SI (3.6 fF, 0.6 ps of wire), between two leaves of the tree
whose FF arrivals differ by 45 ps (201.2 ps launch, 246.0 ps capture). Its
setup slack is 857 ps. One HB1xp67 placed in front of the SI pin, in a trial
session on ``5_1_grt.odb``, gives +8.7 ps and 821 ps of setup.
``flow/hold_buffers.tcl`` (commit fc6b5d3) now does this for every pin that the
resizer leaves under the margin, with up to three HB1xp67 while the pin keeps
60 ps of setup slack. On run 37's global route it put one buffer in front of
each of six pins (two scan links, ``snp_addr[8]``, two ``wdata`` bits and one
counter sample) and took hold at FF from -8.41 to +5.00 ps, setup staying at
+0.04 ps. The ECO round calls it after its own hold repair. The repair at
global routing does not, so that run 37's routes stay valid for that round.

Detailed routing
================

Violations after each pass at 14 threads, against run 33:

=====  ===========  ===========
pass   run 33       run 37
=====  ===========  ===========
0      91,158       91,437
1      34,975       33,671
2      34,947       31,740
3      7,486        5,963
4      3,275        2,623
5      1,724        1,726
7      1,004        975
9                   563
12     199          148
14                  98
20     21           16
25     17           15
27                  10
30     5            10
=====  ===========  ===========

Pass 0 took 23 minutes, pass 1 32 minutes and pass 2 about 30 (peak 40.6 GB,
with a 32 GB swap file on the machine, unused).

From pass 12 on each pass took five to twelve minutes, partly because the CI
steps of a clean clone ran beside it at 6 threads for 35 minutes. The route
ended at its cap after 4 h 18 min with 10 violations, which it had from pass 27
on, and wrote ``5_2_drt.odb``. Placement and global routing repeated run 36
exactly. Whether the detailed route repeats at 14 threads has not been checked.

Sign-off of the first route
===========================

The first route was finished as it is, without the ECO round, by ``make route
ECO=none`` and ``make finish ECO=none`` (the first ``make finish`` was given
no ``ECO=none``, so its stage sum changed and it started the ECO round, which
was stopped; commit b32eb38 documents the trap). ``signoff run -j 5`` then
judged 6_final beside the ECO round's detailed route in 2 h 6 min
(runs/run37_signoff.txt). Its verdict is SIGNOFF FAIL: 20 groups passed,
gatesim, rtl, lvs, slack and record failed, and routing, electrical and goals
stayed open on their pending rows.

=================  ========================================================
group              run 37, first route
=================  ========================================================
passed             size, placement, structure, grid, design, crossings,
                   equiv, parasitics, corners, coverage, macros, bench,
                   power, ir, exceptions, clocks, constrained, sdc, drc,
                   mutants (frozen and antenna not applicable)
slack              setup SS -59.9 ps (104 endpoints, TNS -1.19 ns);
                   hold func FF -14.7 ps (8), TT -5.0 ps (1); hold shift
                   SS -18.9 ps (139), FF -15.7 ps (217), TT -12.9 ps (172)
electrical         slew 99 / 65 / 63 pins at SS / TT / FF, worst 362.5 ps
                   against 320
routing, lvs       the router's 10 violations, two of them shorts
gatesim            every bench run passes on both netlists; the pending
                   row of ``test=reset_core`` is stale and was removed
rtl                ``ltx_req_valid`` and 155 registers differ from the RTL
                   (128 of them the leader bits of the 64 tracker entries
                   at positions 191 to 254), 10,833 RTL registers without
                   a partner, 52 tag macro inputs unmatched
goals              every rate 32.0, mixed page streams on 12 seeds included;
                   packed 128 B descriptors 22.787
record             runs/signoff.csv holds the figures of run 24 and its RTL
=================  ========================================================

The rtl group compares the final netlist with the RTL. The equiv group, which
compares it with the synthesized netlist, passes, so the difference lies
between the RTL and synthesis, and the bench passes on both netlists. Run 24
passed this group on RTL before design review R39, and no later run reached
its result. The cause has not been traced.

Against run 33 the worst setup slack halved (-124.7 to -59.9 ps) and the
failing endpoints fell from 726 to 104 (TNS -22.1 to -1.19 ns), which is the
raised layer capacitance at work. Slew misses at SS fell from 196 to 99 pins.
The worst setup path is the broadcast of ``s3_wait[0]`` to the tracker
entries::

    17   45.2098    0.0934    0.1144    0.5042 v place39109/Y (BUFx5_ASAP7_75t_L)
    27   47.3459    0.0327    0.1544    0.6586 v place39108/Y (BUFx10_ASAP7_75t_L)
     1    0.7310    0.0247    0.2093    0.8679 v _158955_/Y (AND2x2_ASAP7_75t_R)
                                       -0.0599   slack (VIOLATED)

The worst func hold path is the scan link that the resizer could not move at
global routing (``retry`` QN to ``beats_wait[0]`` SI, -14.7 ps at FF).

Shift hold moved from inside clk_core (run 33) to the inputs. In shift the
port budgets count from the mean arrival of clk_core over every register, and
that mean lies at a clk_dp register (257 ps at SS). The scan clock chain that
the tree step now builds and the clk_dq tree's delay buffers put the clk_dq
registers at 346 ps, so an input with 0 ps of external hold delay reaches them
too early::

    0.2569 ^ input external delay    (reference u_wdata_intake.wr_data[123] CLK)
    0.3399 v u_cpl_queue.cpl_valid$_SDFF_PP0_/D
    0.3458 ^ u_cpl_queue.cpl_valid$_SDFF_PP0_/CLK
   -0.0189   slack (VIOLATED)

Only the ECO round's shift pass adds hold buffers in shift, and the flow does
not run it.

The project's own scripts ran on the same database: the four-state reset check
(11 control outputs known from 32 cycles after release), the divider phase (3 x
16 trials), the scan shift (40 chains, 18,994 flops) and the path-class table
(49 classes, runs/run37_path_classes.rst) passed. The clock report failed on
clk_core skew alone (290.5 ps at SS over every sink, 52.3 ps without the
divider flops and lockup latches at the root); insertion is 317.8, 330.9 and
381.3 ps for clk_core, clk_dp and clk_dq at SS, and SLVT 12.8% of cells. Static
IR drop is 1.96% on VDD and 2.65% on VSS.

ECO round
=========

``make route THREADS=12`` ran the ECO round on a copy of the build folder. Its
repair session read the flow's own extraction of the first route as sign-off
did (setup -59.9 ps at SS, hold -14.7 ps at FF, 102 slew misses), and then:

==========================  ==================================================
step                        result in the resizer's view
==========================  ==================================================
repair_design               no change
repair_timing -setup        +0.006 ps, 161 cells resized (142 to a faster
                            threshold voltage, 19 larger), 6 pin swaps
repair_timing -hold         +5.008 ps at FF with 344 hold buffers
hold_buffers_at_pins        no pin left under the margin
legalization                380 new or resized cells moved, 137 threshold
                            voltage swaps kept in place
global route of every net   setup -7.9 ps (46 endpoints), hold -4.4 ps at FF
                            (3), 22 slew misses, 858 s
==========================  ==================================================

Its detailed route of every net, at 12 threads under jemalloc, took 3 h 12 min
(peak 36.7 GB) and ended at the cap of 30 passes with 2 violations, both
beside the first route's spot (an M3 spacing to VSS at x = 235.8 um and an M6
spacing to ``clknet_core_column_9`` at x = 235.4 um):

=====  ===========  ===========
pass   first route  ECO round
=====  ===========  ===========
0      91,437       92,864
3      5,963        6,126
5      1,726        1,209
7      975          559
9      563          398
12     148          124
14     98           57
20     16           30
27     10           6
30     10           2
=====  ===========  ===========

The round's own extraction of that route reads setup -23.3 ps at SS (72
endpoints, TNS -0.63 ns), hold -12.2 ps at FF (14 endpoints) and 52 slew
misses. The repair had reached +0.006 and +5.0 ps in the resizer's view, and
global routing read -7.9 and -4.4 ps, so routing every net again gave back
much of what the repair won, as the first route had lost 60 ps against its
global route. A repair that ends near zero therefore has to be followed by a
route of the changed nets alone, not of every net.

The whole round rests on 775 changed nets, so a route of those nets alone was
tried on a third copy of the build folder. The repair repeated exactly (the
same 380 cells). With ``global_route -start_incremental`` ahead of the repair
and ``-end_incremental`` after the legalization, the global router routed 720
of the 775 nets (6,962 um) and left the other 55 on their old guides, which
still cover their pins. The wires of the 775 nets were removed and
``detailed_route`` started on the database with the other nets' wires in
place. It did not stay local: at 4 threads it spent 10 minutes on 20% of its
first pass with a peak of 29.6 GB, as a route of every net does, and it was
stopped so that it would not take memory from the round's own route. Run
33's trial of the same kind (commit 9dbc700) had reached 3.1 million
violations at 30% of that pass. A second trial ran the global and the detailed
route in the process of the repair, as one session, and passed 20 GB at the
start of the first pass, so it was stopped too. In both, the router's memory grew as in a route of
every net, although the other nets kept their wires. The
trial's script is not in the flow.

Sign-off after the ECO round
============================

``make finish`` and ``signoff run -j 14`` then ran on the round's route in its
own worktree (runs/run37_eco_signoff.txt), in 1 h 39 min. Its verdict is
SIGNOFF FAIL: 22 groups passed, slack, record and the stale gatesim row
failed, and routing, electrical and goals stayed open.

=================  ========================================================
group              run 37 after the ECO round
=================  ========================================================
passed             size, structure, design, bench, crossings, coverage,
                   equiv, mutants, placement, grid, rtl (7 of 7), power,
                   lvs, drc, parasitics, corners, exceptions, constrained,
                   clocks, sdc, macros, ir (1.94% VDD, 2.65% VSS)
slack              setup SS -23.3 ps (72 endpoints, TNS -0.63 ns); hold
                   func FF -12.2 ps (14), TT met; hold shift SS -14.6 ps
                   (127), FF -16.5 ps (254), TT -13.8 ps (172)
electrical         slew 35 / 10 / 21 pins at SS / TT / FF, worst 420.6 ps
routing            1 M3 spacing between VSS and net36469 at x = 235.8 um
                   (the router's M6 spacing to the clock net is not judged,
                   since the check holds non-default-rule nets to the LEF)
gatesim            every bench run passes on both netlists (the worktree
                   still held the stale pending row)
goals, record      as on the first route
=================  ========================================================

The rtl group passes here in 1,150 s, on a final netlist that, like the first
route's, the equiv group proves equal to the same synthesized netlist. So the
first route's rtl failure was not a difference between its netlist and the
RTL. What made the check fail there was not traced.

The worst setup path starts at ``u_service_pick.pick_member[10]`` and runs
through an OR2x2 and an OA211x2 that each drive about 16 fF of routed wire
(199 and 143 ps). The worst func hold path is again a scan link inside a
tracker entry (``conflict_seen`` to ``kind[0]`` SI). The clock report gives the
first route's figures within 1 ps (clk_core skew 290.5 ps at SS, 53.1 ps
without the root taps; insertion 317.8, 331.4 and 380.6 ps; SLVT 12.9%). The
four-state reset check, the divider phase, the scan shift and the path-class
table (runs/run37_eco_path_classes.rst) pass. In that table func misses only
inside clk_core (setup -23 ps at SS, hold -12 ps at FF on scan links), and
the scan and wdata inputs now meet func hold.

Shift round on the first route
==============================

The ECO round's shift pass (``flow/eco.tcl`` with constraints/shift.sdc and
``ECO_REPAIR=hold``, the clock gates' falling arc read without its condition)
ran on a copy of the first route, to see whether it times what sign-off
times. Its extraction read shift hold at -19.1 ps at SS and -15.3 ps at FF on
225 endpoints, against sign-off's -18.9 and -15.7 ps on 139 and 217, and its
worst endpoint was sign-off's (``cpl_valid`` from ``cpl_ready``). Its repair
put in 577 hold buffers, and flow/hold_buffers.tcl four HB1xp67 in front of
the two scan links that the resizer left under the margin. After its global
route of every net (19 minutes at 3 threads) it read +5.7 ps at SS and -0.5
ps on one endpoint at FF, setup staying above 944 ps. Its effect on func was
not timed, and its database was not routed in detail, since each round still
routes every net again.

A timing session with both modes loaded (``read_sdc -mode`` for func and
shift, ``define_scene`` for each mode and corner), so that one repair could
see both, was tried as well. The timer stopped in ``Search::updateInvalidTns``
at the first slack query after the scenes were defined, and a report of the
shift scene found no paths. It was not followed further.

Not done
========

The shift round and the prune round were not run on the ECO round's route. Why the rtl group failed on the first
route was not traced.
