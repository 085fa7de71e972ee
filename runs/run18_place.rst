=====================================================
Run 18: a front buffer ahead of select, to placement
=====================================================

Run 18 took the fourth attempt at design review R37 through ``make place``
(6 threads) on the flow of run 17, four times with different RTL and once with
a placement region that stopped. Placed timing comes from
``scripts/placed_timing.tcl`` (slow corner, ``constraints/func.sdc``,
placement parasitics). None of the placements went on to the clock tree.

Cause
=====

Run 17 placed the line queue at the west edge beside the splitter (x = 3 to
49 um), and select, the snoop port and the tag macros at the east edge (x =
240 to 300 um). Select read the queue's head, next and third records and
compared their sets with ``s1_set`` in the same cycle, so its choice went out
to the queue's head row and back to the priority chain::

    FAM   -225.2     1  u_line_tracker.u_line_queue.head[]/QN -> u_line_tracker.s1_request/D
    FAM   -192.2     1  u_line_tracker.u_line_queue.head[]/QN -> u_line_tracker.s1_valid/D
    FAM    -21.2     1  u_line_tracker.u_line_queue.head[]/QN -> u_line_tracker.s1_from_queue/D

The two earlier RTL attempts (runs 12 and 14) and the queue's placement region
(run 15) left this loop in place.

Fix
===

The line queue's first four places are now flops of their own, the front
buffer (``rtl/front_buffer.v``), and select reads only these. The queue's head
record moves into the lowest free slot whenever slot 3 is free, a choice made
from the queue's count and the buffer's valid bits, so that move has a whole
cycle to cross the core. Decide pops slot 0, as it used to pop the queue's
head, so a line that waits for a full set stays in slot 0 and every rule of
the queue's head (held lines, the lookahead count, flush and reset, the
set-busy check against compare) keeps its meaning. The queue keeps one
one-hot head read. A record reaches select one cycle later than before, which
adds 1 ns to the block latency (26.5 ns), and the specification's lead and
sizing figures follow from that.

``make bench`` on 664ac24 measured 31.767 B per core cycle in
``test=workload`` (31.675 on main), 21.306 for the packed 128 B descriptors
(21.24) and 4 snoop cycles. The requests now lead their beats by 16.5 core
cycles in the workload, because the splitter can run four lines further
ahead, and the no-lead stride run at R = 232 ns reads 31.96 B per core cycle.

First placement
===============

The line queue families are gone, and the worst path is 96.8 ps short::

    FAM    -96.8    16  u_line_tracker.s3_set_hot[]$_DFF_P_/QN -> u_line_tracker.u_data_pick.pick_member[]$_DFF_P_/D
    FAM    -82.0     2  u_line_tracker.u_order_queue.head[]$_SDFFE_PP0P_/QN -> u_link_tx.ltx_req_opcode[]$_DFF_P_/D
    FAM    -68.4    16  u_link_rx.dat_txid[]$_DFF_P_/QN -> u_line_tracker.g_ways[].g_sets[].u_entry.phase[]$_SDFF_PP0_/D
    FAM    -52.0     1  u_link_rx.dat_txid[]$_DFF_P_/QN -> u_merge.dropped$_SDFF_PP0_/D
    FAM    -42.3    30  u_line_tracker.s3_kind[]$_DFF_P_/QN -> u_line_tracker.g_ways[].g_sets[].u_entry.phase[]$_SDFF_PP0_/D
    FAM    -17.0     1  _176434_/QN -> u_line_tracker.s1_valid$_SDFF_PP0_/D
    FAM    -13.2     1  _176434_/QN -> u_line_tracker.s1_request$_SDFF_PP0_/D

The placer did not put the front buffer beside select. Its flops stand at x =
3 to 91 um (median 42 um, the sets at 71 to 91 um), next to the queue at 3 to
41 um, while ``s1_valid`` and ``s1_request`` are at 261 to 263 um. Select's
loop now crosses the core once, from registers, and ``s1_valid`` on its own
loop has +140.1 ps. What is left of select is the snoop buffer's head pointer
(``_176434_`` is a synthesis copy of ``u_link_rx.fifo_head[0]``) at -17.0 ps.

The worst family has a cause of its own. Synthesis merges the write stage's
per-way copies of the set decode and command fields, whose inputs are equal,
so the netlist has 64 ``s3_set_hot`` flops in place of 256 and one
``s3_kind`` pair for all ways. ``s3_set_hot[245]`` stood at (237.4, 50.0)
beside the set decode and reached its entry at x = 147 um through three
buffers (266 ps). ``s1_set_hot`` is merged the same way (64 flops), which
keeps the macro address's load small and was left.

Further attempts
================

Three more placements each took the worst family of the one before, and a
placement region was tried once:

* 289aad3 kept the write stage's copies per way with the keep attribute (222
  flops). The ``s3_set_hot`` and ``s3_kind`` families left, and the order
  queue's 128-entry read of the head slot's full flag into the line kind, now
  with four kind copies to load, led at -157.5 ps, beside the data pick's own
  search from its last pick (-152.2 ps).
* 4ad9e1b kept the head slot's full flag in a register, loaded for both
  possible heads and chosen by the late lookup, and let the data pick keep
  the mask of members above its last pick in place of the one-hot member. A
  bench build with a check that the register equals the head slot's flag in
  every cycle in which the data leads passed every run. Those families left,
  and the hold table's choice met the front buffer's sets at x = 90 um and
  came back to the macro address and ``s1_set_hot`` (-166.9 ps, 437
  endpoints).
* A region below the tag macros (x = 240.3 to 299.7 um, y = 61.8 to 85.8 um)
  for the 293 front buffer flops stopped global placement, as run 15 did for
  the queue. The region's overflow stayed at 2.0394 from the first iteration
  to the 520th::

      [WARNING GPL-0323] Divergence detected between consecutive iterations
      [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

* 2538186 held the sets apart from the 66-bit records with a kept copy of the
  valid bits, so that only sets and valid bits feed the priority chain. The
  28 set flops were still placed at x = 44 to 53 um, and the order queue's
  arrival event into the entry phases led (-82.5 ps on 438 endpoints), with
  the ``ltx_dat_credit`` input at -82.7 ps.

We read the spread between these placements as the placer's, since most new
families sit in units that the change did not touch and stand where the
placer put that unit. Only the first placement improved every figure against
run 17, so 630f212 reverted the three RTL changes and the branch's RTL is
664ac24's. The region was not kept. Placed again from a clean synthesis after
the revert, the branch's head read the first placement's figures to the
picosecond (-96.8 ps on 70 endpoints, TNS -2301.6 ps, the same families), so
the flow repeats a netlist's placement exactly.

=================================  ========  ========  ========  ========  ========
figure                             run 17    run 18,   run 18,   run 18,   run 18,
                                             first     second    third     fourth
=================================  ========  ========  ========  ========  ========
commit                             c3d8904   664ac24   289aad3   4ad9e1b   2538186
cells after synthesis              n/a       101,414   n/a       n/a       101,848
synthesis area (um2)               16,767    16,899    n/a       n/a       16,976
design area after placement (um2)  19,528    19,283    19,452    19,505    19,413
clk_core WNS (ps)                  -225.2    -96.8     -157.5    -166.9    -82.7
failing clk_core endpoints         135       70        215       437       538
clk_core TNS (ns)                  -5.6      -2.3      -6.8      -19.6     -17.3
clk_dp WNS (ps)                    n/a       +529.8    +554.9    +522.9    +561.9
clk_dq WNS (ps)                    n/a       +505.8    +510.2    +516.4    +493.6
worst hold, placed (ps)            -8.8      -9.8      n/a       n/a       -7.2
=================================  ========  ========  ========  ========  ========

Run 17's figures are from the runs table, which does not give its divided clocks. The hold figures are the flow's own
placed report before any repair. The synthesis figures of the second and
third placements were overwritten before they were read.

What was checked
================

On 664ac24 and again on the branch's head after the revert: ``make rtl`` (lint and elaboration at 3, 4
and 5 ways), ``make bench`` (figures above), ``signoff run --only
lock,design,bench,coverage,mutants`` (99.75% of lines and 99.81% of branches,
29 of 30 and 19 of 20 mutants, the two survivors already listed in
``signoff/pending``) and ``scripts/reset_seeds`` (450 runs from random start
states). ``make rtl``, ``make bench`` and the coverage and mutants checks
passed on each of the three reverted commits as well, with the same bench
figures and mutant scores, and ``scripts/reset_seeds`` passed on 289aad3. A
mutant drawn in the head flag logic of 4ad9e1b was caught by
``test=workload``.

``make model`` was not run. The models take lines from the queue at any time,
and the front buffer only makes a line selectable one cycle later, which
changes no rule of the pipeline. The clock tree, routing and sign-off were not
run on any of these placements.

Outcome
=======

The front buffer removes select's loop through the line queue's head in
every placement, and its first placement misses ``clk_core`` by 96.8 ps on
70 endpoints (TNS -2.3 ns), against run 17's 225.2 ps on 135 (-5.6 ns). That
is still short of the target of about -50 ps. What stays open is where the
placer puts the front buffer and the tracker's other units. The buffer lands
beside the queue in every run, so select's inputs still cross the core once,
and the tracker's remaining crossings (the order queue's head and events, the
data pick's search, the link TXIDs into the entries and the merge queue's
keep) move between -40 and -170 ps from one placement to the next.
