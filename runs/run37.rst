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

Not done
========

The route was not extracted, and the ECO round, the finish stage and the
sign-off of run 37 have not run, so it has no routed timing yet. The hold buffers of
``flow/hold_buffers.tcl`` were tried on the global route only, in a session
that was not written back.
