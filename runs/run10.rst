=============================================================
Run 10: tree roots only, divided roots delayed, hold repaired
=============================================================

Run 10 took commit 417df9a (run 9's RTL with 40 scan ports) through
``make place`` (4 threads) and commit c0efdf2 through ``make cts`` (8 threads).
Before it, the clock tree stage was tried on copies of run 9's placement, which
is where the changes to ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl`` come
from.

Why run 9's tree could not be legalized
=======================================

All 49 cells that run 9's legalization could not place lay in one corner of
the core (x = 55 to 74 um, y = 1 to 13 um), and most of them were tree buffers
below the allocation gates of way 3's tracker entries. The tree builder built
an H-tree of its own below every clock gate copy that ``flow/pre_cts.tcl``
makes, however small::

    [INFO CTS-0010]  Clock net "u_line_tracker.g_ways\[3\].g_sets\[7\].u_entry.alloc_clk" has 2 sinks.
    [INFO CTS-0018]     Created 3 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 2.

Of the 1,001 gated nets, 536 had two registers and only three had more than
19, and each got three ``BUFx24_ASAP7_75t_SL``, about 3,000 in all, most of
them among the tracker entries.

The hook now hands the tree builder the three roots (``-clk_nets clk_core
clk_dp clk_dq``), so a gate copy drives its own group with no buffer below it,
and the groups are at most 16 registers within 24 um.

Trials on run 9's placement
===========================

Each trial rebuilt the tree stage (4 threads) on a copy of run 9's
``3_place.odb``, with setup repair and no hold repair, and was measured with
``scripts/clock_report.tcl`` (placement estimate, clock wires on M5).

===========================================  ===========  ===========  ===========
figure                                       A            B            C
===========================================  ===========  ===========  ===========
gate copies                                  1,016        1,204        1,204
gate groups, registers at most               32           16           16
gate cell                                    ICGx2        ICGx2        x1, x2, x4
tree buffers                                 567          578          578
cells legalization could not place           0            0            0
clk_core latest sink, SS (ps)                385.3        377.2        370.0
clk_core skew, SS / FF (ps)                  100.3/80.6   89.5/69.3    90.1/74.5
clk_dp / clk_dq latest sink, SS (ps)         389.6/330.5  389.9/318.6  389.9/309.5
setup WNS after repair (ps)                  -101.5       -107.4       -114.5
===========================================  ===========  ===========  ===========

C sized each gate by its group (ICGx1 up to 4 registers, ICGx4 above 10), which
moved the latest sink by 7 ps and the skew not at all, so B is the flow now.
The skew comes from the gates themselves: a copy with two registers reaches
them about 35 ps before one with sixteen, and the tree builder does not see
past a gate.

Hold
====

On B's tree, at the fast corner with both corners loaded as the flow has them,
6,266 endpoints missed hold and 16,209 had less than 20 ps. Three quarters of
the near misses are scan links::

    HOLD fast slack<0:  SI 3440 other 2826
    HOLD fast slack<20: SI 12506 other 3703

A scan link between registers of two different branches loses most of a
flop's clock-to-output to the 5% derate on about 230 ps of fast-corner
insertion, so nearly every link was within 20 ps. We tried reordering each
chain into steps of falling clock arrival: the scan inputs under 0 ps fell to
1,821, but the chains' wire grew from 84 to 193 mm and setup fell from -107
to -210 ps, because the scan wires load the functional outputs. That was
dropped.

The other misses were mostly real crossings. In a session with only the fast
corner loaded, ``clk_dq`` reached the line splitter 100 to 120 ps before
``clk_core`` reached the line queue, and the splitter's registers missed hold
into the line queue by 68 ps::

    142.0 ^ u_line_splitter.line_addr[21]$_DFF_P_/CLK
    260.4 ^ u_line_tracker.u_line_queue.g_entry[7].record[21]$_DFF_P_/CLK
    -68.3   slack (VIOLATED)

``flow/post_cts.tcl`` now adds ``BUFx2_ASAP7_75t_SL`` cells at each divided
clock's root until its mean arrival at the fast corner is within 10 ps of
``clk_core``'s, and then repairs hold with the hold buffers freed for that
step (the platform bars ``HB*``) and a margin of 5 ps. On B's tree that repair
found 7,629 endpoints and inserted 8,209 cells (8,127 ``HB4xp67``), the design
legalized, and the worst hold slack became +4.0 ps with setup unchanged.

Run 10
======

=================================  ==============  ==============
figure                             run 9           run 10
=================================  ==============  ==============
cells after synthesis              98,519          98,527
design area after placement (um2)  19,010          19,205 (56%)
scan chains                        32, 375 to 598  40, 375 to 469
clk_core WNS placed (ps)           -321.6          -195.1
failing clk_core endpoints placed  449             761
clk_core TNS placed (ns)           -36.7           -41.1
clock tree                         DPL-0036        legalized
gate copies                        1,016           1,249
tree buffers                       about 3,500     about 570
delay cells at the divided roots   none            dp 0, dq 6
hold endpoints repaired            none            5,824 (5,129 cells)
setup WNS after the tree (ps)      none            -66.0
setup TNS after the tree (ns)      none            -10.5
hold WNS after the tree (ps)       none            +3.7
=================================  ==============  ==============

The placed figures are from ``flow/report_clock_pairs.tcl``
(``run10_place_timing.txt``); the RTL is run 9's, so the 126 ps between the
two placements is the placer's spread on the select stage, whose first
register is now ``s1_set`` rather than ``s1_op``. After the tree the slack
figures are the flow's (both corners, placement parasitics).

The clock report on run 10's tree (placement estimate, clock wires on M5)::

    SS  clk_core 14993 sinks, insertion min 286.8 mean 334.4 max 393.6 ps
    SS  clk_dp     759 sinks, insertion min 314.0 mean 345.9 max 393.5 ps
    SS  clk_dq    2648 sinks, insertion min 368.0 mean 390.0 max 409.1 ps
    FF  clk_core 14993 sinks, insertion min 198.6 mean 235.1 max 289.2 ps
    FF  clk_dq    2648 sinks, insertion min 215.8 mean 230.0 max 243.2 ps

``clk_core`` misses its limits (393.6 ps against 350, skew 106.8 ps against
80 at SS), and the divided clocks meet theirs. The delay at the ``clk_dq`` root
brings its fast-corner mean to 230.0 ps against ``clk_core``'s 235.1.

Routing and sign-off
====================

Global routing ended with no overflow and read M2 at 60.7%, M4 at 55.5% and
M7 at 9.1% of their capacity. With placement parasitics gone, setup fell to
-304.8 ps (TNS -69.4 ns) and hold to -78.1 ps at global routing, with 763
pins over the slew limit; no repair ran there.

The first detailed routing pass took 27.5 minutes at 12 threads (run 7: 84)
and left 142,265 violations (run 7: 194,198)::

    [INFO DRT-0199]   Number of violations = 142265.
    Short                0  19538   1237   6396    146   6868    110    726 ...
    eolKeepOut           0  32793      0  11095      0  11561      0   1277 ...

Finishing found both supply nets in one piece (``PSM-0040``), so the divider
cells' row orientation (19beeff) holds, and the flow's own drop analysis read
34.8 mV on VDD and 41.1 mV on VSS. ``make signoff`` then ran the full
``signoff run`` (about 35 minutes at 10 threads) and the project's scripts::

    SIGNOFF OPEN aqaba_wpa (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Structure, crossings and grid pass for the first time, with the TXID and
snoop opcode entries and without the shift-mode reset entry. Against run 7:

==============================  ===================  ===================
sign-off figure                 run 7                run 10
==============================  ===================  ===================
setup, func SS (ps)             -539.9 (1,687 ep)    -416.2 (2,068 ep)
setup, func TT (ps)             -158.7               -84.6 (73 ep)
hold, func FF (ps)              -197.9               -92.1 (595 ep)
hold, func SS (ps)              -189.1               -61.9 (24 ep)
hold, shift FF (ps)             n/a                  -92.1 (616 ep)
hold, shift SS (ps)             -599.8               -61.9
router violations (sign-off)    110,789              106,969
DRC markers                     5,823                4,465
LVS shorts                      3,156                3,590
IR drop                         not computed         5.10% (VSS), 4.64% (VDD)
clock slew (ps)                 311                  73.6
port register skew, SS (ps)     467.6                291.6
slew pins over, SS              1,966                2,497
power, TT (mW)                  139.3                143.9
==============================  ===================  ===================

The worst hold paths are scan links inside the tracker (for example
``g_sets[43].u_entry.leader[1]`` into ``g_sets[38].u_entry.leader[0]/SI``),
which met with 5 ps of margin at placement and lost it to the routed clock
wires. The port register skew is the lockup latch at the end of the chains
through the divider flops, which sits on the ``clk_core`` root on purpose
(18 ps against a mean of 310 ps). The DRC markers are mostly M4 spacing and
M4 bends near the south edge, and most of sign-off's routing count is
via-to-strap spacing (V2 to V4 against VDD) and shorts. Excerpts are in
``run10_signoff.txt``, and the routed picture is ``run10_route.png``.

The project's scripts in ``make signoff``::

    XCHECK PASS 11 control outputs, cycles 32 to 232 after release, all known
    DIVIDER_PHASE PASS 8 start states, both dividers restart on one clk_core edge with periods 2 and 4
    SCAN_SHIFT PASS 40 chains, 18376 flops, 96 or more bits through each
    SS  clk_core 14993 sinks, insertion min 276.3 mean 333.5 max 416.3 ps
    SS  clk_dp     759 sinks, insertion min 307.9 mean 348.8 max 419.1 ps
    SS  clk_dq    2648 sinks, insertion min 355.7 mean 384.0 max 407.8 ps
    FF  clk_core 14993 sinks, insertion min 191.0 mean 236.9 max 318.0 ps
    CLOCK_REPORT FAIL
    PATH_CLASSES PASS 24 classes

With the extracted parasitics of the dirty route, ``clk_core`` reads 416.3 ps
and 140.0 ps of skew at SS, and ``clk_dp`` 111.2 ps of skew, against 393.6 and
79.5 ps from the placement estimate; the router's shorts load the clock nets
as well. The path-class table (``run10_path_classes.rst``, generated) has
setup misses only inside ``clk_core`` (-416 ps at SS) and hold misses inside
each clock (core -92, dp -36, dq -23 ps at FF) and at the ``cpl`` and
``wdata`` inputs (-13 and -1 ps); every crossing meets both checks at both
corners.

What was not done
=================

Routing was not run beyond its first pass, so the slack, DRC, LVS and routing
figures describe an unfinished layout. No repair ran after global routing or
on the routed database. The sign-off run was not recorded in
``runs/signoff.csv``.
