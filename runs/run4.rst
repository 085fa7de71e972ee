==================================================
Run 4: placement, clock tree and routing attempts
==================================================

Run 4 took the RTL of commit c956f0b (three-stage lookup, full-set hold
table, entry flush copies and the local beat-keep term) through ``make place``
at 8 threads, then the new clock tree and routing stages at 10 threads from
commit eefe50f on. It is the first run through the clock tree.

Placement
=========

=================================  ==============  ==============
figure                             run 3           run 4
=================================  ==============  ==============
cells after synthesis              97,788          99,229
cell area after synthesis (um2)    16,262          16,396
cells after placement              121,744         121,052
design area after placement (um2)  19,874          19,900
SLVT share of cells (placed)       10.8%           11.3%
clk_core WNS at SS (ps)            -580.5          -454.0
failing clk_core endpoints         5,048           5,265
clk_core TNS (ns)                  -1251.1         -972.5
worst crossing (ps)                +457.4          +434.3
worst hold before repair (ps)      -5.6            -3.7
scan chains                        32, 375 to 553  32, 375 to 567
=================================  ==============  ==============

The beat-keep and flush families of run 3 are gone. What is left is the
decision stage itself (``run4_place_timing.txt``)::

    s2_set_hot        -> entry phase               -454.0   333
    g_flush[].copy    -> entry phase, lost         -451.4   526
    s2_set_hot        -> stat_reissues, lost       -404.8   142
    u_link_tx.done_valid -> u_link_tx.req_credits  -394.7     6
    s2_set_hot        -> u_order_queue items       -367.0  1152

The decision reads the flags of the looked-up set from 64 entries a way,
decides and writes back into the entries in one cycle. The tracker's flops
spread over most of the 297 um width of the core, so the loop crosses the
block twice. Sizing does not close 450 ps of that. The RTL has to take the
write-back out of the loop, with the next lookup of the same set reading a
bypass (or waiting), which the pipeline model must then cover.

Clock tree
==========

The tree is built of BUFx12 on an M5 wire estimate, with the 26 macro clock
pins and the two divider flops taken off the nets before the tree and put back
after it (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``). The tree report after
the hook, with placement parasitics::

    Clock clk_core   559.23 source latency u_clock_reset.dq_high/CLK
                     -59.33 target latency u_clock_reset.dp_divider/CLK
                     529.91 setup skew
    Clock clk_dp     495.14 source latency u_wdata_intake.wr_data[478]/CLK
                    -302.80 target latency u_wdata_intake.wr_data[472]/CLK
    Clock clk_dq     512.47 source latency u_desc_intake.port_valid/CLK
                    -247.71 target latency u_cpl_queue.gen_entry[53].u_gate/CLK
    worst slack max -576.64
    worst slack min -424.20

Insertion reaches about 560 ps on ``clk_core`` against the 350 ps limit, and
the divided clocks reach 495 to 530 ps against 420. Putting the divider flops
at the root of ``clk_core`` makes them 500 ps earlier than the registers beside
them, and the scan chains run from those flops into ordinary registers, so the
worst hold miss (-497.6 ps of skew) is a scan input behind a divider flop. The
clock gates (741 of them) start most of the late setup paths: with the tree in
place the worst setup endpoints are gate enables (the merge entries' gates,
the request port gate and the hold table's gate), because a gate's clock pin
sits above its registers in the tree.

Timing repair
=============

Repair after the tree was tried three times and stopped each time:

* setup and hold together: 5,963 failing setup endpoints, WNS from -576.6 to
  -367.8 ps in 640 moves, then no progress for 20 minutes;
* setup with a limit of 200 moves: the limit did not stop it (354 moves,
  -377.4 ps);
* hold alone: 16,484 endpoints under the 20 ps margin, 10,183 buffers (+3.5%
  area) in 10 minutes with the worst at -394.5 ps on the scan input above.

The committed hook therefore repairs nothing for now (``flow/post_cts.tcl``),
and the repair after global routing is off (``SKIP_INCREMENTAL_REPAIR``).

Global routing
==============

Global routing (commit eefe50f's layer adjustments: M2 0.45, M3 0.30, M4 0.20,
M5 to M7 0.15) did not converge. After the 30 extra iterations the congestion
report listed 10,314 GCells with overflow, 31,561 in sum (33,980 after 5
iterations), about 8,000 of them between x = 100 and 200 um over the whole
height of the core, where the tracker sits between the write-data pins and the
buffer macros. The router then dropped the non-default rules of the clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_regs

and started another 30 iterations, which were still running when this record
was written. No detailed routing was started. The core is sized for 52% at the
start, which the requirements fix, so the way out is fewer cells in the
tracker, a placement density that spreads the middle, and less capacity held
back on M2 and M3 in global routing.

Own scripts
===========

Three of the project's scripts ran on what run 4 has, since there is no final
netlist yet:

* ``scripts/scan_shift`` on the placed netlist (written from ``3_place.odb``),
  seed 7: all 32 chains (17,554 flops) shift, with 98 or more bits checked at
  each output (``run4_scan_shift.txt``).
* ``scripts/divider_phase`` on the synthesized netlist: from 8 random start
  states both dividers restart on one ``clk_core`` edge with periods of 2 and
  4 core cycles (``run4_divider_phase.txt``).
* ``scripts/xcheck`` on the RTL: the 11 control outputs are known from cycle 32
  to 232 after the release.

What was not run
================

No detailed routing, no GDS, no sign-off timing on a routed database, and neither ``clock_report.tcl`` nor
``path_classes.tcl``, which need it. The
items to fix before the next pass are the decision-stage loop, the clock gates
on late enables, the divider flops' place in the tree and the chains, and the
tree's insertion.
