=======================================================
Runs 2 and 3: three-stage lookup, placement at 1.0 GHz
=======================================================

Runs 2 and 3 took the RTL with the three-stage tracker lookup (commit 2174074,
design review R25) through ``make place`` at 8 threads. The lookup now
registers each way's tag match in the cycle in which the macro data arrives,
so the state decision starts from registers.

Run 2 stopped in scan stitching
===============================

Synthesis took about 10 minutes (run 1 took 30) and gave 97,788 cells with
17,206 flops. Global placement then stopped in our stitching hook::

    Error: global_place_skip_io.tcl, 17 scan stitch: 24 2 5 chains for 30 scan ports

At 600 flops a chain the core, dp and dq flops need 24, 2 and 5 chains, which
is 31. We widened the scan ports to 32 (commit 6b10e30) and started run 3.

Run 3 placed
============

=================================  ==============  ==============
figure                             run 1           run 3
=================================  ==============  ==============
cells after synthesis              116,865         97,788
flops                              16,964          17,206
cells after placement              ..              121,744
design area after placement (um2)  21,144          19,874
SLVT share of cells (placed)       9.9%            10.8%
clk_core WNS at SS (ps)            -460.7          -580.5
failing clk_core endpoints         8,534           5,048
worst crossing (ps)                +365.6          +457.4
worst hold before repair (ps)      -10.8           -5.6
=================================  ==============  ==============

The tag macro is no longer on the worst path. The failing endpoints fall into a
few families (start and end, worst slack, endpoints), read from the placed
database with ideal clocks::

    u_link_rx.dat_txid      -> entry phase, lost          -580.5   462
    u_clock_reset.flush     -> entry phase, lost, retry   -545.9   818
    u_clock_reset.flush     -> entry beats_wait           -415.0   489
    s2_set_hot              -> entry beats_wait           -339.9    23
    s2_set                  -> u_link_tx.rsp_credits      -322.7     6
    s2_set_hot              -> u_order_queue items        -256.0  1021

The first is a feedback through the whole tracker. A host data beat's
transaction ID selects one entry's keep flags out of 256, and the result went
back to every entry as ``beat_kept``. The second is one flush register in the
sequencer, in the south-west corner, driving the classes of all 256 entries
through seven buffer levels (470 ps) before any logic. Both were fixed in the
RTL for the next run: each entry now forms the keep term from its own flags,
and 16 copies of the flush register, loaded exactly as the sequencer's own,
each serve 16 entries (commit c956f0b).

The remaining families are the decision stage itself. The entry flags of the
looked-up set are collected from 64 entries a way, decided on and sent back to
the entries, about 1,290 ps before any timing repair. The flow repairs timing
only after the clock tree, so these figures are before sizing.

What was not run
================

No clock tree or routing on this netlist. The per-pair table is in
``run3_place_timing.txt``.
