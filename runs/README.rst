====
Runs
====

Every flow run of the block, newest last. Figures are the flow's own
reports (ORFS, slow corner setup with placement parasitics and ideal clocks
until a tree exists). Each run that decided something has a record beside
this file.

=====  ==========  =================  =========  ===========  =========  ========  =====  ==============================
run    commit      stage reached      WNS (ps)   TNS (ns)     hold (ps)  overflow  DRC    area (um2)
=====  ==========  =================  =========  ===========  =========  ========  =====  ==============================
1      4d8c91c     global placement   -460.7     -1236.9      -10.8      n/a       n/a    17,835 synth, 21,144 placed
=====  ==========  =================  =========  ===========  =========  ========  =====  ==============================

Records:

- ``trial_place.rst``: run 1, the trial netlist at full size through
  detailed placement (cell count, floorplan, timing per clock pair).

Excerpts and pictures: ``trial_place_timing.txt`` (timing per clock pair
and the worst path of run 1), ``trial_place.png`` (placed layout of run 1).
