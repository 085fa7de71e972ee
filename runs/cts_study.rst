=====================================
Clock tree study on run 7's placement
=====================================

Run 7's tree missed every insertion limit (the ``clk_core`` sinks up to
625 ps against 350, the divided clocks 516 and 446 ps against 420). We
rebuilt only the clock tree stage (``do-cts``, 4 threads) on a copy of run 7's
``3_place.odb`` (commit 7948961), several times with different hooks, and
measured each tree with ``scripts/clock_report.tcl``. No timing repair ran in
any of them, since ``flow/post_cts.tcl`` has none.

Cause
=====

Synthesis makes one clock gate for each enable, and the tree builder takes the
gates as sinks of a tree of their own, with one tree below each gate. The eight
merge entries (266 registers each) and the link data and request registers have
their registers spread over most of the east half of the core, so the trees
below those gates took 125 to 270 ps. The builder then balanced everything else
to them: six delay buffers (140 ps) in front of the other gates and seven at the
root of the register tree. On run 7's tree::

    merge entry 6 gate: clock in 303.0, out 351.6 ps, 266 registers at 478 to 625 ps, spread over 196 x 93 um
    tracker entry gate: clock in 455.7 ps, after delaybuf_41 to delaybuf_46 (23 ps each)

Two smaller faults added to it. The scan clock input of each divider's clock
mux was a sink of ``clk_core`` and got 17 delay buffers (arriving at 828 ps),
and the SRAM read clocks were fed by a buffer at the macro pin whose input wire
came 108 um from the branch above (80 ps of wire, 598 ps at the pin).

The measure was part of it too. The report estimated clock wires with the
platform's figure of 51 ohm per um, while the tree is built for M5 (19 ohm per
um) and clock nets route on M4 and above. The same run 7 tree read:

==============================  ============  ============  ============
latest sink, slow corner (ps)   ``clk_core``  ``clk_dp``    ``clk_dq``
==============================  ============  ============  ============
platform clock estimate         624.6         515.6         445.8
M5 clock estimate               525.2         442.9         407.6
global routing of run 7         411.8         357.5         344.4
==============================  ============  ============  ============

The report now estimates clock wires on M5, which is still above the global
routing figures. It also leaves the two divider flops out of the ``clk_core``
skew, since they are tapped at the root on purpose. They still count for
insertion, and their only data inputs are the next state from copies of them
in the core domain, which has 232 ps (``clk_dq``) and 321 ps (``clk_dp``) of
setup slack on the new tree.

Fix
===

``flow/pre_cts.tcl`` now copies each clock gate once for every group of at
most 32 of its registers within 24 um, places each copy at its group with the
enable net shared, and moves a gate that sits more than 10 um from its group.
That gave 931 copies of 741 gates. The gates become ``ICGx2_ASAP7_75t_SL``,
the divider inverters and muxes SLVT, and the muxes' scan clock inputs go to
the root with the divider flops. ``flow/post_cts.tcl`` places each SRAM clock
buffer beside the register leaf buffer nearest to the pin and feeds it from
the same net. The tree builder's settings are unchanged.

Trials, slow corner, placement parasitics, clock wires on M5 unless noted:

=====  =============================================  ==================  ==========  ==========
trial  change                                         ``clk_core`` max    ``clk_dp``  ``clk_dq``
                                                      (skew) ps           max ps      max ps
=====  =============================================  ==================  ==========  ==========
run 7  none                                           525.2 (168.9)       442.9       407.6
A      gates copied                                   441.9 (96.3) [1]_   445.4       401.1
B      A, gates 10 a buffer within 20 um              524.4 [2]_          518.3 [2]_  444.8 [2]_
C      A, SLVT gates and divider cells, scan inputs   406.2 (80.1)        398.1       336.6
       at the root, SRAM clock buffers moved
D      C, ``-balance_levels``                         same as C           same        same
E      C, gates 8 a buffer, groups within 40 um       418.5 (74.0)        398.1       332.1
F      C, gates 8 a buffer                            438.6 (69.4)        398.3       332.7
G      C, groups within 40 um                         438.7 (105.6)       398.0       328.7
=====  =============================================  ==================  ==========  ==========

.. [1] registers only, SRAM clock pins not counted
.. [2] platform clock estimate (A read 507.1 ps there)

C went into the flow and was built again from the commit with the same
figures. The latest ``clk_core`` sinks are tracker entry registers behind
copies of their allocation gate::

    clkbuf_leaf_27_clk_core/A      261.7   17 gates, 29.4 um of wire
    u_alloc_gate.u_cell/CLK        319.2
    alloc_clk buffers, two levels  350.2 to 405.2
    desc[1] clock pin              406.2

The earliest are the same kind of register behind a leaf with 5 gates, at
326.2 ps. The pin to the root buffer takes 89 ps of that (the port's driver,
a long-wire buffer and 74 um to the core's middle).

Before and after
================

``scripts/clock_report.tcl`` (clock wires on M5) on run 7's tree and on the
tree of this change, both on run 7's placement (``cts_study_clock.txt``):

=========================  ===============  ===============  ===============  ===============
figure (ps)                run 7, SS        this tree, SS    run 7, FF        this tree, FF
=========================  ===============  ===============  ===============  ===============
``clk_core`` insertion     356.3 to 525.2   326.2 to 406.2   245.2 to 375.4   230.2 to 290.6
``clk_core`` skew          168.9            80.1             130.2            60.3
``clk_dp`` insertion       397.8 to 442.9   352.0 to 398.1   223.7 to 269.0   210.8 to 256.3
``clk_dp`` skew            45.1             46.1             45.4             45.5
``clk_dq`` insertion       375.1 to 407.6   294.4 to 336.6   208.3 to 249.1   172.1 to 206.9
``clk_dq`` skew            32.5             42.2             40.7             34.8
SLVT share                 12.6%            15.7%            12.6%            15.7%
=========================  ===============  ===============  ===============  ===============

The divided clocks now meet their limits at both corners, and ``clk_core``
meets them at the fast corner only. The tree stage's own report, after
``flow/post_cts.tcl`` and with no repair:

=========================  ===============  ===============
figure                     run 7            this tree
=========================  ===============  ===============
setup WNS (ps)             -240.5           -288.5
setup TNS (ns)             -133.6           -145.1
hold WNS (ps)              -166.5           -93.2
=========================  ===============  ===============

The worst setup endpoints are the same tracker families as in run 7
(``held_wake``, the entry phase). At the worst one the capture clock arrives
117 ps earlier than on run 7's tree and the data 69 ps earlier, so it lost
48 ps. Hold at the fast corner alone reads -69.2 ps on this tree, on retire
counter and line queue registers (run 7's tree was not read that way).

What failed or went unchecked
=============================

* Smaller clusters of gates (B, E, F) and larger register groups (E, G) gave
  later sinks or more skew, and ``-balance_levels`` changed nothing.
* The copied gates share their enable nets unbuffered. The merge entries'
  enables drive up to 28 gates, with a slew of 1.35 ns, and miss setup by up
  to 168 ps (79 of 1,672 enables negative, against 43 of 747 on run 7's tree,
  worst -192 ps). They need buffering before the tree or repair after it.
* ``clk_core`` is still 56 ps over its limit at the slow corner, and its skew
  0.1 ps over. The next step is a designed trunk from the pin, whose first
  89 ps are spent before the root buffer, and even loads on the gates' leaf
  buffers.
* No timing repair, routing or sign-off ran on this tree, and the clock pin
  slew, the shift mode and the equivalence of the copied gates were not
  checked.
