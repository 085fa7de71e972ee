=============================================
Run 33: the mended RTL laid out, and run 34
=============================================

Run 33 is the flow of commit fd14b61 with the RTL of design review R48 to R52,
built in an empty build folder from synthesis to global routing (``make grt``,
4 threads to the tree, 8 for global routing) and routed in detail (``make drt
THREADS=12``, under jemalloc, pass cap 50). Run 34 tried one more global
routing adjustment on run 33's tree and was stopped.

Synthesis to global routing
===========================

=================================  =====================  =====================
figure                             run 32 (15c70e8)       run 33 (fd14b61)
=================================  =====================  =====================
cell area after synthesis          17,357 um2             17,431 um2
start utilization                  53.4%                  53.6%
after placement and its repair     -4.50 ps               -6.69 ps (TNS -37.6 ps)
after the tree and its repair      -2.12 / +4.66 ps       -0.49 / +4.83 ps
hold buffers at the tree           not recorded           3,568
global routing before its repair   -30.05 / -17.21 ps     -20.65 / -4.46 ps
global routing after its repair    +0.22 / +0.08 ps       +0.04 / +1.25 ps
hold buffers at global routing     443                    446
wire length, overflow              1,646,756 um, 0        1,568,435 um, 0
extra iterations against overflow  not recorded           8
=================================  =====================  =====================

Stage times: synthesis 6 min, global placement 9 min, resizing 4 min, detailed
placement with the setup repair 5 min, clock tree 15 min (4 threads), global
routing with its repair 27 min (8 threads). The setup and hold figures are the
flow's own, at the slow and fast corner.

Detailed routing
================

Violations after each pass, against run 32 (run 31's global route of the RTL
before R48 to R52, 10 threads), with the pass time at 12 threads:

=====  ===========  ===========  ==============
pass   run 32       run 33       run 33 minutes
=====  ===========  ===========  ==============
0      95,071       91,158       25
1      37,234       34,975       20
2      37,804       34,947       about 25
3      8,611        7,486
4      4,385        3,275
5      2,914        1,724
7      1,955        1,004
10     780          385
12     384          199
15                  74
20                  21
25                  17
30                  5
35                  3
43                  1
49                  1
=====  ===========  ===========  ==============

Run 32 was stopped in pass 13 by the end of its session, so it has no routed
database. Run 33 ended at the cap after 3 h 15 min (peak 39.5 GB, in the first
passes) with one violation, an M3 spacing between ``net34223`` and a VDD shape
at x = 240.6 um, y = 54.8 um, which it had from pass 43 on. The routed wire
is 1,355,778 um with 1,761,350 vias. From pass 29 on, each pass took one to six
minutes.

The violation map after pass 5 (``run33_violations.png`` and ``.txt``, from
``scripts/violation_map.py`` on the pass-5 report) no longer has run 32's
column at x = 220 to 248 um. The markers lie in a few small groups at x = 120,
160 to 180, 200 to 225 and 235 to 245 um::

    VIOLATION_MAP run33_violations5.png 1200x481, 1724 violations in run33_drc5.rpt
    within 0.45 um of an M5 power strap (68 straps, 21% of the core's width): 745 (43%)
    by 20 um band of x: 40:1 80:9 100:8 120:206 140:10 160:455 180:12 200:507 220:324 240:192
    cell density: 0.48 in the 25 tiles of 2.7 um with 20 or more violations, 0.58 in the 3913 placed tiles with none

Run 34: more M2 held back along the column
==========================================

Run 32's route guides (``route.guide``, each net counted once per global
routing cell row) show why the column at x = 220 to 248 um was slow. Where it
crosses x = 230 um the M2 guides take 0.73 to 0.96 of the tracks from y = 0 to
65 um, and 0.86 to 0.96 where the markers of pass 10 lay, against 0.47 to 0.73
in the adjusted box above and 0.53 to 0.87 at x = 150 um. M4 and M6 there are at
0.8 to 0.95 as well. The cells are not denser there: 15.2 to 16.5 signal pins
per um2 at x = 220 to 250 um against 16 to 17.9 at x = 10 to 100 um, which
routed clean. The lookup pipeline, the merge unit and the link receiver sit
east of x = 225 um and the tracker's 256 entries spread west of it, so every
broadcast and gather of the entries crosses there.

Run 34 copied run 33's tree and held back 25% of M2 (instead of 15%) in
x = 215 to 250 um, y = 1 to 66 um. Global routing had no spare horizontal
capacity to send those wires to: after 28 of its 30 extra iterations against
overflow (run 33 needed 8) it was still running, 40 minutes in at 4 threads,
and it was stopped to leave memory to run 33's detailed routing. The change was
not kept.

Scan clock delay
================

In shift the clock muxes pass ``clk_core`` from their scan inputs and skip the
divider flops' clock-to-output, so the divided clocks arrive early. Measured on
run 33's tree with placement parasitics and the flow's clock wire (M5), at the
fast corner:

========================================  ==============  ==============
figure                                    without chain   with chain
========================================  ==============  ==============
clk_dp mean arrival, func / scan input    190.8 / 157.8   190.3 / 191.8
clk_dq mean arrival, func / scan input    191.4 / 158.6   190.8 / 192.6
shift hold at FF                          -27.1 ps (740)  -7.5 ps (59)
shift hold at SS                          +6.0 ps (0)     -12.5 ps (127)
func hold at FF, this probe               -1.92 ps        -1.92 ps
========================================  ==============  ==============

The chain is four BUFx2 between the divider root and both scan inputs
(``flow/scan_clock_delay.tcl``). The hold figures are before any shift repair.
Without the chain the worst shift endpoints are the retire counter and the
line queue's records behind the splitter; with it they are the ``wdata_`` inputs
into the intake's registers, whose shift budget counts from ``clk_core``'s mean
arrival while the registers now see ``clk_dp`` as in func. The same chain was tried
once before, on run 26's placement (b2da325, runs table), and was not kept
because it left the ``wdata_`` inputs 56.4 ps short at SS, when the flow had
no shift round to repair them. The first ECO round adds the chain to run 33,
whose tree has none, and the shift round then repairs those input paths. Run 35
builds it in the tree step (d845382) on run 33's placement: four buffers, 1.6
ps left, and the same slack after the tree as run 33 (-0.49 / +4.83 ps) and
nearly the same at global routing (+0.21 / +0.68 ps, 443 hold buffers,
1,567,959 um).

What was not done
=================

The ECO rounds of commit 5eb4e72 (``make route THREADS=12``) started on the
routed database. Extracted, it read -124.7 ps setup at SS (TNS -22.1 ns, 725
endpoints), -1.6 ps hold at FF (3 endpoints) and 196 slew violations before
the first round, against +0.04 ps setup at global routing. The first round
added the scan clock chain (four BUFx2, -1.2 ps left), and its repair took
setup to -15.4 ps by the resizer's own view (2,577 cells resized, 2,369 of them
to a faster threshold voltage) and added 240 hold buffers. Its detailed route
of the 1,121 changed nets then ran out of memory: the round keeps the C
library's allocator, and the router's first pass over the whole core grew past
28.7 GB beside the 5.1 GB that the round's timing data held, on a 47 GB
machine, and the kernel stopped it. The rounds were started again with the
whole ``make route`` under jemalloc, which the global route of the ECO round
had crashed under on run 24's database. This time the round crashed after its
slew repair, in the database's check whether the design is routed::

    Signal 11 received
     3# odb::dbNet::getSignalWireCount(unsigned int&, unsigned int&)
     4# odb::dbBlock::designIsRouted(bool)

A third attempt runs on the C library's allocator with two arenas and large
blocks mapped and trimmed early (``MALLOC_ARENA_MAX=2``,
``MALLOC_MMAP_THRESHOLD_`` and ``MALLOC_TRIM_THRESHOLD_`` at 128 kB, set on the
command line, not in the flow). It was in its detailed route, at 5.3 GB before
the router's first pass, when this record was written. So run 33 has no database after its ECO rounds yet, and
no finish, extraction, sign-off, clock report or path-class table has run on
it. The worst path of the routed database (``report_checks`` on 5_2_drt.odb with
the first attempt's SPEF, func at SS) runs from the lookup's
``s3_set_hot[234]`` through three placement buffers to an ``INVx2`` that drives
38.4 fF of routed wire to five entries, with a 305 ps slew out of it (188 ps of
delay, and 85 ps in the gate after it), and then through the gathers into
``u_merge.dropped``::

    5   38.4  305.1  187.9  703.3 ^ _139419_/Y (INVx2_ASAP7_75t_R)
    1    0.6   70.2   85.4  788.7 v _151374_/Y (AOI221x1_ASAP7_75t_R)
                            -124.7   slack (VIOLATED)

The next 40 endpoints are the merge unit's flags, the partial-first copies,
the data pick's members, ``u_link_tx.rd_slot`` and the entries' phase flops,
down to -72 ps. These are slew and drive misses on the long broadcast nets,
which the ECO round's repair sizes up, rather than misses of the tree.

The one router violation left is the same kind as run 28's (an M3 spacing to
a VDD shape beside an M5 strap), and the router spent its last eight passes on
it.

The ECO round's detailed route runs the router's first pass over the whole
core, as the flow's own detailed route does, so it needs the same 40 GB on top
of the round's timing session. The next step is to run it in a process of its
own under jemalloc, between a timing session that repairs and one that
extracts and reports.
