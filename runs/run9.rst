=================================================
Run 9: write-stage command copies, clock tree
=================================================

Run 9 took commit 17e4740 through ``make place`` (4 threads) and commit
19beeff through ``make cts`` (4 threads). Against run 8 it adds one copy of
the write stage's park and conflict registers for every group of 16 tracker
entries, loaded exactly as the way's own register, so that no register drives
the 64 entries of a way across the core. The clock tree hook now gives the
divider cells their row's orientation, which run 7's finishing showed to be
missing (``run7.rst``).

Two false starts
================

The first attempt was started from a worktree left at the commit before the
RTL change. It rebuilt run 8 exactly, to the same 0.1 ps in every figure, which
at least shows that a run repeats at a fixed thread count.

The second attempt copied all five write-stage commands (allocate, follow,
park, conflict, service), 80 registers, and the scan stitching hook stopped::

    Error: global_place_skip_io.tcl, 17 scan stitch: 26 2 5 chains for 32 scan ports

Run 8 had 14,946 ``clk_core`` flops in 25 chains of at most 600, so only 54
more fit before ``clk_core`` needs a 26th chain, and the RTL has 32 scan ports
for the three clocks' 32 chains. Only the two commands that missed are copied
now (32 registers), which leaves 22 flops of room. More scan ports are needed
before the next RTL change that adds ``clk_core`` flops.

Placement
=========

=================================  ==============  ==============
figure                             run 8           run 9
=================================  ==============  ==============
cells after synthesis              98,812          98,519
cells after placement              111,526         109,040
design area after placement (um2)  19,223          19,010
scan flops (clk_core / dp / dq)    14,946 / 750    14,978 / 750
                                   / 2,648         / 2,648
clk_core WNS placed (ps)           -289.6          -321.6
failing clk_core endpoints         825             449
clk_core TNS placed (ns)           -42.7           -36.7
worst crossing, placed (ps)        +435.0          +465.9
=================================  ==============  ==============

Figures are from ``flow/report_clock_pairs.tcl`` (``run9_place_timing.txt``).
The copies did what they were for: the conflict bit now reaches the data pick
at -102.0 ps (from -289.6) and the park bit no longer fails. The failing
endpoints fell by half again. The worst slack moved to the select stage's
operation register ``s1_op``, which steers the choice between the line queue,
the snoop port and the service pick into ``s1_addr``, the tag macros' read
address and the service pick (-321.6 ps, 39 endpoints, and -264 ps into the
service pick). In run 8 no path from ``s1_op`` was among the failing
families. The worst path is about twelve gates of logic
and 600 ps of buffers and wire::

    u_line_tracker.s1_op[1]/QN                      68.2
    _099588_ NOR2, three buffers                   264.4
    ... select logic ...                           701.3
    place21216, place21215 (fan-out 16)            870.5
    _169273_ OR3 and three buffers in a row       1149.7
    u_line_tracker.s1_addr[35]/D                  1268.1   slack -321.6

So the select stage's registers and its fan-out are spread over more of the
core than one cycle allows, and the placer's choice of where they go moves
the worst slack by 200 ps between runs 8 and 9. That needs the select stage's
control taken from registers that are decoded one cycle earlier, or its cells
held together, which is the next RTL and floorplan work.

Clock tree
==========

The tree stage stopped in the legalization that the flow runs right after the
tree is built, before any repair::

    [INFO DPL-0034] Detailed placement failed on the following 49 instances:
    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The cells it could not place are the tree's own buffers below the
allocation gates of way 3's tracker entries (``clkbuf_0_...alloc_clk`` and
``clkbuf_1_0__f_...alloc_clk``), a few ``clk_core`` delay buffers and some
entry registers. Two trials on copies of run 9's placement, each with the
setting changed in ``flow/pre_cts.tcl``, did not cure it:

=========================================================  ===========  ========
trial                                                      gate copies  failures
=========================================================  ===========  ========
groups of at most 32 registers (run 9, 19beeff)            1,016        49
groups of at most 20, copies legalized before the tree     1,065        53
groups of at most 64, copies legalized before the tree     937          36
=========================================================  ===========  ========

The copies and the enable buffers themselves were placed without a failure
(``Total Placement Failures: 0`` before the tree), so the room runs out for
the tree's buffers in the tracker entries of way 3, not for the copies. The
legalization before the tree stays in the hook and the group size is back at
32. Room for the tree in the tracker (a lower placement density there, or
fewer registers per entry) is the next step, and no database of this tree
exists, so it has no clock report.
