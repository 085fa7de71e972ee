====================================================
Run 11: the select stage reworked, through the flow
====================================================

Run 11 took commit 9a137c7 through ``make place`` (3 threads) and on through
``make cts`` (6 threads) and ``make grt`` (10 threads). Its RTL adds the select stage
rework of design review R36 and the R27 ordering fix to run 10's, with run
10's flow. Against run 9's placement the select stage's worst path was
``s1_op`` steering ``s1_addr``, the tag macros' read address and the service
pick through about twelve gates and 600 ps of wire (``run9.rst``). Now compare
registers both candidates' records every cycle and the kind picks one, the
credit tests compare counters with constants, the service pick searches
twice ahead of the late accept, and the line queue keeps each record's set.

=================================  ==============  ==============
figure                             run 10          run 11
=================================  ==============  ==============
cells after synthesis              98,527          100,837
design area after placement (um2)  19,205 (56%)    19,410 (55%)
scan chains                        40, 375 to 469  40, 375 to 475
clk_core WNS placed (ps)           -195.1          -269.7
failing clk_core endpoints placed  761             91
clk_core TNS placed (ns)           -41.1           -5.0
gate copies                        1,249           1,079
delay cells at the divided roots   dp 0, dq 6      dp 0, dq 6
hold endpoints repaired            5,824           5,924
hold cells inserted                5,129           5,632
setup WNS after the tree (ps)      -66.0           -69.8
setup TNS after the tree (ns)      -10.5           -0.15
hold WNS after the tree (ps)       +3.7            +4.9
=================================  ==============  ==============

The failing endpoints fell from 761 to 91 and the total negative slack from
-41.1 to -5.0 ns. What is left is a handful of single paths
(``run11_place_timing.txt``)::

    FAM   -269.7     1  u_line_queue.head[] -> s1_valid
    FAM   -248.1     1  u_line_queue.head[] -> s1_request
    FAM   -214.8    16  s3_set_hot[] -> u_data_pick.pick_member[]
    FAM   -130.1     7  s3_set_hot[] -> u_data_pick.pick_group[]
    FAM   -123.5     1  entry phase[] -> flush_done
    FAM   -105.5     1  u_link_rx.dat_txid[] -> u_merge.pending_keep

The worst is the line queue's head row: its register fans out to about 120
loads of the head record multiplexer, and the chosen record's set is then
compared with the held sets across about 100 um before it reaches
``s1_valid`` (1,211 ps against 941). Design review R37 takes each of these
families, and run 12 placed that attempt.

The tree on run 11's placement (``scripts/clock_report.tcl``, placement
estimate, clock wires on M5)::

    SS  clk_core 15196 sinks, insertion min 292.9 mean 341.2 max 387.5 ps
    SS  clk_dp     759 sinks, insertion min 350.1 mean 369.1 max 397.4 ps
    SS  clk_dq    2648 sinks, insertion min 378.2 mean 399.0 max 419.5 ps
    FF  clk_core 15196 sinks, insertion min 203.2 mean 241.8 max 283.2 ps

``clk_core`` misses its limits again (387.5 ps against 350, 94.6 ps of skew
against 80 at SS, 80.0 at FF), and the divided clocks meet theirs.

Global routing
==============

Global routing of run 11 did not remove its overflow in the first 30 extra
iterations (run 10 needed 14), took the double-spacing rule off the
``clk_core`` root net and started a second round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core

Its congestion report after 25 iterations lists 1,055 overflowing cells of
the routing grid, all but one horizontal and all between x = 100 and 200 um,
over the whole height of the core, where run 10 had 14 at its tenth. The
middle of the core is where the tracker's east-west broadcasts and the select
stage's records cross, and the rework of R36 added to both (the compare stage
now registers the line record and the snoop address side by side, and several
tracker flags are copied per group of 16 entries).

The second round was still at its 24th extra iteration, two minutes or more
each, when this record was written, and it was stopped there, so run 11 has no
global routing database, timing at global routing or routed figures.

Run 12: the first fixes for design review R37
=============================================

Run 12 took commit 5e877f0 through ``make place`` (3 threads). It registers
each line queue entry's set match against the next compare set, takes the
data pick's conflict mask and ``flush_done`` from registers per group of 16
entries, forms the merge queue's keep bit from registered group terms, and
copies the write stage's wait flag per group. Those families left the report,
but a new one took their place::

    FAM   -246.8    24  _176402_/QN -> g_way[].u_tag_ram.u_macro/raddr_in[]
    FAM   -241.1    64  _176402_/QN -> s1_set_hot[]
    FAM   -223.3    12  _176402_/QN -> u_line_queue.set_match[]
    FAM   -204.1    16  u_data_pick.last_member_hot[] -> u_data_pick.pick_member[]
    FAM   -131.6   200  _176402_/QN -> u_link_rx.fifo[][]

``_176402_`` is synthesis's copy of the snoop FIFO's head pointer
(``u_link_rx.fifo_head[0]``, same D input). The snoop candidate's set is now
compared with all twelve queue entries in the cycle in which the head pointer
chooses it, and that load slowed every path from the pointer.

=================================  ==============  ==============
figure                             run 11          run 12
=================================  ==============  ==============
cells after synthesis              100,837         101,367
clk_core WNS placed (ps)           -269.7          -246.8
failing clk_core endpoints placed  91              666
clk_core TNS placed (ns)           -5.0            -64.8
=================================  ==============  ==============

The changes were reverted (6ff9c67), and R37 stays open in the design review:
the snoop candidate's set has to be registered ahead of select before they can
return. Run 12 went no further than placement.

RTL freeze
==========

The RTL is frozen at the commit that carries this record, whose RTL is run
11's with one comment changed (commit 9a137c7 plus the testbench of efe49a5).
On it the bench passes with 31.829 and 21.237 B per core cycle and 4 snoop
cycles, coverage is 99.76% of lines and 99.81% of branches, and 29 of 30 and
19 of 20 mutants are caught. From here an RTL change needs a reason from a
report, a review finding or a failing test, written in its commit message;
design review R24 (throughput), R37 (the placed families above) and the
tracker's size are the open ones.
