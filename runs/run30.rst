=====================================================================
Run 30: detailed routing from the resistance-aware global route
=====================================================================

Run 30 routes run 29's global route in detail: run 26's placement (RTL of
dfc7a62), run 28's tree, and global routing with resistance-aware layer
assignment, +0.43 ps setup and +0.08 ps hold after the repair there
(runs/run28.rst). The router ran at 14 threads under jemalloc with the pass cap
of 50 (``flow/config.mk``), from the flow of commit 719fc6a (its checkout
differed from that commit only in a comment of ``flow/config.mk``).

Detailed routing
================

The last column is the clock time by which the pass had ended, as the log was
read every 20 seconds. Run 28 is the same tree without resistance-aware layer
assignment:

=====  ===========  ===========  ====================
pass   run 28       run 30       run 30 pass ended by
=====  ===========  ===========  ====================
0      100,376      95,454       23:04
1      38,097       38,093       23:27
2      36,894       39,001       23:46
3      6,854        9,051        00:00
4      2,753        4,321        00:07
7      996          1,822        00:18
10     244          744          00:34
12     59           412          00:49
15     23           159          01:16
17     11           659          01:32
20     7            128          02:04
22     1            67           02:28
23     1            67           03:18
=====  ===========  ===========  ====================

The first passes clear about as much as run 28's, but from pass 4 on the
count falls more slowly, and from pass 10 on most of what is left lies in one
box. After pass 10, 593 of the 744 markers lie at x = 220 to 240 um, and after
pass 20, 121 of 128 (``run30_violations.png`` and ``run30_violations.txt``),
mostly M2 end-of-line keep-out, spacing and shorts::

    by 20 um band of x: 200:1 220:121 240:6
    within 0.45 um of an M5 power strap (68 straps, 21% of the core's width): 72 (56%)

The box is x = 222 to 248 um, y = 66 to 84 um, just below the 12 um gap
between the last buffer macro (slice 7, east edge at x = 228.0 um) and the tag
macro of way 0 (x = 240.3 um, south edge at y = 91.8 um). Its middle (x = 222
to 246 um, y = 70 to 83 um) holds 1,391 cells on 167.5 of its 312 um2, among
them 251 ``OA22x2`` and 82 ``AND4x1``: the gathers of way 0's tracker entries.
The cell density of the tiles with 20 or more markers (0.49) is below that of
the tiles without any (0.58), so the cells are not crowded, but their pins are,
and 402 nets only pass through the box on their way elsewhere.
Passes 22 and 23 took 12.2 and 54.7 minutes, most of it with one thread busy
and the others idle (the first 10% of pass 22's work took 11 minutes).

Why resistance-aware layer assignment routes worse here than run 28's global
route was not traced. The placement and tree are the same; the global routes
differ in their layers and in the repair (423 hold buffers against 694).

Pass 23, a guide-tile pass, took 54.7 minutes, mostly at one thread, and left
the same 67 violations, by the router's own table::

    Viol/Layer          M2     M3     V3     M4     V4
    CutSpcTbl            0      0      3      0      1
    EOL                  9      0      0      0      0
    Metal Spacing        2     16      0      0      0
    Short                7      1      0      1      0
    eolKeepOut          27      0      0      0      0

The route was stopped during pass 24, at 03:18, 4 h 34 min after its start, so
run 30 has no routed database, and its ECO rounds, final report and sign-off
did not run. Peak memory was 40.4 GB, in pass 1. The cap of 50 passes does not
bound the run time when one tile holds a pass this long.

Trial at global routing (run 31)
================================

While the router ran, global routing ran again from run 28's tree at 4 threads
with less capacity in that box alone (``set_global_routing_region_adjustment``
in ``flow/global_route.tcl``, 45% of M2 and 35% of M3 and M4 held back there,
against 15%, 10% and 10% elsewhere). It ran twice, with an earlier wording of
the new comment and with the file of commit 5ddc6fa, and wrote the same
database both times (sha1 1a2a315a3ba04185a3ab...):

======================================  ===============  ===============
figure                                  run 29 (30)      run 31
======================================  ===============  ===============
setup before / after the repair (ps)    -27.4 / +0.43    -30.1 / +0.22
hold before / after the repair (ps)     -12.4 / +0.08    -17.2 / +0.08
TNS after the repair (ns)               0                0
hold buffers                            423              443
wire (um)                               1,627,319        1,646,756
nets through the box                    402              310
guides in the box, M2 / M3 / M4         11,488 / 6,664   11,052 / 7,601
                                        / 2,715          / 4,564
guides in the box, M5 / M6 / M7         1,557 / 930      3,395 / 2,056
                                        / 206            / 576
overflow                                0                0
======================================  ===============  ===============

The box's guides move from M2 to M3 to M7, and 92 nets that only crossed it
now go round. Since timing and overflow hold, the region adjustment is in the
flow, and run 31's global route is the start of the next detailed routing.
Whether the router does better with it is not known yet: the wires that leave
M2 in the box still need vias through it.

Not run
=======

Detailed routing from run 31's global route, the ECO rounds, the final
report, sign-off and the own scripts. No RTL changed, so the bench, mutants and
coverage ran only in CI.
