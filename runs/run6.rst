======================================================
Run 6: global routing converges, detailed routing slow
======================================================

Run 6 is the netlist and placement of run 5 (RTL of commit a0a6437) taken
through ``make route`` at 12 threads from commit f2e5612. The clock tree was
built again because a comment in ``flow/post_cts.tcl`` had changed, and it
came out as in run 5 (setup -619.2 ps, hold -299.3 ps after the hook). The run
decided the global routing settings, and it tried two clock tree settings and
hold repair on the side, on copies of run 5's placement.

Global routing
==============

Run 4 stopped in global routing with 10,314 GCells over capacity. Its
congestion report puts 36,149 of the 39,602 overflow on horizontal edges,
all between x = 80 and 220 um, over the whole height of the core. The
vertical layers had room to spare. Short trials on run 5's tree, with
``global_route -allow_congestion`` and no pin access, held back less per layer:

=================================  =======================  ============
adjustment on M2 to M7              extra iterations          overflow left
=================================  =======================  ============
0.45 0.30 0.20 0.15 0.15 0.15      10, not converged        yes
0.25 0.15 0.10 0.10 0.10 0.10      10, not converged        yes
0.20 0.10 0.10 0.10 0.05 0.10      15, not converged        yes
0.15 0.10 0.05 0.10 0.05 0.10      11                       none
0.10 0.05 0.05 0.05 0.05 0.05      9                        none
=================================  =======================  ============

The first line is run 4's setting. The fourth line went into ``flow/global_route.tcl``. In the flow, with pin
access, global routing took 21 minutes and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              872648        502676           57.60%             0 /  0 /  0
    M3             1273035        612108           48.08%             0 /  0 /  0
    M4             1030322        521763           50.64%             0 /  0 /  0
    M5              941701        249174           26.46%             0 /  0 /  0
    M6              736557        324714           44.09%             0 /  0 /  0
    M7              745806         46994            6.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1531385 um

The global route report gives setup WNS -663.3 ps (TNS -1392.8 ns) and hold
WNS -310.4 ps, with no repair at any stage. Antenna repair found no violation.

Detailed routing
================

Detailed routing started at 10:17 with 12 threads. Its first pass took 84
minutes and left 134,310 violations, with 38 to 41 GB of memory in use::

    [INFO DRT-0199]   Number of violations = 134310.
    [INFO DRT-0267] cpu time = 12:32:44, elapsed time = 01:23:48, memory = 38171.73 (MB), peak = 40864.63 (MB)

At that rate the router would not have ended in the time available, and it
held the memory that the next placement needed, so it was stopped at the start
of its second pass. The run is recorded at global routing. The congestion sits where the
tracker's set broadcasts and flag gathers cross the core, which the
four-stage lookup of run 7 (design review R28) changes, so the next routing
attempt is on that netlist.

Clock tree trials
=================

Two trees were built on copies of run 5's placement and measured with
``scripts/clock_report.tcl`` (placement parasitics, slow corner):

=========================  ===============  ===============  ===============
figure                     run 5 settings   trial A          trial B
=========================  ===============  ===============  ===============
latest clk_core sink (ps)  697.7            668.1            613.6
latest clk_dp sink (ps)    623.9            639.5            534.6
latest clk_dq sink (ps)    554.1            568.4            523.8
clk_dp skew (ps)           67.1             109.2            99.4
SLVT share                 11.9%            14.5%            14.3%
=========================  ===============  ===============  ===============

Trial A built the tree from SLVT BUFx24 with 12 clock gates a cluster. Trial
B used SLVT BUFx24 and BUFx16f with 16 gates a cluster and smaller register
clusters, and moved the divider flops, their inverters and the clock muxes
into the rows beside the ``clk_core`` pin (they had been 50 and 87 um away,
which loaded the pin with 33 fF and cost 85 ps there). Trial B went into the
flow for run 7.

The latest sinks of trial B sit behind clock gates. The path to a hold
table register runs from the pin through three BUFx24 levels and a long leaf
wire (75 ps) to the gate (62 ps), then three more levels and a last wire with
a 143 ps slew. The register tree waits for the gated branches through seven
delay buffers (185 ps) at its root. Gated branches that span the core are the
main cost, and they are the next thing to look at for the 350 ps limit.

Hold repair trial
=================

``repair_timing -hold`` at both corners with a 20 ps margin, on trial B's
tree, found 17,279 endpoints under the margin. After 17 minutes it had
inserted 7,587 buffers (+2.6% area) and brought the hold TNS to -73 ns
(-109 ns after 2,310 moves), with the worst endpoint still at -225 ps: ``scan_out[17]``, behind a
divider flop. The divider flops are clocked at the root, about half a period
ahead of the scan output budget, and the repair made no progress on them. It
was stopped. Run 7 ends those two chains in a lockup latch instead (design
review R33), and the flow still runs no hold repair.

What was not run
================

No detailed routing result, GDS, extraction or sign-off run on this
netlist. The own scripts that need a final database were not run.
