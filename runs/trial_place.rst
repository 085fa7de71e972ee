===============================
Run 1: trial netlist, placement
===============================

The first full-size netlist (RTL of commit 4d8c91c, ``TRACKER_WAYS`` = 4) was
taken through synthesis, floorplan, scan swap and stitching, global and
detailed placement with ``make place`` at 8 threads. The whole run took
93.5 minutes, of which Yosys took 30 (ABC 18) and global placement 22.

Size
====

=================================  ==============  ==============
figure                             plan            run 1
=================================  ==============  ==============
cells after synthesis              about 50,000    116,865
flops                              about 10,600    16,964
cell area after synthesis (um2)    about 7,300     14,371
macro area (um2)                   3,464           3,464
core outline (um)                  228 x 91        303.75 x 121.50
utilization at the start           52%             52.0%
utilization after placement        not planned     57%
SLVT share of cells                at most 35%     9.9%
=================================  ==============  ==============

The line tracker's 256 entries carry about 30 bits of state each (state,
flags, buffer slot, descriptor number) with their own next-state logic, which
is most of the overshoot. The 128-deep arrival queue, the 8-beat merge queue
and the line queue add about 4,000 flops. The floorplan is sized from the
netlist, so the outline grew with it and stays 5:2 at 52%.

We set ``TRACKER_WAYS`` to come nearest the planned 50,000 cells only once the
throughput at 3 ways was known. On an intermediate RTL between commits 4d8c91c and 1d164f5, with the default
changed in a scratch copy, the workload (bench ``test=workload``) ran at 22.8 B
per core cycle at 3 ways, 28.2 at 4 and 31.7 at 5, so the default stays at 4.
The tracker work after this run brought a plain Yosys mapping at 4 ways from
86,826 to 74,711 cells (3 ways 62,154, 5 ways 87,670); the flop count did not
fall.

Timing
======

At the slow corner with placement parasitics and 5% derates, every crossing
between the three clocks meets with at least 365 ps to spare, and all
clk_dp and clk_dq paths meet. clk_core misses by 460.7 ps on 8,534 endpoints
(``trial_place_timing.txt`` holds the per-pair table and the worst path).

The worst path is the one the requirements name as a risk. A tag macro read
(240 ps) goes through the 4-way tag compare and the state decision, which is
ready at 840 ps, and then fans out through three buffer levels to the state
flops of all 256 entries, which it reaches at 1,402 ps. The decision has to be
registered before it fans out, with the next lookup reading the state through
a bypass from that register. That change is in the RTL work that follows this
run.

Hold before repair is -10.8 ps inside clk_core and within 5 ps elsewhere.

What was not run
================

No clock tree, routing or sign-off timing was run on this netlist.
Clock gating in synthesis was not used. The 20 scan chains are 750 to 883
flops long, against the plan's 600, because the flop count is over plan.
