===================================================
Run 7: four-stage lookup, link paths and clock tree
===================================================

Run 7 took commit 7948961 through ``make place`` (6 threads) and ``make cts``
(8 threads). It carries the RTL fixes for the failing families of run 5 and
the clock and scan changes tried in run 6:

* the tracker lookup in four stages (design review R28): the entry flags of
  the set are gathered in compare, decide works from registers only, and a
  write stage updates the entries a cycle later, with no operation selected
  while one of its set is in compare;
* the link units and the merge queue with registered keep, room and credit
  terms (R31), and the completion room counting the port register (R32);
* the clock tree of run 6's trial B, the divider flops moved to the
  ``clk_core`` pin, and the pin near the middle of the west edge;
* lockup latches at the ends of the two chains through the divider flops
  (R33). The stitching hook reported::

    Scan stitch: 32 chains, 17819 flops, 3 synchronizer first stages, 2 divider flops last in their chains, behind lockup latches

A first attempt at this run, without the tracker change, was stopped in
detailed placement when that change was ready.

Figures
=======

=================================  ==============  ==============
figure                             run 5           run 7
=================================  ==============  ==============
cells after synthesis              97,683          99,114
cells after placement              117,769         109,619
design area after placement (um2)  19,459          18,970
clk_core WNS placed (ps)           -450.3          -193.8
failing clk_core endpoints         4,584           1,260
clk_core TNS placed (ns)           -810.8          -92.4
worst crossing, placed (ps)        +433.6          +451.7
setup WNS after the tree (ps)      -619.2          -240.5
setup TNS after the tree (ns)      -1121.0         -133.6
hold WNS after the tree (ps)       -299.3          -166.5
latest clk_core sink (ps, SS)      697.7           624.6
latest clk_dp / clk_dq sink (ps)   623.9 / 554.1   515.6 / 445.8
SLVT share of cells                11.9%           12.6%
=================================  ==============  ==============

Placed figures are from ``flow/report_clock_pairs.tcl``
(``run7_place_timing.txt``), tree figures from the hook's report and from
``scripts/clock_report.tcl`` (``run7_clock.txt``), all with placement
parasitics. The decision loop across the block is gone, and the placer needed
7% fewer cells. The clock-crossing paths all meet by 450 ps or more.

What fails now
==============

The failing ``clk_core`` families on the placed database::

    line_failed    -> s1_set_hot, tag_ram raddr and ren   -193.8   92
    s2_flags       -> ltx_req_valid, s3_alloc, req_credits -188.4   14
    s2_op          -> entry lost and phase                 -170.9  314
    take_open      -> u_data_pick pick_member, pick_group  -160.7   26
    done_txid      -> entry phase and lost                 -158.0  673
    u_link_rx.dat_txid -> u_merge.returns                   -91.7    4

Select still decides in one cycle whether the line in compare failed on a full
set, and drives the macro address and the set decode behind it. Decide still
has a long tail into the request port. Two broadcasts reach every entry
without a register of their own: the operation of the decide stage and the
transaction ID of a line leaving on ``ltx_dat``. The data scheduler's
round-robin search behind the take (R31) is unchanged. These are the next RTL
changes.

The tree is still over its limits. The latest ``clk_core`` sinks arrive at
625 ps and the mean at 513 ps, against 350; the divided clocks reach 516 and
446 ps against 420. The ``clk_core`` skew of 603 ps counts the divider flops
and the lockup latches, which sit at the root on purpose. Gated branches that
span the core still set the insertion (run 6 record).

Global routing
==============

``make grt`` (8 threads) took 35 minutes, 26 of them in the router, and ended
with no overflow. The tracker change moved wires from the horizontal layers
to M5 and M7::

    M2              891394        513385           57.59%             0 /  0 /  0
    M3             1298965        633969           48.81%             0 /  0 /  0
    M4             1051365        543197           51.67%             0 /  0 /  0
    M5              960351        314213           32.72%             0 /  0 /  0
    M6              750679        325021           43.30%             0 /  0 /  0
    M7              761704         99971           13.12%             0 /  0 /  0

With global routing parasitics, setup reads -387.1 ps (TNS -243.0 ns) and
hold -196.5 ps (TNS -228.7 ns), against -240.5 and -166.5 ps after the tree
with placement parasitics.

Own scripts
===========

* ``flow/check_floorplan.tcl`` on the placed database: 12 of 12 pass (the
  lockup latches are allowed only where they lead straight to ``scan_out``).
* ``scripts/scan_shift`` on the placed netlist (written from ``3_place.odb``):
  all 32 chains shift, through both lockup latches (``run7_scan_shift.txt``).
* ``signoff run --early`` on the placed database: lock, placement,
  exceptions, constrained and sdc pass.

What was not run
================

No timing repair, no detailed routing result, GDS or sign-off on this netlist.
Detailed routing was started after global routing and had not ended when this
record was written.
