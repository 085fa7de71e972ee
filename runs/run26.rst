====================================================================
Run 26: throughput RTL with area recovery, designed clk_core tree
====================================================================

Run 26 is the first run with the RTL changes for the failing throughput goals
(a third splitter line, 96 descriptors waiting, an earlier lrx_dat credit, a
hold table of six, design review R39 to R42) together with the area that
design review R43 to R47 takes out again elsewhere, and with the clk_core tree
of ``flow/clock_tree.tcl``. It ran from synthesis to global routing on
8 threads, from the tree of commit 1da961e (RTL of dfc7a62, clock tree of
028bf2e). Detailed routing then started on the same build without a pass cap.
Its first passes are below; the rest and the sign-off follow in the next record.

Area
====

The throughput changes alone had raised the start utilization in the held
outline from 51.9% to 56.0%. The area changes keep each line's descriptor number
per buffer slot instead of per tracker entry (R44, 923 flops), count each
descriptor's lines down from its length (R43), narrow the completion records
(R45), decode the leave and parked answer into set and way registers instead of
one flop per entry (R46, 484 flops and 256 clock gates) and share the retire
table's selects (R47).

=====================================  ==========  ==========
figure                                 run 24      run 26
=====================================  ==========  ==========
cells after synthesis                  101,027     106,630
cell area after synthesis (um2)        16,879      17,357
start utilization, held outline        51.9%       53.4%
area after global routing (um2)        20,604      20,644
=====================================  ==========  ==========

``flow/check_floorplan.tcl`` passes all 14 rules on run 26's placement (start
utilization 53.4% against 52% within two points, 40 chains of 375 to 486
flops).

Timing before routing
=====================

=======================================  =================  =================
figure (SS, func)                        run 24             run 26
=======================================  =================  =================
placement, before repair                 -224.5 ps, 156 ep  -134.4 ps, 753 ep
placement, after repair                  -3.8 ps            -0.15 ps
after the tree (setup / hold)            -0.8 / +3.7 ps     +0.01 / +3.26 ps
global routing, before repair            -58.9 / -23.8 ps   -73.8 / -20.8 ps
global routing, after repair             -0.45 / -0.90 ps   -1.56 / +0.31 ps
hold buffers at global routing           1,083              554
=======================================  =================  =================

The worst paths at placement are still the data picker's member registers
(``u_line_tracker.u_data_pick.pick_member``).

Clock trees
===========

The tree of ``flow/clock_tree.tcl`` has seven cells from the ``clk_core`` pin
to a register (root, trunk repeater, centre, two halves, 16 columns, branches,
leaves), trunk nets at double width and spacing, the SRAM write clocks on a
clk_dp branch of their own, and the divider flops and lockup latch behind a
root buffer. Figures are ``scripts/clock_report.tcl`` on ``5_1_grt.odb`` with
the SPEF that ``estimate_parasitics -global_routing`` writes per corner.

=========================  ====================  ====================
clock (latest / skew, ps)  run 24, global route  run 26, global route
=========================  ====================  ====================
clk_core SS                414.5 / 80.4          324.9 / 62.3
clk_core FF                308.1 / 72.0          242.3 / 59.8
clk_dp SS                  434.1 / 114.4         382.6 / 68.0
clk_dq SS                  417.4 / 43.4          331.7 / 41.3
=========================  ====================  ====================

Every clock meets its insertion and skew limits at global routing. Run 24's
skew grew by about 21 ps from global routing to extraction, so clk_core and
clk_dp are close to 80 ps once routed.

Wiring
======

Global routing reports no overflow, 1,578,005 um of wire (run 24: 1,611,660)
and lower use of the horizontal layers (M2 57.9%, M4 47.0%, M6 37.0%; run 24
58.1%, 50.5%, 41.2%). Across the cuts of run 25's record (global placement
routed with the flow's adjustments) the middle of the core carries fewer wires
and x = 220 um more:

==========  =====  =====  =====  =====  =====  =====  =====
cut x (um)  70     100    130    160    190    220    250
==========  =====  =====  =====  =====  =====  =====  =====
run 24      2,811  4,237  4,480  4,073  4,295  4,288  4,142
run 26      1,971  3,797  4,459  3,923  4,222  4,694  4,101
==========  =====  =====  =====  =====  =====  =====  =====

At x = 220 um the long nets of the done and answer decodes fell from 306 to 219
with R46, and the nets of 20 to 50 um rose from 1,234 to 1,573, with the
third splitter lane and the new tables beside the lookup.

Shift mode hold at global routing
=================================

Sign-off times shift with every register on clk_core through the clock muxes,
and the flow repairs only func. OpenSTA on ``5_1_grt.odb`` with the global
routing SPEF of each corner reads func hold at +3.9 ps (SS) and +0.1 ps (FF),
but shift hold at -10.9 ps (SS) and -27.3 ps (FF) on 23 endpoints: the retire
counter's lane registers and the tracker's arrival slots, fed from clk_dq and
clk_dp registers. In func the divided clocks leave the muxes after their
divider flops' clock-to-output (29 ps at FF); in shift the muxes pass clk_core
from their scan inputs at once, so both divided trees arrive 33 ps earlier::

    func   FF  u_clock_reset.dq_divider$_DFF_P_/QN   43.0   mux output  59.6 ps
    shift  FF  u_clock_reset.u_clk_dq_mux.u_cell/Y                      26.5 ps
    shift  FF  line_desc[12] -> lane_desc1[5]                 slack   -27.3 ps

Two repairs were tried on this build and neither is in the flow:

- Four BUFx2 ahead of each mux's scan input (``flow/post_cts.tcl``, the clock
  tree stage run again from run 26's placement). The path above then met hold
  in shift (+12.4 ps at FF, placement parasitics) and func stayed as it was
  (+0.01 / +3.26 ps after the tree). But the ``wdata_`` inputs, which shift times
  from clk_core's mean arrival, then missed hold at SS by 56.4 ps, since the
  clk_dp registers now arrive 109 ps after that reference, and the locked
  limits give shift no clk_dp of its own to count them from.
- 33 ps more hold uncertainty from clk_dp and clk_dq to clk_core in the flow's
  reading of func. That marks 707 endpoints at FF for repair, against the 23
  that fail in shift, so it would add hold buffers where none are needed.

The shift misses therefore stay listed; the next step is a repair in shift's
own constraints at the ECO stage.

Detailed routing
================

The first start of detailed routing (8 threads, the C library's allocator)
ended with the session that started it, in its third pass. The route was
started again from the same ``5_1_grt.odb``, at 10 threads and under jemalloc
(``flow/flow.mk`` now does both for the drt and route targets). The router is
deterministic here: the first two passes gave the same counts as before.

=====  =================  =================  ============================
pass   run 24             run 26             run 26 time (10 threads)
=====  =================  =================  ============================
0      117,533            117,524            26 min (33 min at 8 threads)
1      56,311             56,858             31 min (41 min at 8 threads)
2      55,774             56,663             29 min
3      21,657             22,601             25 min
4      12,893             15,454             15 min
5      cap                11,218             12 min
6                         9,129              11 min
7                         8,046              10 min
8                         6,910              12 min
9                         5,942              15 min
10                        4,205              14 min
11                        2,937              16 min
12                        2,324              19 min
13                        1,970              19 min
=====  =================  =================  ============================

From the tenth pass on the count fell by 30% a pass at first and then by only
15%, while the passes grew longer again as the router ripped up more around
what is left. At that pace the route needs more passes than the rest of the
session could hold, and a route that ends with its session leaves nothing, so
it was stopped 4 hours 38 minutes in, after the fourteenth pass, to give the
machine to the global routing trial below. Run 26 has no routed database.

Memory is what jemalloc changes. With the C library the router held 38 GB at
the end of the first pass and peaked at 43.9 GB in the second; under jemalloc
it peaks at the same point within a batch of workers (37.9 and 39.0 GB) but
falls back to 5.2 GB between batches and passes, and from the fifth pass on it
stays under 14 GB, so the global routing trial below could run beside it.

Where the violations are
========================

After the sixth pass (iteration 5) two thirds of the violations lie between
x = 200 and 240 um, in the band where global routing carries the most
horizontal wires (4,694 at x = 220 um). Run 24 had two groups, at x = 95 to
140 um and 200 to 260 um; the middle group is nearly gone, the eastern one is
denser (``run26_violations.png``, excerpt in ``run26_violations.txt``)::

    VIOLATION_MAP run26_violations.png 1200x481, 11218 violations in 5_route_drc.rpt-5.rpt
    within 0.45 um of an M5 power strap (68 straps, 21% of the core's width): 4736 (42%)
    by 20 um band of x: 100:971 120:468 140:135 160:529 180:371 200:3023 220:4656 240:833
    cell density: 0.45 in the 169 tiles of 2.7 um with 20 or more violations, 0.60 in the 3506 placed tiles with none

As in run 24 the tiles with many violations are less dense than those with
none, so the router is short of tracks for wires that pass through, not of
room at the pins.

Global routing with less capacity (trial, not yet in the flow)
==============================================================

The flow gives global routing every track of M4 and M6 and 90% of M2, which
is more than the detailed router can use in that band. Global routing of run
26's tree with 85% of M2 and 90% of M4 and M6 (``flow/global_route.tcl``
only, 4 threads, beside the router) removed its overflow in ten extra
iterations, with 3.3% more wire (1,629,911 um against 1,578,005), and M2, M4
and M6 at 61.2%, 53.3% and 43.7%. The detours cost setup: -102.5 ps before the
repair and -40.6 ps after it (the flow's capacity: -73.8 and -1.56 ps), hold
+1.57 ps with 564 hold buffers. Once run 26's route was stopped, its detailed
routing ran from this global route at 14 threads under jemalloc:

=====  =================  =====================
pass   run 26             less capacity (trial)
=====  =================  =====================
0      117,524            102,162 (18 min)
1      56,858             38,857 (22 min)
=====  =================  =====================

The first pass has 13% fewer violations and the second 32% fewer, the first
pass's drop mostly on M4 and M6, whose share global routing now holds back (M4 shorts 4,455 to 2,554, M6 shorts
1,147 to 599, M2 shorts 16,325 to 13,342). Its peak memory was 39.1 GB at 14
threads against 39.0 at 10, so the router's memory does not grow with its
threads. The trial was stopped after its second pass, ahead of this commit, so whether it
converges sooner, and what its detours cost in setup once routed, is not
known. The 40.6 ps that it gives up at global routing would have to come
back in the repairs.

The ECO round on run 24's routed database
=========================================

Two findings from the ECO round (``flow/eco.tcl``) on run 24's
``5_2_route.odb``, before run 26 has a routed database of its own:

- Under jemalloc the round's global route of the changed nets crashed
  (signal 11 in ``grt::GlobalRouter::clear``); with the C library's allocator
  the same step routed its 143 nets in 21 s. The flow therefore uses jemalloc
  for detailed routing only.
- A round in shift for hold alone, with the same steps as the func round and
  shift's constraints (a trial, not in the flow): the resizer's view of shift hold at FF went
  from -24.8 ps on 34 endpoints to +5.0 ps with 74 hold buffers, and slow
  hold from +26.4 to +28.3 ps. Its detailed routing (one pass, on run 24's
  12,893 unfinished violations) was ended by the kernel at 40.5 GB beside run
  26's router, so neither the round's route nor its sign-off effect is known.

Not run yet
===========

Detailed routing to its end, the ECO round on run 26, the final report,
sign-off and the own scripts on a routed database of run 26.
