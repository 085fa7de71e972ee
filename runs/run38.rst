==================================================
Run 38: supply via stacks on the M3 tracks, routed
==================================================

Run 37's GDS after its ECO round broke the kit's M3.S.1 at (235.786, 37.8) um:
9 nm between the M3 pad of a VSS via stack and a wire on the next track but
one. Sign-off's drc group passed that GDS. It runs the flow's KLayout deck on
some windows of the die, and the deck's M3.S.1 check drops every marker that
touches an edge of 36 nm or less; the pad's sides are 28 nm long. The same
place held the M3 spacing to VSS that run 37's router reported after its last
pass, beside the M5 strap at x = 235.8 um where its first route had left 9 of
its 10 violations.

Cause
=====

Each M5 strap lands a via stack from M2 to M5 on every rail of its net. The
stack's M3 pads are 90 nm wide around the strap's centre, with three V2 cuts at
the M3 track pitch of 36 nm. Read from run 37's floorplan (the flow of
af0440e, rebuilt here): the regular straps' centres lay 3 nm off the M3 tracks
(offsets 0.3 and 5.7 um from the core's left edge), which leaves 21 nm to a
wire on one side and 15 nm on the other, so the router loses that track beside
every stack. The straps in the macro channels had their offsets rounded to 24
nm and lay 1 to 33 nm off; the VSS strap of the channel from 229.02 to 239.26
um, centred at x = 235.836 um, lay 9 nm off, which leaves 9 nm to a wire on the
track beside the pad::

    VSS VIA23_1_3_36_36 M3 235.7910 37.7860 235.8810 37.8140   (pad, um)
    M3 tracks at x = 0.009 + 0.036 k um: 235.773, 235.809, 235.845, 235.881

Fix
===

``flow/pdn.tcl`` (commit cd89363) moves every M5 strap's centre to the nearest
M3 track: the regular offsets become 0.297 and 5.697 um, and the channel straps
are snapped the same way. The strap pitch of 10.8 um is 300 M3 tracks, so
every regular strap keeps its track. On the new floorplan all 40,368 supply V2
cuts are centred on M3 tracks. ``flow/check_floorplan.tcl`` holds this as its
15th check; it passes on the new floorplan and fails on a floorplan made from
the same tapcell database with af0440e's pdn.tcl (40,368 of 40,368 cuts off,
3 nm at the regular straps).

``scripts/metal_spacing.py`` measures every facing pair of M1 to M3 edges over
the whole die, each pair held to the rule of its two edge lengths, and fails on
any gap under 18 nm. On the flow's stock design for the kit
(designs/asap7/gcd of OpenROAD-flow-scripts as installed, routed here at 2
threads) it finds no gap under 18 nm, and 8 M3.S.2 gaps of 21 nm (the end of a
supply pad against a wire, the regular 3 nm offset of the stock grid) and 2
M3.S.4-5 gaps of 27 nm (two wire ends on one track), so it prints those two
rules without judging them. It fails on the input that
``tests/cases/metal_spacing_cases.py`` writes (a 90 x 28 nm M3 pad 9 nm from a
wire: one gap under 18 nm) and passes on the same pad 18 nm from the wire.

Flow from the floorplan
=======================

The build folder was empty at the start of this session. Synthesis ran with
the flow of af0440e (``make grt THREADS=12``, stopped in placement once the
cause was found), and commit cd89363 leaves synthesis unchanged, so ``make grt
THREADS=14`` kept it and ran from the floorplan (global routing 28 min 30 s).
The straps change the placer's routability estimate, so placement differs from
run 37's:

=====================================  ==============  ==============
stage (setup at SS / hold at FF, ps)   run 37          run 38
=====================================  ==============  ==============
placed, after the repair               -17.79          -4.84
after the tree                         -6.67 / +4.73   -2.37 / +0.62
global routing, before the repair      -28.45 / -26.18 -29.36 / -43.73
global routing, after the repair       +0.04 / -8.41   +0.14 / -32.56
global routing wire                    1,607,816 um    1,607,256 um
=====================================  ==============  ==============

Global routing has no overflow. Its hold repair stopped at -32.56 ps on a scan
link inside a tracker entry (``parked`` SI in way 3, set 10; RSZ-0064 after 440
iterations), the kind of pin that flow/hold_buffers.tcl mends in the ECO round;
the repair at global routing does not call it.

Detailed routing
================

``make drt THREADS=14`` under jemalloc took 3 h 4 min (peak 40.6 GB), with no
other job beside it after its first passes:

=====  ===========  ===========
pass   run 37       run 38
=====  ===========  ===========
0      91,437       73,161
1      33,671       29,749
2      31,740       30,136
3      5,963        6,908
5      1,726        2,348
9      563          845
12     148          158
14     98           97
20     16           33
27     10           5
30     10           5
=====  ===========  ===========

Pass 0 fell by a fifth against run 37. From pass 5 the violations gathered in
x = 223 to 241 um, y = 27 to 59 um: 913 of the 2,372 after pass 5 and almost
45 of the 47 after pass 15 (the other two at x = 173 um), mostly M2 shorts and end-of-line rules between
signal nets, beside the straps at x = 224.4 (VSS), 232.4 (VDD, channel), 235.8
(VSS, channel) and 240.6 um (VDD). That band holds two channel straps besides
the regular ones, and the channel straps run the full height of the core,
through the rows below the macros, although the channel they feed lies beside
the macros. The route ended at its cap of 30 with 5 violations, all on M2 at x
= 224.63 to 224.68 um, 0.25 um east of the VSS strap at 224.397 um, among the
pins of an OA22x2, an AND4x1 and an AO21x1 placed against the strap's stacks::

    Short                   M2  (224.635, 28.188)  _000619_ / net42306
    Lef58SpacingEndOfLine   M2  (224.627, 31.770)  _074391_ / _074417_
    Lef58EolKeepOut (3)     M2  (224.627, 31.770)  _074391_ / _074417_

No violation is left at the channel strap at x = 235.8 um, where run 37's
router left its M3 spacing to VSS. The short is a fault of the layout.

Finish and whole-die spacing
============================

The first route was finished as it is (``make route ECO=none`` and ``make
finish ECO=none``, 14 threads, 6_final.gds at 19:33), without the ECO round,
since the round's route of every net (about three hours) did not fit in this
session. The finish stage's extraction reads setup -47.73 ps at SS (TNS -1.25
ns); its hold was not read here, and no sign-off group ran on this route.

``scripts/metal_spacing.py`` on that 6_final.gds (1 min 54 s,
runs/run38_metal_spacing.txt) finds no gap under 18 nm on M1, M2 or M3 over the
whole die, and nothing under M2.S.1 to S.3 or M3.S.1 and S.3. It fails on 13
M2.S.4-5 gaps of 26 to 30 nm between two 18 nm wire ends (31 nm needed), one of
them the router's end-of-line violation at (224.640, 31.779) um; the stock
design shows this class on M3 (27 nm) but not on M2, so the script judges it.
It counts 14,451 M3.S.2 gaps (18 nm at the smallest, the ends of supply pad
stacks and wire jogs against wires) and 2,251 M3.S.4-5 gaps (27 nm at the
smallest) without judging them. The router's M2 short at (224.635, 28.188) um
is an overlap of two nets, not a gap, so this script cannot see it; LVS can.

The picture runs/run38_route.png is this route, cells coloured by unit.

Sign-off decks
==============

``signoff run --only drc,lvs,routing,antenna --seed 5 -j 3`` then ran on this
6_final, with the project's deck ``signoff/metal_spacing.drc`` in the drc group
(runs/run38_decks.txt). The kit's deck ran on 81 of the die's 403 windows
(seed 5 draws the window of run 37's M3.S.1 place) and found nothing beyond
the rules that stock blocks break. The project's deck, over the whole die in
5 min 40 s on one core, gave the same counts as the Python script: 13 M2.S.4-5
gaps, 14,451 M3.S.2 and 2,251 M3.S.4-5 pairs (the last two counted, not
reported). The drc group took 41 minutes.

=========  =====================================================
group      run 38, first route
=========  =====================================================
drc        FAIL: own/metal_spacing/M2.S.4-5, 13 gaps
lvs        FAIL: one short, ``_000619_`` to ``net42306`` on M2 at
           (224.658, 28.197) um
routing    open: the router's 5 violations (3 EOL keep-out, one
           end-of-line spacing, one short), all at x = 224.6 um
antenna    N/A (the kit has no antenna rules)
=========  =====================================================

The M2.S.4-5 gaps are line ends on neighbouring tracks, offset in x, for
example at (5.931, 0.833) um a wire ending at x = 5.927 um on the track at
y = 0.846 to 0.864 um and another starting at x = 5.935 um on the track below
(y = 0.801 to 0.819 um), 8 nm apart in x and 27 nm in y (28.2 nm). The
technology LEF's M2 rules give the router an end-to-end spacing of 31 nm only
for ends that face each other within 20 nm (``ENDOFLINE 0.025 WITHIN 0.02
ENDTOEND 0.031``), and a corner spacing of 20 nm, so to the router these pairs
are legal. Only the one at (224.640, 31.779) um is also a router violation.

Not done
========

The timing groups, the ECO round's sign-off and the remaining groups did not
run on this route. The
channel straps run the full height of the core, although the channels that
they feed lie beside the macros; ending them at the macro rows would take two
stacks per rail out of the band where the router's last violations gather,
and was not tried.
