=======================================================================
Run 24: single M5 straps, gate clusters of 24 um, registered flush end
=======================================================================

Run 24 is built from synthesis at 8 threads on the flow of commit 2229be7 with
the RTL of 17c5438 (the flush end gathered over two cycles). It is the first run
in the outline held from RTL freeze. Against run 21 it changes the lower power
grid, the clustering of the clock gates in the tree, the place of the divider
flops in their scan chains, and the number of detailed routing passes (five
against four).

Where run 21's router violations were
=====================================

``scripts/violation_map.py`` maps the router's markers over cell density, the
macros and the core's M5 straps (``run21_violations.png``, excerpt in
``run21_violations.txt``). The report after run 21's fourth pass holds 30,975
markers (the router counted 38,710)::

    M2   Short                           5373
    M2   Lef58EolKeepOut                 4369
    M4   Lef58EolKeepOut                 3013
    M4   Short                           2308
    within 0.45 um of an M5 power strap (110 straps, 33% of the core's width): 14714 (48%)
    by 20 um band of x: ... 120:3984 140:8319 160:8869 180:3666 200:2968 220:1435 ...
    cell density: 0.47 in the 469 tiles of 2.7 um with 20 or more violations, 0.63 in the 2758 placed tiles with none

Two causes show. First, 80% of the markers lie between x = 120 and 200 um,
below the buffer macros, where the cells are sparser than elsewhere: the
placer has spread them because the wires through that region, not the cells in
it, fill the tracks. A global routing trial on run 21's tree with capacity held
back as the detailed router can use it shows the same region and direction.
After ten extra iterations, with 0.5 on M2 and 0.3 above, 29,927 of 30,185
overflows were horizontal, and with 0.3 on M2 and 0.2 above, 19,390 of 19,479,
all but a few hundred between x = 120 and 220 um. The horizontal layers (M2, M4,
M6) carry the east-west traffic of the tracker and the buffer's read data
(``rd_data`` is the most frequent named net in the overflowing cells there), and
the vertical layers stay under half full. Both trials were stopped after that
report, and the flow's adjustments were kept, since raising them only moves the
overflow between horizontal layers.

Second, the markers gather at the M5 power straps: 48% lie within 0.45 um of
one, a band that covers 33% of the core's width. The kit's grid has a VDD and a
VSS strap side by side every 5.4 um, and each lands a via stack from M2 to M5
on every rail of its net. The stacks' M3 and M4 pads and their end-of-line
keep-outs take the tracks on both sides of the pair.

Power grid
==========

``flow/pdn.tcl`` now places single M5 straps that alternate between VDD and
VSS every 5.4 um, so each net has a strap every 10.8 um and half as many via
stacks stand in the rows, each with free tracks on both sides. A first version
that also thinned the M6 straps left the macro channels and the macros short
of supply, so M6 keeps the kit's pairs, and each macro channel gets one strap
of each net. The grids were compared on run 21's routed database, rebuilt
with ``pdngen`` and solved with the instance power and sources of run 21's
sign-off:

=======================================================  ========  ========
grid (run 21's database and power)                       VDD       VSS
=======================================================  ========  ========
kit's pairs (run 21, as signed off)                      1.63%     1.76%
single M5 and M6 straps every 10.8 um per net            5.89%     2.83%
as above, with channel straps                            3.52%     2.83%
single M5 straps, channel straps, M6 pairs (run 24)      2.09%     1.88%
=======================================================  ========  ========

Clock gates in the tree
=======================

The tree builder clustered the clock gates 16 a buffer within its own default
diameter of 67 um, which gave 100 clusters and the level-3 net of run 21 that
reached eleven of them over 100 um. ``CTS_ARGS`` now asks for 8 a buffer within
24 um. On run 21's placement (trial, not routed) that gave 207 clusters and
clk_core 385.0 ps latest and 77.1 ps of skew at SS with the placement estimate,
against 384.6 and 92.9 ps for run 20's tree.

Scan chain ends
===============

The divider flops are clocked at the root of clk_core. They went last in their
chains behind a lockup latch that drove ``scan_out``, and that latch's port
skew read 303.4 ps in run 21. ``flow/scan_stitch.tcl`` now puts each divider
flop and its latch before the last register of its chain, so every ``scan_out``
is driven by a register on the tree::

    Scan stitch: 40 chains, 18887 flops, 3 synchronizer first stages, 2 divider flops before the last register of their chains, behind lockup latches

Through global routing
======================

==========================================  ===================================  ===================================
figure                                      run 21 (9855297)                     run 24 (2229be7)
==========================================  ===================================  ===================================
start utilization                           52.0%                                51.9%
setup after placement and repair            -2.5 ps (run 20)                     -3.8 ps (TNS -24 ps)
setup / hold after the tree                 +0.3 / +2.7 ps                       -0.8 / +3.7 ps
clk_core latest / skew, SS, estimate        384.6 / 92.9 ps                      390.4 / 80.1 ps
clk_dp latest / skew, SS, estimate          425.7 / 92.0 ps                      442.9 / 125.1 ps
global route, before its repair             -78.7 / -49.8 ps                     -58.9 / -23.8 ps
global route, after its repair              -6.4 / -0.46 ps                      -0.45 / -0.90 ps
global routing time                         281 s                                45 s
usage M2 / M4 / M6 / M7                     60.2 / 49.7 / 43.7 / 3.9%            58.1 / 50.5 / 41.2 / 2.6%
overflow                                    0                                    0
==========================================  ===================================  ===================================

The clock figures are ``scripts/clock_report.tcl`` on each run's tree. The
smaller gate clusters brought clk_core's skew to the limit but not its
insertion, and clk_dp's skew grew. ``flow/post_cts.tcl`` hangs the write clocks
of five buffer macros on one clk_dp leaf net, 74 to 117 um from its buffer,
which is the likely cause; the latest clk_dp sink was not traced in this run.

Detailed routing
================

The first pass left 117,533 violations (run 21: 132,558), with the same pattern
of layers (M2 shorts and end-of-line keep-outs first)::

    [INFO DRT-0199]   Number of violations = 117533.
    Short                0  16678   1066   4640    106   4859     76    325     47   1450     19     18
    eolKeepOut           0  29781      0   8618      0   8310      0    732      0    342      0     42

So the via stacks were a small part of the cause. The larger one is the number
of wires that cross the middle of the core from east to west.
``scripts/wire_sources.py`` counts the global routing guides that cross a
vertical cut on a horizontal layer and traces each long net back to the
register that drives it (``run24_wire_sources.txt``)::

    WIRE_SOURCES 3315 nets, 4209 horizontal track crossings at x = 160.0 um below y = 86.0 um
    crossings by the net's span (um): under 20 1039, 20 to 50 879, 50 to 100 1574, 100 to 200 717
        188 u_line_tracker.done_hot[]
        152 u_line_tracker.answer_hot[]
        139 u_line_tracker.s3_alloc[]
        136 u_line_tracker.s3_set_hot[]
        128 u_line_tracker.entry.phase[]
        123 u_line_tracker.entry.parked

Below the macros the cut has about 5,190 horizontal tracks on M2, M4 and M6
after the power grid (86 um at 25.9, 20.8 and 13.6 tracks per um), so the guides
take about 81% of them, and nets of 50 um or more take more than half of that.
Their sources are the tracker's one-hot vectors, decoded in central registers and
sent to 256 entries spread over the core (``done_hot``, ``answer_hot``,
``s3_alloc``, the set selects ``s1_set_hot`` and ``s3_set_hot``), and the
per-entry state gathered back to central logic (``phase``, ``parked``,
``kind``, ``leader``). For example each ``done_hot`` register drives its entry,
its set's neighbours and the central OR of ``done_hot & entry_parked``, which
pulls all 256 of them to the middle.

A trial RTL (not landed) built the entries as 16 groups of 16, each with its own
copies of the lookup's registers, decoding sets and transaction IDs beside its
entries and selecting the looked-up flags inside the group. It is cycle-exact
(every bench figure unchanged) and cut the bits exchanged between the tracker
and its entry array from 9,897 to 1,740. Built through global routing on run
24's flow, it met setup and hold there (+0.08 ps and +4.4 ps after the repair,
against -0.45 and -0.90 ps), but the crossings barely moved:

==========  ===================  ===================
x (um)      run 24               trial
==========  ===================  ===================
140         4,526                4,464
160         4,209                4,115
180         4,431                4,270
==========  ===================  ===================

The groups of ways 2 and 3 sit west of the cut and the lookup logic east of it,
so every broadcast into them and every gather out of them still crosses, and
about 300 of the long nets at x = 160 um are clock gate enables: each entry's
descriptor and slot registers sit beside their readers in the west and middle,
and the gate copies there take each entry's enable across the core. Moving
those fields into tables beside their readers, written by transaction ID, is
the next step.

The passes took 37, 40, 34, 30 and 18 minutes at 8 threads (2 hours 46 minutes
with pin access, 44.7 GB at the peak), and the count fell faster than in run 21:

=======  ==================  ==================
pass     run 21              run 24
=======  ==================  ==================
0        132,558             117,533
1        73,045              56,311
2        72,995              55,774
3        38,710              21,657
4        not run             12,893
=======  ==================  ==================

The last pass took half the time of the first, so the route was still
converging when the cap of five passes stopped it. ``run24_violations.png``
maps what is left: the middle of the core below the buffer macros is nearly
clean, and two groups remain at x = 95 to 140 um and 200 to 260 um. 46% of the
markers still lie within 0.45 um of an M5 strap, a band of 21% of the core's
width, so each remaining strap still gathers violations at about twice the
average rate::

    VIOLATION_MAP run24_violations.png 1200x481, 12893 violations in 5_route_drc.rpt
    within 0.45 um of an M5 power strap (68 straps, 21% of the core's width): 5934 (46%)
    by 20 um band of x: 60:1 80:569 100:3045 120:1715 140:280 160:649 180:495 200:1234 220:3112 240:1793

Sign-off
========

``make signoff`` read SIGNOFF FAIL with 21 groups passed, failed only record
(the slack moved, and the new rate figures of the bench were not yet in
``runs/signoff.csv``), and open routing, DRC, LVS, slack, clocks, electrical and
goals (``run24_signoff.txt``). The slack and bench figures were then recorded
(``signoff run --record --only slack,bench``). The own scripts: xcheck,
divider_phase, scan_shift and path_classes pass, clock_report fails.

=======================================  ========================  ========================
figure (sign-off, extracted)             run 21 (9855297)          run 24 (2229be7)
=======================================  ========================  ========================
router violations after the last pass    38,710 (four passes)      12,893 (five passes)
as sign-off lists them                   49,268                    12,744
LVS shorts                               991                       884
judged DRC markers (81 windows)          1,256                     153
setup func SS                            -160.9 ps (1,325)         -136.6 ps (1,187)
hold func FF                             -54.5 ps (508)            -11.2 ps (30)
hold shift FF                            -54.5 ps (830)            -31.7 ps (571)
port skew at the scan lockup latch       303.4 ps                  passes
clock pins over 60 ps of slew at TT      59                        6
pins over the slew limit at SS           591                       571
clk_core latest / skew, SS               495.8 / 202.7 ps          418.1 / 101.1 ps
clk_dp latest / skew, SS                 421.5 / 108.7 ps          417.4 / 114.2 ps
clk_dq latest / skew, SS                 407.1 / 46.6 ps           401.1 / 50.5 ps
static IR drop VDD / VSS                 1.63 / 1.76%              1.63 / 2.10%
wire length                              1.456e6 um                1.430e6 um
routed area                              20,711 um2                20,724 um2
=======================================  ========================  ========================

The worst setup path now runs from ``u_link_rx.dat_txid[1]`` into
``u_merge.dropped``, and the flush end is no longer among the worst paths.
The worst of the 30 hold misses at FF in func is a scan link between tracker
entries; in shift the worst is the splitter's line address into a line queue
record.
The new grid's drop at sign-off (1.63% and 2.10%) agrees with the comparison
on run 21's database (2.09% and 1.88%) within 0.5 points, and stays under 3%.

What follows
============

- The route converges but needs more passes: the fifth took 18 minutes. The
  next run lifts the cap. The wires across the middle of the core are the
  lasting cause (above).
- The RTL changes for the failing throughput goals (a third splitter line, 96
  descriptors waiting, an earlier lrx_dat credit, a larger hold table) raise the
  start utilization in the held outline from 51.9% to 56.0% (CI on a clean
  clone), past the floorplan check's two points, and are not in the RTL yet.
- The clock trees are still over their limits after routing: clk_core by
  68 ps of insertion and 21 ps of skew, clk_dp by 34 ps of skew. The buffer
  macros' write clocks need a buffered path of their own from the clk_dp tree.
- Slew misses sit mostly on the clock gates' test and clock enables, whose nets
  span the gate copies; an ECO stage on the routed database is still to be
  written.
- Not run: ``make views`` on run 24. The path-class table
  (``run24_path_classes.rst``) was written again after sign-off with the script
  of fc08928, which gives every row its reason, on the same database.
