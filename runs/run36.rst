===================================================
Run 36: run 33's netlist with the raised wire load
===================================================

Run 36 lays out run 33's synthesized netlist with the flow of commit 12af6f5,
in which the capacitance of the signal layers M2 to M7 is raised by 22%
(flow/layer_rc.tcl), to what run 33's extracted routes carried
(runs/run33.rst, Cause of the routed setup gap). It was built from the floorplan
to global routing (``make grt THREADS=4``, beside other runs) to judge the
change there. The tree step builds the scan clock chain of flow/post_cts.tcl,
as in run 35.

Results
=======

=====================================  ==============  ==============
stage (setup at SS / hold at FF, ps)   run 33          run 36
=====================================  ==============  ==============
placed, after the repair               -6.69           -17.79
after the tree                         -0.49 / +4.83   -6.67 / +4.73
global routing, before the repair      -20.65 / -4.46  -28.45 / -26.18
global routing, after the repair       +0.04 / +1.25   +0.04 / -8.41
global routing wire                    1,568,435 um    1,607,816 um
area after global routing              20,671 um2      21,109 um2
=====================================  ==============  ==============

Placement grew by 2.3% (20,296 um2, 58%), the tree step added 3,340 hold
buffers (run 33: 3,568), and the floorplan and scan check passed its 14 rules
on the placed database. At global routing the repair met setup, but hold
repair stopped at -8.4 ps (RSZ-0064) on a scan link,
``u_line_tracker.g_ways[3].g_sets[31].u_entry.beats_wait[0]`` SI, with a TNS of
-12.1 ps after it had taken the 453 failing endpoints' TNS from -576 ps.

Since run 33's route was 125 ps worse than its global route, the figure that
counts is the routed one. Run 36 has not been routed in detail yet; that and
the hold miss on the scan link come next.
