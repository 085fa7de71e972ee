==========================================================
Run 5: early clock gate enables and the divider flops last
==========================================================

Run 5 took commit a0a6437 through ``make place`` and ``make cts`` at 8 threads
in a build folder of its own, while run 4 was in global routing. It carries two
changes from the findings of run 4: the clock gates of the merge entries, the
request payload and the hold table open on early terms (design review R29),
and scan stitching puts the two divider flops last in their chains (R30). The
stitching hook reported::

    Scan stitch: 32 chains, 17554 flops, 3 synchronizer first stages, 2 divider flops last in their chains

=================================  ==============  ==============
figure                             run 4           run 5
=================================  ==============  ==============
cells after synthesis              99,229          97,683
cells after placement              121,052         117,769
design area after placement (um2)  19,900          19,459
SLVT share of cells (placed)       11.3%           11.9%
clk_core WNS placed (ps)           -454.0          -450.3
clk_core TNS placed (ns)           -972.5          -810.8
setup WNS after the tree (ps)      -576.6          -619.2
setup TNS after the tree (ns)      -1275.8         -1121.0
hold WNS after the tree (ps)       -424.2          -299.3
clk_core insertion, tree report    about 560       about 590
=================================  ==============  ==============

The tree figures are the tree report after the hook, with placement
parasitics and no timing repair. The three gates of R29 left the list of
failing endpoints. The worst setup endpoints after the tree are now two more
gates that open on the lookup decision (families from ``4_cts.odb`` with
propagated clocks)::

    s2_set_hot -> entry u_alloc_gate enable          -581.6   279
    s2_set_hot -> entry phase                        -487.8   768
    s2_set_hot -> entry lost                         -478.1   256
    u_link_rx.dat_txid -> u_merge.returns            -401.0     4
    s2_set_hot -> u_order_queue entry gate enable    -390.5   128

Early enables for both (a free entry's descriptor register loading whenever
a line is decided for its set, and the arrival queue's tail entry on every
lookup that may push) passed the testbench, but with no mutant on, the mutant
check's random-start run of ``test=reset_all`` failed with
``ERROR cycle 78: request 1 steer da13 for line 00000b0009e matches no line in
flight``. The change was taken back and the two gates stay open (R29). The hold miss of run 4 at a
scan input behind a divider flop is gone; the worst hold is now inside the
divided clocks (-429 ps of hold skew on ``clk_dp``, the buffer macros' write
clocks against the write-data registers). Insertion is still about 590 ps on
``clk_core`` and 545 to 555 ps on the divided clocks.

Nothing after the clock tree was run on this netlist.
