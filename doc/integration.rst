===========================
Aqaba-WPA integration notes
===========================

Aqaba-WPA is hardened as one flat block, ``aqaba_wpa``, placed once per host
port. It runs from one clock pin, ``clk_core`` at 1.0 GHz from the link
reference, and makes its 500 and 250 MHz clocks itself. The wide ports sit on
the south edge in the spine's bit order, and clock, reset, scan and phase pins
on the west edge. The ports and their behaviour are in the interface
specification, and the design in the specification.

The block is not signed off yet. The figures below come from the runs in this
table, and each table names the run it was taken from. When a later run
replaces one of them, only the run column and the figures change.

=====================  ==========================================================  ===========
run                    what was run                                                commit
=====================  ==========================================================  ===========
run 24                 ``make signoff``, the flow from synthesis to the routed     2229be7
                       database and sign-off (RTL of 17c5438)
run 24, path classes   ``scripts/path_classes.tcl`` on run 24's database           fc08928
run 24, port timing    ``make views port-timing THREADS=2`` on run 24's database   76a609a
run 24, divider phase  ``scripts/divider_phase`` on run 24's synthesized and       06a8698
                       routed netlists
bench 664ac24          ``make bench`` (``signoff run --only lock,design,bench``)    664ac24
bench 6d9be33          ``make bench`` on the RTL of design review R48 to R52        6d9be33
=====================  ==========================================================  ===========

Pins
====

The south edge carries 1,495 signal pins, west to east in the spine's order,
and the west edge the 88 clock, reset, phase and scan pins. Inside each south
group the controls come first, then each bus least significant bit first. The
order is held in ``flow/spine_order.txt``, which the pin script and the
floorplan check both read. Pins alternate between two layers along each edge.
The die is 302.40 by 120.96 um.

=================  ======  ==================  ========  =======================
group              pins    span (um)           layers    run
=================  ======  ==================  ========  =======================
``desc_``          130     x = 4.7 to 30.0     M5, M7    run 24
``cpl_``           66      x = 30.2 to 43.0    M5, M7    run 24
``wdata_``         578     x = 43.1 to 156.3   M5, M7    run 24
``ltx_``           386     x = 156.5 to 232.0  M5, M7    run 24
``lrx_``           335     x = 232.2 to 297.7  M5, M7    run 24
reset pins         3       y = 3.1 to 4.9      M4, M6    run 24
``phase_dp/dq``    2       y = 5.8 to 6.7      M4, M6    run 24
scan pins          82      y = 7.6 to 82.3     M4, M6    run 24
``clk_core``       1       y = 45.8            M6        run 24
=================  ======  ==================  ========  =======================

The south pins are 0.196 um apart at the median and never closer than
0.148 um. ``clk_core`` sits near the middle of the west edge, so that its tree
reaches the north and south of the core over about the same distance.

Clocks
======

``clk_core`` is the only clock pin. Two divider flops beside it make
``clk_dp`` (2:1) and ``clk_dq`` (4:1). Every ``clk_dq`` rising edge is a
``clk_dp`` rising edge and a ``clk_core`` rising edge. The divided clocks never
leave the block, but the ``wdata_``, ``desc_`` and ``cpl_`` ports are timed
against them, so the transport engine must run its own 500 and 250 MHz clocks
in phase with them.

The latency from the ``clk_core`` pin to the register clock pins is given
below, with extracted parasitics. The divider flops hang at the root on
purpose (18.2 to 18.4 ps at SS, 7.9 to 8.0 ps at FF) and are left out of these
figures. The
divided clocks include the divider flop and the clock mux ahead of their
trees.

========  ======  ===============================  ===============================  ============
clock     sinks   SS min / mean / max (ps)         FF min / mean / max (ps)         run
========  ======  ===============================  ===============================  ============
clk_core  15,504  317.0 / 350.1 / 418.1            224.7 / 250.4 / 314.2            run 24
clk_dp    759     303.2 / 355.2 / 417.4            180.3 / 223.2 / 282.6            run 24
clk_dq    2,648   350.6 / 377.0 / 401.1            205.3 / 225.2 / 245.7            run 24
========  ======  ===============================  ===============================  ============

The mean arrivals set the offsets between the trees, which the crossings are
timed with. At SS ``clk_dp`` arrives 5 ps and ``clk_dq`` 27 ps after
``clk_core``, at FF 27 ps and 25 ps before it (run 24, path classes). The
figures above come from ``scripts/clock_report.tcl`` in run 24's sign-off.

Phase outputs
-------------

``phase_dp`` and ``phase_dq`` give the phase of the divided clocks. Each is a
flop on ``clk_core`` and is 1 in every core cycle that starts with a rising
edge of its clock. The transport engine samples them on ``clk_core``. If it
samples ``phase_dp`` at 1 at core edge t, then ``clk_dp`` rose at t - 1 ns and
rises next at t + 1 ns. If it samples ``phase_dq`` at 1 at edge t, ``clk_dq``
rises next at t + 3 ns. The engine can divide ``clk_core`` itself and compare
its own phase with the sampled one in every cycle. On a mismatch it holds its
dividers for one core cycle and repeats until they match, making no transfer
meanwhile. Holding a divider only lengthens a pulse, so its clock never
glitches.

==============  ==========  ===================================  ====================
output          budget      clock to output, SS late / FF early  run
==============  ==========  ===================================  ====================
``phase_dp``    0.30 ns     503 / 286 ps                         run 24, port timing
``phase_dq``    0.30 ns     508 / 289 ps                         run 24, port timing
==============  ==========  ===================================  ====================

The clock-to-output figures are taken at 5 fF from the ``clk_core`` pin, with
the derates, the latest at SS and the earliest at FF. Against their budget the
two outputs keep 499 ps of setup slack at SS and 63 ps of hold slack at FF
(run 24, path classes). The
dividers stop low during a block reset, and both phase outputs are 0 while
they are held. They start together on one core edge, and the first core cycle
after that edge has both phase outputs at 1. A second ``rst_core_n`` pulse
that arrives in the stop runs them again until a second stop. The engine must
therefore follow the phase outputs after every ``rst_core_n`` pulse, not only
at power-up. The ports stay closed for about 20 core cycles after the start,
which is ample time to lock.

Resets
======

The three reset pins are asynchronous, active low, and synchronized on
``clk_core`` inside the block, so ``clk_core`` must run while any of them is
low. The block stretches every domain reset from the pin and needs no
sequencing between the pins. At power-up all three can be released together
once ``clk_core`` is stable.

==================================  ==================  =========================================  ===================
reset                               minimum at the pin  what the block does                        measured
==================================  ==================  =========================================  ===================
``rst_core_n`` alone                4 core cycles       core domain reset 21 core cycles, the      divider table below
                                                        transport domains 32 to 33, dividers stop
                                                        low and restart together
all three pins together             4 core cycles       as ``rst_core_n``, with the transport      divider table below
                                                        domains held while a transport pin is low
``rst_dp_n`` or ``rst_dq_n`` alone  4 core cycles       transport domains reset for at least 28    bench 664ac24
                                                        core cycles, the core domain flushes, the  (``test=reset_transport``)
                                                        dividers run on
==================================  ==================  =========================================  ===================

The lengths follow the specification, section Minimum lengths, for a pulse of
exactly 4 core cycles. A longer ``rst_core_n`` pulse lengthens the block reset
by the cycles beyond 5.

``scripts/divider_phase`` pulses ``rst_core_n`` alone, and all three pins
together, for 4 core cycles from random start states of the clock and reset
unit, and checks that both divided clocks restart on one ``clk_core`` edge and
keep periods of 2 and 4 core cycles. The routed runs take the SDF that OpenSTA
writes from the final database, applied to the clock and reset unit, the logic
and flops that drive it, its clock paths from the ``clk_core`` pin and its
paths to the output pins (270 instances), while the rest of the block runs
without delays. Icarus does not run the SDF's timing checks, so setup and hold
of these paths are shown by the path-class table. Every trial of the 48 passed,
and the restart edge did not move with the delays. The trials change the pins
half a cycle after a core edge. At any phase, for a 4-cycle pulse the dividers
restart at the 20th core edge after the last edge that samples the pin low,
which is 19 to 20 core cycles after the pins rise (one less from a random start
state).

=======================  ======  ==========================  ================================  =====================
netlist and delays       trials  pins high to restart edge   restart edge to mux outputs       run
=======================  ======  ==========================  ================================  =====================
synthesized, no delays   16      18.5 to 19.5 core cycles    not timed                         run 24, divider phase
routed, SS delays        16      18.5 to 19.5 core cycles    119 ps (clk_dp), 119 ps (clk_dq)  run 24, divider phase
routed, FF delays        16      18.5 to 19.5 core cycles    56 ps (clk_dp), 55 ps (clk_dq)    run 24, divider phase
=======================  ======  ==========================  ================================  =====================

``rst_core_n`` resets the whole block and forgets every transaction, so the
host link must be reset for this port at the same time. The host must:

* drop every transaction of the block that it has outstanding (grants, data and
  snoops), and treat every line it records as granted to the block as given up
  without data,
* set its ``lrx_`` credit counts to 0 and send nothing on ``lrx_`` until the
  block returns its initial credits (8 response, 8 data and 4 snoop credits, one
  pulse per cycle),
* give its ``ltx_`` credits (at most 63 per sub-channel) only after it has seen
  the first ``lrx_`` credit pulse, because pulses sent while the core domain is
  in reset are lost.

What each port does during and after each reset is given in the interface
specification, section Resets at the ports.

``rst_dp_n`` and ``rst_dq_n`` reset only the transport side, and the link keeps
running. The block flushes its lines with ordinary link messages, so the host
needs no action. The transport domains leave reset 16 core cycles after both
pins are high and the flush has ended, which takes up to about two host round
trips.

After either kind of reset the transport engine must treat every descriptor
without a completion as lost, with its write data. Lines of such a descriptor
that had already left may have reached host memory. The engine starts again
with a new descriptor and its first beat, at the first edge at which ready is
1.

Port timing
===========

Every port is registered at the block edge. Each budget is an external delay,
the same for inputs and outputs, against the port's own clock. It is measured
from the mean arrival of that clock at the block's own registers, which is the
mean of the early and late clock latency over every register of the clock, at
each corner. Before the clock tree is built the clocks are ideal, and the
budgets are then measured from the clock edge itself. The minimum external
delay is 0 for every port. The constraints assume a ``BUFx4_ASAP7_75t_L``
driving every input and 5 fF on every output.

======================================  ========  =====  ======  ==============
ports                                   clock     mode   period  external delay
======================================  ========  =====  ======  ==============
``ltx_``, ``lrx_``                      clk_core  func   1.0 ns  0.45 ns
``phase_dp``, ``phase_dq``              clk_core  func   1.0 ns  0.30 ns
``scan_in``, ``scan_en``, ``scan_out``  clk_core  func   1.0 ns  0.30 ns
``wdata_``                              clk_dp    func   2.0 ns  0.8 ns
``desc_``                               clk_dq    func   4.0 ns  1.6 ns
``cpl_``                                clk_dq    func   4.0 ns  2.0 ns
``scan_in``, ``scan_en``, ``scan_out``  clk_core  shift  10 ns   4.0 ns
functional ports                        clk_core  shift  10 ns   as in func
======================================  ========  =====  ======  ==============

After the setup uncertainty this leaves 0.52 ns inside the block for the link
ports, 1.14 ns for ``wdata_``, 2.28 ns for ``desc_`` and 1.88 ns for ``cpl_``.
In shift the functional ports keep their budgets against ``clk_core``. Setup
never binds there at 10 ns, but hold does, because the divided trees then
carry ``clk_core`` without their divider flops. The worst setup and hold
slack of each port class at SS and FF stands in the hand-off path-class table
of the routed run that the README names, which counts each budget from the
register nearest the mean arrival with the wires read, as sign-off does.

The reset pins are the one timing exception. Each drives only the first flop
of its synchronizer, with a bound of one core period and no hold check.

Full throughput (32 B per core cycle) also asks something of the transport
engine. A descriptor must lead its first beat by D of at least R + L - 256 ns,
where R is the host round trip and L the block's own latency, about 26.5 ns
(the specification, section Descriptor lead). Descriptors must also average
two lines or more, because the port takes one descriptor per ``clk_dq`` cycle.

===========  ============================  ============================================  =============
R            lead D needed                 measured                                      run
===========  ============================  ============================================  =============
250 ns       20.5 ns (11 ``clk_dp``        32.0 B per core cycle in the workload run     bench 6d9be33
             cycles)                       (``test=workload``)
232 ns       none (limit about 229.5 ns)   32.0 B per core cycle, page-strided           bench 6d9be33
                                           descriptors with no lead (``test=stride``)
===========  ============================  ============================================  =============

Modes and scan
==============

There are two modes, and both are delivered as constraints.

======  ========================================  =================================
mode    clocks                                    case analysis
======  ========================================  =================================
func    ``clk_core`` 1.0 ns, ``clk_dp`` 2.0 ns,   ``scan_mode`` = 0, ``scan_en`` = 0
        ``clk_dq`` 4.0 ns
shift   ``clk_core`` 10 ns on every flop          ``scan_mode`` = 1, ``scan_en`` = 1
======  ========================================  =================================

In func the divided clocks are generated clocks on the outputs of the two
clock muxes (``u_clock_reset.u_clk_dp_mux.u_cell/Y`` and
``u_clock_reset.u_clk_dq_mux.u_cell/Y``), divide-by-2 and divide-by-4 of
``clk_core``. In shift ``scan_mode`` makes both muxes pass ``clk_core``, so
there are no divided clocks and every flop, the dividers' own included, shifts
on ``clk_core`` at 100 MHz. Clock gates are forced on by ``scan_en``. Capture
with ``scan_mode`` at 1 and ``scan_en`` at 0 is not a timed mode of this block.

==========================  =================================================  ============
scan                        figure                                             run
==========================  =================================================  ============
chains                      40, ``scan_in[39:0]`` to ``scan_out[39:0]``         run 24
flops                       18,887, 375 to 485 a chain (limit 600)             run 24
chains by func domain       32 clk_core, 2 clk_dp, 6 clk_dq, none mixed        run 24
shift clock                 ``clk_core``, 10 ns                                run 24
lockup latches              1, ``scan_lockup_5`` (``DLLx1_ASAP7_75t_L``)       run 24
shift through every chain   passed, 96 or more bits through each               run 24
==========================  =================================================  ============

The chains are stitched by location and never mix functional clock domains.
The two divider flops are clocked at the root of ``clk_core``, about 330 ps
ahead of the other registers at SS. They stand next to last in their chain
(chain 5 in run 24, the 2:1 flop and then the 4:1 flop), followed by a lockup
latch that is open while the root clock is low and by the chain's last
register, so every ``scan_out`` is driven by a register on the tree. The latch
adds no shift stage. The tester strobes ``scan_out`` late in the low phase of
``clk_core``, as for every other chain.

While the flow places and repairs the block, ``scan_en`` is left free in func
with a ten-cycle multicycle, so that the scan paths get hold repair. The func
constraints of the hand-off hold it at 0.

Note that the shift constraints leave every register behind a clock gate
untimed in a chip that is timed with the kit's stock Liberty. The kit makes
the falling CLK to GCLK arc of each ICG cell conditional on
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 that condition is constant,
and OpenSTA then also drops the gate's unconditional rising arc, so no clock
edge reaches the registers behind the gate (11,220 of the block's 18,897
clock pins in run 21). To time shift with these constraints, the chip must
read the ICG cells with that condition removed from their GCLK timing groups,
as every shift session of ours does (``flow/gate_arcs.tcl`` writes such a
copy of a sequential Liberty file). Holding the scan flops' SE pins at 1 in
place of ``scan_en`` also clocks them, but it times ``scan_en`` into the SE
pin of every gate as well, which shift does not need.

Setup uncertainty is 30 ps on ``clk_core``, 60 ps on ``clk_dp`` and 120 ps on
``clk_dq``, hold uncertainty 8 ps on all three, with 5% OCV on cells and nets.
The SRAM macros have a typical timing view only, so they are derated by 10%
instead, and every figure that rests on them is an estimate.

Power
=====

The block's supply pins are the straps of its top mesh. Each of ``VDD`` and
``VSS`` has 16 pins on M9 (1.6 um wide, running north to south) and 12 on M8
(running east to west), which the chip grid must strap to. Signals stay on M1
to M7.

The static IR-drop limit of 3% per rail (21 mV at 0.7 V) is shared between
this block and the grid above it, since their drops add. The block's share
was judged at the workload's power with the SRAM macros assumed as below.

================================================  ==========================  ============
figure                                            value                       run
================================================  ==========================  ============
power, workload, TT                               145.4 mW                    run 24
macro power assumed                               4 mW per 128x64 (9),        run 24
                                                  2.5 mW per 64x64 (4),
                                                  46 mW in all
IR drop, VDD                                      1.63% (11.4 mV), at a tag   run 24
                                                  macro
IR drop, VSS                                      2.10% (14.7 mV), at a       run 24
                                                  macro clock buffer
share of the 3% used by the block                 54% of VDD, 70% of VSS      run 24
left for the levels above                         1.37% (9.6 mV) on VDD,      run 24
                                                  0.90% (6.3 mV) on VSS
================================================  ==========================  ============

Hand-off views
==============

``make views`` builds the hand-off views from the routed database:

* GDS and LEF of the block,
* two Liberty timing models for each corner, mode func: ``aqaba_wpa_slow.lib``
  and ``aqaba_wpa_slow_min.lib`` for SS, ``aqaba_wpa_fast.lib`` and
  ``aqaba_wpa_fast_min.lib`` for FF,
* the scan-inserted gate netlist, its SPEF and its scan chains,
* the SDC of both modes for each corner, ``aqaba_wpa_func_slow.sdc`` and so
  on. The two files of a mode differ only in the register that each port
  budget counts from, which is the register nearest the mean clock arrival
  at that corner.

Timing models
-------------

Every arc of the models is related to ``clk_core``, the block's one clock pin,
and counts from its rising edge. The arcs of the ``wdata_``, ``desc_`` and
``cpl_`` ports therefore include the divider flop, the clock mux and the tree
of their own clock. We chose this over modelling the divided clocks
themselves. They are made inside the block and never reach a pin, a Liberty
arc can only name a pin, and the chip's timer would need clocks on pins that
the LEF does not have. With all arcs on ``clk_core``, the models say what the
chip sees at that pin, and the divided clocks come back as multicycle paths,
the same ones the transport engine's own 500 and 250 MHz logic needs. With the
engine's clocks in phase with ours (see Phase outputs), the chip constrains
the ports of the divided clocks as below. The inputs end at the block's pins,
and the outputs are reached through them.

==================================================  ========  ====================================
ports                                               clock     multicycle, setup / hold
==================================================  ========  ====================================
``wdata_valid``, ``wdata_data``, ``wdata_be``       clk_dp    2 / 1, ``-end``, ``-to`` the pins
``wdata_ready``                                     clk_dp    2 / 1, ``-start``, ``-through`` it
``desc_valid``, ``desc_data``, ``cpl_ready``        clk_dq    4 / 3, ``-end``, ``-to`` the pins
``desc_ready``, ``cpl_valid``, ``cpl_data``         clk_dq    4 / 3, ``-start``, ``-through`` them
==================================================  ========  ====================================

For example, with the block placed as ``u_wpa``, the write data gets::

    set wdata_in [get_pins {u_wpa/wdata_valid u_wpa/wdata_data[*] u_wpa/wdata_be[*]}]
    set_multicycle_path -setup -end 2 -to $wdata_in
    set_multicycle_path -hold -end 1 -to $wdata_in
    set_multicycle_path -setup -start 2 -through [get_pins u_wpa/wdata_ready]
    set_multicycle_path -hold -start 1 -through [get_pins u_wpa/wdata_ready]

The arcs carry the same derates as sign-off: 5% on cells and wires, and 10% on
the SRAM macros. Setup is timed with the late data and the early clock, hold
with the early data and the late clock. The chip must therefore not derate the
models' arcs again, for example with ``set_timing_derate -cell_delay -early 1.0``
and ``-late 1.0`` on the model's cell. The clock-to-output is the latest
arrival in ``aqaba_wpa_CORNER.lib`` and the earliest in
``aqaba_wpa_CORNER_min.lib``, because OpenSTA keeps only one arc between two
pins. The chip reads both for each corner, the first with ``read_liberty
-max`` and the second with ``read_liberty -min``, and they differ in nothing
else. A chip that reads only the fast model times hold with the late
clock-to-output, which hides hold misses.

Each clock-to-output table is indexed by the load outside the block, and every
value includes the wire from the output buffer to the pin. The output pins
have no capacitance in the models, so the reading timer cannot count that wire
twice. An input pin's capacitance is its wire and the input buffer.

The models are written without the constraints' ``BUFx4_ASAP7_75t_L`` drivers
and port delays, which belong to the chip. ``write_timing_model`` supplies the
ports, the input capacitances and the clock tree paths of ``clk_core``, and
``flow/views.tcl`` then replaces its arcs. Each corner is written in a session
of its own, because a session with both corners gives the fast model the slow
clock-to-output.

Checks of our own
-----------------

Three checks of our own come with the views. The path-class table
(``scripts/path_classes.tcl``) lists every class of path between the clocks in
both modes, from the same-clock classes and each crossing in each direction to
each port group, the reset inputs and the scan paths. Each row has its
exception or none, a written reason and the worst setup and hold slack at SS
and FF, and the table gives the offsets between the trees and the register
that each clock's port budgets count from. The check fails if that register
arrives more than 2 ps from its clock's mean at either corner. A row without an
exception says why the plain check is right, for example an edge-aligned
crossing timed over one ``clk_core`` period, or a port budget counted from the
mean clock arrival. The table names the command and commit that wrote it.
Note that its sessions read every clock gate's falling CLK to GCLK arc without
its condition, for the reason given under Modes and scan.

The divider phase simulation (``scripts/divider_phase``) is described under
Resets.

``make port-timing`` runs ``scripts/port_timing.tcl`` after the views. For
each corner it compares both models with the routed block on the first,
middle and last port of every interface and direction: setup and hold of the
inputs, and the latest and earliest clock-to-output of the outputs, all from
the ``clk_core`` pin. The block is timed with clocks propagated, extracted
parasitics and the constraints' derates, without drivers or port delays. A
clock-to-output table is read at the constraints' 5 fF plus the pin's own
capacitance, as a timer adds them. The tolerance is 1 ps on setup and hold and
3 ps on clock-to-output. The check fails on a missing model file, a missing
arc or a larger difference. ``tests/cases/port_timing_altered_slow.lib`` holds
a slow model with one value changed, on which the check must fail.

==================================================  ==============================================  ===================
port timing, 128 arcs of 32 ports per corner        result                                          run
==================================================  ==============================================  ===================
setup and hold of the inputs, the divided-clock     agree within 0.05 ps at SS and FF               run 24, port timing
ports included
latest clock-to-output, max models                  model early by at most 0.2 ps at SS             run 24, port timing
                                                    (``desc_ready``) and 0.1 ps at FF
earliest clock-to-output, min models                model early by at most 0.2 ps at SS and         run 24, port timing
                                                    0.05 ps at FF
arcs over the tolerance                             none at SS or FF                                run 24, port timing
==================================================  ==============================================  ===================

The outputs read slightly early because the table is interpolated linearly
between its 2.88 and 5.76 fF points. With
``MODEL_SLOW=tests/cases/port_timing_altered_slow.lib``, a cut of the slow
model of 76a609a with that one setup raised by 50 ps, the check fails at SS on
exactly that arc (50.0 ps over, 1 of 128) and passes at FF.

With the views of commit 8e88978 the clock-to-output tables read up to
17.3 ps early at SS and 10.8 ps at FF, and the check failed on 26 and 20 of
the 128 arcs, all of them outputs. OpenSTA reduces each net's parasitics from
the SPEF once and keeps the load that the net had at that time.
``flow/views.tcl`` set each load of the table after ``read_spef``, so those
loads were not timed correctly. For
example, the ``wdata_ready`` table at SS held 533.4 ps at every load from
1.44 to 11.52 fF, where the block gives 538.6 ps at 1.44 fF and 550.8 ps at
5 fF. The script now reads the SPEF again after setting each load. This
raised the time of ``make views`` from 22 to 34 minutes, and the largest
session of the run from 3.9 to 8.1 GB. ``scripts/port_timing.tcl`` likewise
sets its load before it reads the SPEF.

In run 21 the stock model had no arc for the ``desc_``, ``cpl_`` and
``wdata_`` ports, because ``write_timing_model`` makes arcs only against
clocks that are defined on a port. It also set the derates aside, which left
its setup and hold 18 to 35 ps optimistic at SS. The 41 ps of early
clock-to-output that the check reported at ``lrx_rsp_credit`` came from the
check itself. The stock model keeps the wire to the pin in the pin's
capacitance (15 fF there), and OpenSTA adds that to the load at a top, where
the arc read 482.1 ps against the block's 484.8 ps. The check had read the
table at 5 fF alone.

Open items
==========

The block is not signed off. Each open item stands in ``signoff/pending`` with
its figure, and the README gives the figures of the latest sign-off run beside
the targets.
