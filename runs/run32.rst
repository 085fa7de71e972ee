========================================================================
Run 32: run 31 built again from a clean checkout, and its detailed route
========================================================================

Run 32 is the flow of commit 15c70e8 (RTL of run 26) built from synthesis to
global routing in an empty build folder on a new machine (``make grt
THREADS=8``, 2 h 08 min), then routed in detail (``make drt THREADS=10``, under
jemalloc, pass cap 50). Its purpose was to judge the region adjustment of run
31 (45% of M2 and 35% of M3 and M4 held back in the box of the tracker's way 0
gathers, ``flow/global_route.tcl``) at detailed routing.

Rebuild
=======

The rebuild repeats the earlier runs' figures exactly, so the flow is
deterministic from a clean checkout at these thread counts:

=========================================  ============================  ============================
figure                                     earlier run                   run 32
=========================================  ============================  ============================
tree stage after its repair, setup / hold  -2.12 / +4.66 ps (run 28)     -2.12 / +4.66 ps
global routing before its repair           -30.05 / -17.21 ps (run 31)   -30.05 / -17.21 ps
global routing after its repair            +0.22 / +0.08 ps, 443 hold    +0.22 / +0.08 ps, 443 hold
                                           buffers (run 31)              buffers
wire length, overflow                      1,646,756 um, 0 (run 31)      1,646,756 um, 0
=========================================  ============================  ============================

Stage times at 8 threads: synthesis 7 min, floorplan 4 min, global placement
with scan stitching 18 min, resizing 6 min, detailed placement with the setup repair 12 min (-4.50
ps after it), clock tree 21 min, global routing with its repair 60 min.

Detailed routing
================

Violations after each pass, against run 30 (the same tree, global routing
without the box's adjustment, 14 threads) and run 28 (the same tree, global
routing without resistance-aware layer assignment):

=====  ===========  ===========  ===========  ===================
pass   run 28       run 30       run 32       run 32 pass minutes
=====  ===========  ===========  ===========  ===================
0      100,376      95,454       95,071       37
1      38,097       38,093       37,234       41
2      36,894       39,001       37,804       28
3      6,854        9,051        8,611        19
4      2,753        4,321        4,385        8
5                                2,914        5
6                                2,361        4
7      996          1,822        1,955        3
8                                1,710        4
9                                1,395        5
10     244          744          780          6
11                                478          8
12     59           412          384          9
=====  ===========  ===========  ===========  ===================

The peak memory was 39.7 GB, in pass 1.

The region adjustment emptied the box it was set on: after pass 10 it holds
no marker (run 30: most of its 744). The markers moved south in the same
column instead. ``scripts/violation_map.py`` on the reports after passes 5
and 10 (``run32_violations.png`` is the pass-10 map, ``run32_violations.txt``
both excerpts)::

    after pass 5:  by 20 um band of x: 100:422 ... 200:283 220:1769 240:347
    after pass 10: by 20 um band of x: 100:50 180:1 200:56 220:617 240:56
    within 0.45 um of an M5 power strap: 508 of 780 (65%)

At x = 215 to 250 um the pass-10 markers lie at y = 10 to 50 um (150, 140,
147 and 218 in its four 10 um bands), where run 30 had few. That part of the
column holds 3,859 cells on 457 of its 960 um2 (density 0.48), again with the
tracker's gathers among them (294 ``OA22x2``, 128 ``AND4x1``). So the cause is
not the box alone but the column of pin-dense gather logic at x = 220 to
248 um from y = 10 um up to the macro row, with the M5 strap at x = 229.8 um
through it. Holding back capacity in part of the column sends the through
nets to the rest of it. The next fix to try is at placement, where the gather
cells get room (padding or a lower density in that column), rather than more
global routing adjustment.

The route was still running when this record was written, with 384 violations
after pass 12 (run 30: 412, run 28: 59), so the adjustment does not make the
router converge faster. Whether it ends below run 30's 67 is not known here.

What was not done
=================

No ECO round, filler, final report or sign-off ran on run 32, since it has no
routed database yet. The region adjustment stays in the flow until a
placement fix replaces it, because it does clear the box it covers.
