=====================================================
Run 7 routed: first sign-off run on a routed database
=====================================================

Run 7's global routing (commit 7948961, ``run7.rst``) was taken on through
``make route``, ``make finish`` and ``make signoff`` from commit 0feeb0b, whose
flow and RTL are the same. Nothing here has timing repair after the tree, and
the detailed routing was cut short, so these are first figures from a dirty
layout, taken to exercise the whole sign-off path.

Detailed routing
================

The first pass alone took 84 minutes at 12 threads and 41.5 GB::

    [INFO DRT-0199]   Number of violations = 194198.
    Short               0      2  26897   1823   9951    281   9928    274   1680 ...
    eolKeepOut          0      0  38427      0  15322      0  16774      0   3339 ...

The second pass reached 10% in 26 minutes, which put the end of routing
beyond this session, so it was stopped and the route rerun with
``DETAILED_ROUTE_END_ITERATION=0`` (the first pass only) and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` in the environment. Those two settings are
not in the committed flow. Most violations are end-of-line keep-out and shorts
on M2 to M4 (their location was not mapped). Global routing had read M2 at 57.6% and M7 at 13.1% of their capacity, and
earlier layer adjustment trials moved M2 very little, so the cure lies in
placement density and the tracker's wiring rather than in routing settings.

Finishing
=========

The final report stopped in the flow's power grid check::

    [WARNING PSM-0039] Unconnected instance _169212_/VDD at location (4.563um, 46.440um).
    [WARNING PSM-0039] Unconnected instance u_clock_reset.u_clk_dp_mux.u_cell/VDD at location (5.130um, 45.900um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

``flow/pre_cts.tcl`` places the divider cells beside the ``clk_core`` pin and
holds the inverter and the mux FIRM, but it left them in their old orientation
on a flipped row, so their supply pins sit on the opposite rails. The hook now
sets the row's orientation (19beeff). For this run, finishing was repeated with
``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty, which skips the flow's
drop analysis, to reach a GDS. Sign-off's grid check shows the same two cells.

Sign-off
========

``make signoff`` ran the full ``signoff run`` (31 minutes at 12 threads) and
the project's scripts. Excerpts are in ``run7_signoff.txt``. The verdict was
SIGNOFF FAIL, and every failed group failed only because its pending row
named a miss that no longer exists (gatesim, equiv, rtl, placement, macros,
antenna, power, corners, parasitics pass). With ``signoff/pending`` brought up
to date, the rest stand open:

==================  ===============================================================
group               run 7 figure
==================  ===============================================================
slack               setup -539.9 ps (func SS, 1,687 endpoints), -158.7 TT, +52.7 FF;
                    hold -189.1 SS and -197.9 FF in func, -599.8 SS in shift
clocks              port register skew 467.6 ps at SS against 50; clock slew 311 ps
                    at TT against 60; divider flops and latches on the root
electrical          1,966 pins over the slew limit at SS, 12 over capacitance
routing             110,789 violations in sign-off's count
drc                 5,823 markers in rules that stock blocks pass (72 of 360 windows)
lvs                 3,156 shorts
grid, ir            the two flipped divider cells; no drop computed
structure           12 constant outputs, 14 unread inputs (reserved fields)
crossings           the shift-mode entry for the reset pins matches nothing
goals               31.83 and 21.24 B per core cycle against 32
==================  ===============================================================

Power at TT over the workload was 139.3 mW, of which the macros' Liberty
accounts for 105.8 mW. The own scripts of ``make signoff`` passed on the
final netlist::

    XCHECK PASS 11 control outputs, cycles 32 to 232 after release, all known
    DIVIDER_PHASE PASS 8 start states, both dividers restart on one clk_core edge with periods 2 and 4
    SCAN_SHIFT PASS 32 chains, 17819 flops, 96 or more bits through each

The path-class table stopped at first, because the script took the divider
flops and the lockup latches on the ``clk_core`` root for a missing tree::

    SS PATH_CLASSES FAIL 4 clock pins hang on the clk_core port net, so no tree is built

The script now passes over the cells that are tapped at the root on purpose,
and on the same database it wrote ``run7_path_classes.rst`` (24 classes, each
with its exception or none, worst setup and hold at both corners and the
offsets between the trees). The clock report read, with the extracted
parasitics::

    SS  clk_core 14438 sinks, insertion min 14.5 mean 516.4 max 675.5 ps
    SS  clk_dp     759 sinks, insertion min 367.8 mean 401.5 max 479.5 ps
    SS  clk_dq    2648 sinks, insertion min 358.7 mean 373.9 max 396.0 ps
    FF  clk_core 14438 sinks, insertion min 6.1 mean 369.2 max 526.4 ps

This is the script as run 7 had it, which counts the divider flops in the
``clk_core`` skew (660.9 ps at SS).

The sign-off run was repeated on the same database with the updated
``signoff/pending`` and the reserved port bits under ``[[allow]]``
(31 minutes)::

    SIGNOFF OPEN aqaba_wpa (not signed off): 17 passed; open: structure, crossings, grid, routing, ir, drc, lvs, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` was not recorded, since these figures are not to hold.
The layout picture of the routed database is ``run7_route.png``.
