=============================================
Run 33: the mended RTL laid out, and run 34
=============================================

Run 33 is the flow of commit fd14b61 with the RTL of design review R48 to R52,
built in an empty build folder from synthesis to global routing (``make grt``,
4 threads to the tree, 8 for global routing) and routed in detail (``make drt
THREADS=12``, under jemalloc, pass cap 50). Run 34 tried one more global
routing adjustment on run 33's tree and was stopped. The ECO round was tried in
several forms (commits 5eb4e72, 9dbc700 and 509b124), and the detailed route was
finished and signed off without it.

Synthesis to global routing
===========================

=================================  =====================  =====================
figure                             run 32 (15c70e8)       run 33 (fd14b61)
=================================  =====================  =====================
cell area after synthesis          17,357 um2             17,431 um2
start utilization                  53.4%                  53.6%
after placement and its repair     -4.50 ps               -6.69 ps (TNS -37.6 ps)
after the tree and its repair      -2.12 / +4.66 ps       -0.49 / +4.83 ps
hold buffers at the tree           not recorded           3,568
global routing before its repair   -30.05 / -17.21 ps     -20.65 / -4.46 ps
global routing after its repair    +0.22 / +0.08 ps       +0.04 / +1.25 ps
hold buffers at global routing     443                    446
wire length, overflow              1,646,756 um, 0        1,568,435 um, 0
extra iterations against overflow  not recorded           8
=================================  =====================  =====================

Stage times: synthesis 6 min, global placement 9 min, resizing 4 min, detailed
placement with the setup repair 5 min, clock tree 15 min (4 threads), global
routing with its repair 27 min (8 threads). The setup and hold figures are the
flow's own, at the slow and fast corner.

Detailed routing
================

Violations after each pass, against run 32 (run 31's global route of the RTL
before R48 to R52, 10 threads), with the pass time at 12 threads:

=====  ===========  ===========  ==============
pass   run 32       run 33       run 33 minutes
=====  ===========  ===========  ==============
0      95,071       91,158       25
1      37,234       34,975       20
2      37,804       34,947       about 25
3      8,611        7,486
4      4,385        3,275
5      2,914        1,724
7      1,955        1,004
10     780          385
12     384          199
15                  74
20                  21
25                  17
30                  5
35                  3
43                  1
49                  1
=====  ===========  ===========  ==============

Run 32 was stopped in pass 13 by the end of its session, so it has no routed
database. Run 33 ended at the cap after 3 h 15 min (peak 39.5 GB, in the first
passes) with one violation, an M3 spacing between ``net34223`` and a VDD shape
at x = 240.6 um, y = 54.8 um, which it had from pass 43 on. The routed wire
is 1,355,778 um with 1,761,350 vias. From pass 29 on, each pass took one to six
minutes.

The violation map after pass 5 (``run33_violations.png`` and ``.txt``, from
``scripts/violation_map.py`` on the pass-5 report) no longer has run 32's
column at x = 220 to 248 um. The markers lie in a few small groups at x = 120,
160 to 180, 200 to 225 and 235 to 245 um::

    VIOLATION_MAP run33_violations5.png 1200x481, 1724 violations in run33_drc5.rpt
    within 0.45 um of an M5 power strap (68 straps, 21% of the core's width): 745 (43%)
    by 20 um band of x: 40:1 80:9 100:8 120:206 140:10 160:455 180:12 200:507 220:324 240:192
    cell density: 0.48 in the 25 tiles of 2.7 um with 20 or more violations, 0.58 in the 3913 placed tiles with none

Run 34: more M2 held back along the column
==========================================

Run 32's route guides (``route.guide``, each net counted once per global
routing cell row) show why the column at x = 220 to 248 um was slow. Where it
crosses x = 230 um the M2 guides take 0.73 to 0.96 of the tracks from y = 0 to
65 um, and 0.86 to 0.96 where the markers of pass 10 lay, against 0.47 to 0.73
in the adjusted box above and 0.53 to 0.87 at x = 150 um. M4 and M6 there are at
0.8 to 0.95 as well. The cells are not denser there: 15.2 to 16.5 signal pins
per um2 at x = 220 to 250 um against 16 to 17.9 at x = 10 to 100 um, which
routed clean. The lookup pipeline, the merge unit and the link receiver sit
east of x = 225 um and the tracker's 256 entries spread west of it, so every
broadcast and gather of the entries crosses there.

Run 34 copied run 33's tree and held back 25% of M2 (instead of 15%) in
x = 215 to 250 um, y = 1 to 66 um. Global routing had no spare horizontal
capacity to send those wires to: after 28 of its 30 extra iterations against
overflow (run 33 needed 8) it was still running, 40 minutes in at 4 threads,
and it was stopped to leave memory to run 33's detailed routing. The change was
not kept.

Scan clock delay
================

In shift the clock muxes pass ``clk_core`` from their scan inputs and skip the
divider flops' clock-to-output, so the divided clocks arrive early. Measured on
run 33's tree with placement parasitics and the flow's clock wire (M5), at the
fast corner:

========================================  ==============  ==============
figure                                    without chain   with chain
========================================  ==============  ==============
clk_dp mean arrival, func / scan input    190.8 / 157.8   190.3 / 191.8
clk_dq mean arrival, func / scan input    191.4 / 158.6   190.8 / 192.6
shift hold at FF                          -27.1 ps (740)  -7.5 ps (59)
shift hold at SS                          +6.0 ps (0)     -12.5 ps (127)
func hold at FF, this probe               -1.92 ps        -1.92 ps
========================================  ==============  ==============

The chain is four BUFx2 between the divider root and both scan inputs
(``flow/scan_clock_delay.tcl``). The hold figures are before any shift repair.
Without the chain the worst shift endpoints are the retire counter and the
line queue's records behind the splitter; with it they are the ``wdata_`` inputs
into the intake's registers, whose shift budget counts from ``clk_core``'s mean
arrival while the registers now see ``clk_dp`` as in func. The same chain was tried
once before, on run 26's placement (b2da325, runs table), and was not kept
because it left the ``wdata_`` inputs 56.4 ps short at SS, when the flow had
no shift round to repair them. The first ECO round adds the chain to run 33,
whose tree has none, and the shift round then repairs those input paths. Run 35
builds it in the tree step (d845382) on run 33's placement: four buffers, 1.6
ps left, and the same slack after the tree as run 33 (-0.49 / +4.83 ps) and
nearly the same at global routing (+0.21 / +0.68 ps, 443 hold buffers,
1,567,959 um).

ECO round
=========

The ECO round of commit 5eb4e72 (``make route THREADS=12``) started on the
routed database. Extracted, it read -124.7 ps setup at SS (TNS -22.1 ns, 725
endpoints), -1.6 ps hold at FF (3 endpoints) and 196 slew violations, against
+0.04 ps setup at global routing. The round added the scan clock chain (four
BUFx2, -1.2 ps left), and its repair took setup to -15.4 ps by the resizer's own
view: 39 slew buffers, 460 new or resized cells, 2,218 threshold voltage swaps
and 240 hold buffers, with 1,121 nets to route again.

Its detailed route of those nets never finished. In the round's own session,
on the C library's allocator, the router's first pass was killed for memory at
10% (28.7 GB beside 5.1 GB of timing data, 47 GB machine). Under jemalloc for
the whole session, the round crashed after its slew repair in the database's
routed-design check (signal 11 in ``dbNet::getSignalWireCount`` from
``designIsRouted``). With two arenas and early trimming the router's pin access
ran several times slower, and it was stopped before it finished. Split into a
session of its own under jemalloc (commit 9dbc700's first form), the
incremental route diverged in its first pass::

    Completing 20% with 0 violations.
    elapsed time = 00:03:51, memory = 43563.01 (MB).
    Completing 30% with 3111524 violations.
    ...
    Completing 70% with 4978571 violations.

and was killed for memory at 49 GB (with 5.7 GB already in swap). The round now
routes every net again from its guides, which the guides of the repaired
database allow (122,976 nets with two or more pins, every one guided), with at
most 30 passes (flow/eco_route.tcl, flow/config.mk). The shift and prune rounds
would need one such route each and are not run.

The route of every net from those guides ran to its end: 94,068 violations
after pass 0, 3,967 after pass 3, 62 after pass 9, 5 after passes 11 and 12,
and none after pass 13, in 2 hours 10 minutes at 12 threads with a peak of 40.5
GB (the flow's own route of run 33 still had 385 after pass 10 and one after 50
passes). It is the first route of the block without a violation. Timing,
however, was far worse, since the changed nets' guides were not those that the
repair had been timed with::

    ECO func after, slow: setup -1326.5 ps (TNS -469149.2 ps), hold 18.6 ps (TNS 0.0 ps)
    ECO func after, fast: setup -846.4 ps (TNS -37537.0 ps), hold -5.0 ps (TNS -13.1 ps)
    ECO func after: 1603 setup and 5 hold endpoints failing, 766 slew, 2 capacitance and 0 fanout violations

The pins over the slew limit (up to 1,501 ps) sit on the changed nets, which
came out three to four times as long as before the round (net33678, from a
BUFx6f to four sinks, 163.5 um routed before the round and 574.2 um after;
net33088, 251.1 and 577.5 um). The round had routed them globally by name
beside the routed wires of every other net, and the global router counted that
capacity twice (GRT-0113 and GRT-0114, capacity underflow, and derated resources
of 174% and 350% over the original on M2 and M4) and never cleared its overflow
in 30 extra iterations. The round now removes every wire and routes every net
globally again, with the flow's own layers, pin access and resistance-aware
layer assignment, and prints the slack of that global route before the detailed
route starts. On run 33, after the same repair, that global route (24 minutes
at 4 threads, 7 extra iterations against overflow, the flow's own took 8) reads
-18.4 ps setup at SS (TNS -28.7 ps, 4 endpoints) and -1.8 ps hold at FF, with 7
slew violations, by the platform's wire figures. Its detailed route of every
net was running when this was recorded.

That database was still finished and given sign-off's DRC and LVS checks
(``signoff run --only drc,lvs``): no DRC marker in the
rules that stock blocks pass (the deck's 258 rules on 81 of the die's 403
windows, with 71,445 markers in 17 rules that stock blocks break too, which
sign-off does not judge), and no LVS short, missing wire, missing label or
untapped well. Both groups failed only on the pending rows that had listed run
24's markers and shorts::

    FAIL  lvs          7 of 8 items passed, 272 s
            fail pending/shorts: nothing fails under the pending row aqaba_wpa:lvs:shorts: remove the row
    FAIL  drc          3 of 4 items passed, 1243 s
            fail pending/*: nothing fails under the pending row aqaba_wpa:drc: remove the row

Cause of the routed setup gap
=============================

Global routing read +0.04 ps after its repair and the extracted route -124.7
ps, on the same cells. The 40 worst routed paths were timed again at global
routing (5_1_grt.odb, the flow's estimate) and on the routed database with its
extracted SPEF. Every one runs through the same cells in both. The routed nets
carry 25% more capacitance than the estimate had given them (median over the 91
nets of 5 fF or more on those paths, 0.97 to 1.52), and each path is 100 to 145
ps slower. On the worst path::

    stage                 cap (fF)       slew (ps)       delay (ps)
                          grt -> routed  grt -> routed   grt -> routed
    place33468/Y          16.3 -> 22.4   33.6 ->  44.2   33.1 ->  32.7
    place33465/Y          25.7 -> 31.8   58.1 ->  70.3   55.7 ->  63.5
    _139419_/Y            27.9 -> 38.4  221.8 -> 305.1  143.9 -> 187.9
    path                 135.1 -> 173.3                 922.6 -> 1042.4

The routed wires carry 0.21 fF per um (median 0.213 over the 19,182 nets of 20
um or more, routed lengths from the database, capacitance from the SPEF), while
the platform's figures give 0.147 to 0.189 fF per um for M2 to M7 and 0.173 for
a signal wire. With the capacitance of M2 to M7 raised by 22%, run 33's global
route reads -77.4 ps (TNS -22.4 ns, 982 endpoints) against the routed -124.7 ps
(TNS -22.1 ns, 725 endpoints). The TNS agrees, and the rest of the worst slack
is the detours of a few long nets. Every repair ahead of routing therefore
worked on loads about a fifth too light. Run 36 lays out the same netlist with
the raised figures (flow/layer_rc.tcl).

Sign-off without the ECO round
==============================

The detailed route (5_2_drt.odb, one router violation) was given the flow's
filler cells and finish stages without an ECO round, in a copy of the build
folder, and ``signoff run`` judged it (``-j 6``, 66 minutes beside other runs;
runs/run33_signoff.txt). When this was recorded, every group had reported but
the proof of the final netlist against the RTL (rtl, still in its ABC cases
after 40 minutes) and the project groups (levels, goals, faults, record), so the
run has no verdict here. For the first time DRC found no
marker in the rules that stock blocks pass and LVS no short, so the pending
rows of run 24's markers and shorts were stale, as were those of the clock
tree, clock slew, capacitance and output hold in shift. The open items are
these:

=================================  =============================================
item                               run 33
=================================  =============================================
setup, func, SS                    -124.7 ps, 726 endpoints, TNS -22.1 ns
hold, func, FF                     -0.8 ps, 2 endpoints (``wdata_data[282]``)
hold, shift, FF / TT               -19.2 ps on 209 endpoints / -2.1 ps on 1
slew, SS / TT / FF                 196 / 90 / 77 pins, worst 494 ps at SS
routing                            1 M3 spacing (VDD and net34223)
gatesim                            ``test=reset_core`` from a random start
=================================  =============================================

The gate-level run fails from one of three random start states: ``cpl_valid``
is 1 in the ``clk_dq`` cycle in which the reset has pulled ``desc_ready`` low.
The RTL bench fails the same way from 14 of 54 random start states
(Verilator seeds 7 to 60), so it is not a layout fault, and the bench's own
runs, which start from a fixed state, pass. Whether ``desc_ready`` falls there
for the halt or for a full queue that the bench takes for the halt was not
traced.

The project's own scripts ran on the same database: the four-state reset check
(11 control outputs known from 32 cycles after release), the divider phase (3 x
16 trials, both dividers restart on one ``clk_core`` edge), the scan shift (40
chains of 375 to 487 flops, 18,994 in all) passed, and the clock report failed
on ``clk_core`` skew alone (280.5 ps at SS over every sink, 46.5 ps without the
divider flops and lockup latches at the root; insertion 308.4, 327.8 and 370.4
ps for ``clk_core``, ``clk_dp`` and ``clk_dq``; SLVT 11.5%). The path-class table (runs/run33_path_classes.rst)
passed with its 49 classes. Its misses are setup inside ``clk_core`` (-125 ps
at SS), hold at the ``wdata_`` inputs (-1 ps at FF) and shift hold inside
``clk_core`` (-19 ps at FF), which agrees with sign-off's -19.2 ps. Every port
class meets hold in shift, where run 24's table had read -62 ps at the inputs
against sign-off's -31.7 ps.
