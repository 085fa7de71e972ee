================================================================
Run 8: registered tracker broadcasts and gate copies in the tree
================================================================

Run 8 took commit 8fed151 through ``make place`` (4 threads, beside run 7's
detailed routing) and commit c24d647 through ``make cts`` (4 threads). It
carries the RTL fixes for the failing families of run 7:

* the leaving line and the parked answer reach the tracker entries from a
  decode register of one flop per entry, select counts the lines in compare
  and decide from registers, and the request credit is taken one cycle after
  the request port register (design review R35);
* the data pick no longer masks the line it has just given, so the data
  scheduler's take only loads the pick's position registers, and the merge
  queue registers its drop bit beside the freed count (R34);

and the clock tree hooks of the clock tree study (``cts_study.rst``): every
clock gate copied for each group of its registers, SLVT gates, the muxes'
scan clock inputs at the root, and the enable nets of the copies repaired
before the tree. Setup repair of the worst tenth of the failing endpoints and
hold repair now run after the tree.

Placement
=========

Both divider flops fell in one scan chain this time, so the stitching hook
put a single lockup latch behind the second of them::

    Scan stitch: 32 chains, 18344 flops, 3 synchronizer first stages, 2 divider flops last in their chains, behind lockup latches

The clock tree hook expected one latch behind each divider flop and stopped::

    Error: cts.tcl, 6 pre_cts: 0 lockup latches behind u_clock_reset.dq_divider$_DFF_P_, not 1

A divider flop followed by the other divider flop needs no latch, because
both are clocked at the root. The hook now accepts that and only fails when
neither has a latch (c24d647).

=================================  ==============  ==============
figure                             run 7           run 8
=================================  ==============  ==============
cells after synthesis              99,114          98,812
cells after placement              109,619         111,526
design area after placement (um2)  18,970          19,223
clk_core WNS placed (ps)           -193.8          -289.6
failing clk_core endpoints         1,260           825
clk_core TNS placed (ns)           -92.4           -42.7
worst crossing, placed (ps)        +451.7          +435.0
=================================  ==============  ==============

Placed figures are from ``flow/report_clock_pairs.tcl``
(``run8_place_timing.txt``). The families of run 7 are gone or down to
-60 ps or less, and the failing endpoints fell by a third. The worst slack
moved to a path that the data pick change exposed: the write stage's conflict
bit (``s3_conflict``, one register per way) reaches the 64 entries of its way
through a buffer tree of 370 ps, takes the line out of the data pick's
request vector and runs through the two-level search (-289.6 ps, 16
endpoints). The same register-per-way fan-out sets the next family,
``s3_park`` into every entry's phase (-170.7 ps, 506 endpoints). Both are
fan-out over the core, not logic, so commit fd9d389 loads a copy of each
write-stage command register for every group of 16 entries (run 9).

Clock tree and repair
=====================

The hook copied the gates and built the tree as in the study on run 7's
placement::

    Clock tree: 976 copies of 741 clock gates placed at their register groups, 605 gates moved to their registers
    [INFO RSZ-0038] Inserted 415 buffers in 203 nets.

The 415 buffers are the repair of the copies' shared enable nets, before the
tree. Setup repair then worked on the worst tenth of the failing endpoints
for about 10 minutes, and hold repair for about 15:

=====================================  ===========  ===========
figure (slow setup, fast hold)         start        after repair
=====================================  ===========  ===========
setup WNS (ps)                         -438.2       -193.7
setup TNS, all endpoints (ns)          -120.8       -45.1
setup failing endpoints                1,257        1,012
hold WNS with the 20 ps margin (ps)    -152.5       -68.1
hold TNS (ns)                          -101.5       -8.1
hold endpoints under the margin        14,387
hold buffers inserted                               16,590 (+5.5% area)
=====================================  ===========  ===========

After the hold buffers, detailed placement failed::

    [ERROR DPL-0036] Detailed placement failed.

The cells named in its messages (DPL-0035) are mostly registers, gate copies
and clock buffers of the line queue and the line splitter. No database was
written, so this tree has no clock report and its hold paths were not read.
With 18,344 scan flops and ``scan_en`` left free in the flow's constraints,
every Q to SI link of the chains is timed, and 14,387 endpoints under the
margin suggest that the chain links, which run between neighbouring registers
on different gate copies, make up much of it. ``flow/post_cts.tcl`` now
repairs setup only (41ec79b). The split of the hold misses between scan and
functional paths is the next step, before choosing a smaller margin or a
chain order by clock leaf.

Setup after the tree started 150 ps worse than placed (-438.2 against
-289.6 ps). Its paths were not read either, for the same reason.
