# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Run 21 routed, cells coloured by unit](runs/run21_route.png)

The block is **not signed off**. The latest full `make signoff` ran on run 21
(the flow of commit 9855297 with the current RTL, runs/run21.rst), with four
detailed routing passes. It read SIGNOFF FAIL with 21 groups passed. Only the
record failed, because the slack moved by more than 2% of the period, and the
slack was recorded again in runs/signoff.csv. Routing, DRC, LVS, slack, clocks,
electrical and the two throughput goals stand open in `signoff/pending` with
their figures. The route still has 38,710 router violations after its fourth
pass (169,758 after run 19's single pass), which leaves 991 LVS shorts and
1,256 judged DRC markers. Setup misses by 160.9 ps at SS on routed wires that
global routing did not show, and one net of the clock gates' tree that routed
long puts `clk_core` at 495.8 ps of insertion and 202.7 ps of skew.

Setup is repaired after detailed placement (flow/place_repair.tcl), after the
tree (flow/post_cts.tcl) and, from run 21 on, with global routing parasitics
(flow/route_repair.tcl). The current RTL places at -2.5 ps on 5 endpoints (run
20), meets setup after the tree (+0.3 ps), and reads -6.4 ps setup and -0.5 ps
hold at global routing after the repair there (run 21), against -78.7 ps and
-49.8 ps without it.

**RTL freeze.** The RTL is frozen at the commit that adds runs/run11.rst: the select
stage rework of design review R36 and the R27 ordering fix, with the testbench's checks for
R27 and for every tracker entry leaving alone. From here an RTL change needs a reason from
a report, a review finding or a failing test, written in its commit message. Two such
changes have been made. The first is the reset sequencer of design review R38, for `test=reset_all`,
which failed for 4 of 150 random-reset seeds on the frozen RTL because the sequencer did
not restart from every start state. The second is the front buffer of design review R37
(runs 18 and 20): the line queue's first four records are held in flops ahead of select,
so that select's choice no longer reaches the queue across the core. With it and the setup
repair after placement, `clk_core` places at -2.5 ps (run 20) against -39.1 ps without it
(run 19). Two earlier RTL fixes of those paths (runs 12 and 14) and placement regions for
the line queue and the front buffer (runs 15 and 18) were not kept. Run 21's sign-off
figures below are from the current RTL.

The README's figures come from the commit and run named in each row; runs are
recorded in runs/.

## Targets

"Bench" is `make bench` (`signoff run --only lock,design,bench`) on the commit
named. "Sign-off, run 21" is the full `signoff run` of `make signoff` on run
21's routed database (runs/run21.rst).

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | -160.9 ps with extracted parasitics after four routing passes (1,325 endpoints, TNS -66.5 ns); -2.5 ps placed on 5 endpoints, met (+0.3 ps) after the tree, -6.4 ps at global routing after the repair there; every crossing meets setup (+274 ps or more routed) | sign-off, run 21; run 20 placed and after the tree; run 21 at global routing |
| hold, func, FF | no negative slack | -54.5 ps (508 endpoints), scan links between tracker entries; -0.5 ps at global routing | sign-off, run 21 |
| setup and hold, shift | no negative slack | setup met, hold -54.5 ps at FF (830 endpoints) | sign-off, run 21 |
| skew within each clock | 80 ps | clk_core 202.7 ps, clk_dp 108.7 ps, clk_dq 46.6 ps at SS (routed, SPEF); 92.9 / 92.0 / 39.4 ps on the tree before routing (run 20) | run 21, scripts/clock_report.tcl |
| insertion delay | 350 ps clk_core, 420 ps divided | 495.8 ps clk_core, 421.5 ps clk_dp, 407.1 ps clk_dq at SS (routed); 384.6 / 425.7 / 416.7 ps before routing (run 20) | run 21, scripts/clock_report.tcl |
| SLVT share of cells | 35% | 11.3% | run 21, scripts/clock_report.tcl |
| static IR drop per rail | 3% | 1.63% VDD, 1.76% VSS | sign-off, run 21 |
| snoop latency, uncontended | 5 core cycles | 4 | bench on 664ac24 (front buffer), test=latency |
| sustained throughput | 32 B per core cycle | 31.77 with the front buffer (workload; 31.68 before it, 31.83 before design review R38); 31.96 for page-strided 256 B to 4 KB with no lead at 232 ns, 3 ns over the no-lead round trip that the specification now gives (about 229 ns) | bench on 664ac24, test=workload, test=stride; 31.77 in sign-off, run 21 |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 21.31 (21.24 before the front buffer) | bench on 664ac24, test=workload |
| cells | about 50,000 (ceiling 100,000) | 101,401 in sign-off's count of run 21's netlist (93,410 logic cells, 18,870 registers) | sign-off, run 21 |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 21 |
| outline | 5:2, 52% start | 302.40 x 120.96 um die, 52% start, 58.7% routed | run 20, flow/check_floorplan.tcl; sign-off, run 21 |
| scan chains | about 20, at most 600 flops | 40 chains of 375 to 484 flops, 18,870 in all (40 scan ports) | run 21, scripts/scan_shift |
| coverage | 90% of lines and branches | 99.75% lines, 99.81% branches | bench on 664ac24 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | bench on 664ac24; sign-off, run 21 |

Open items and their figures stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, and rumur for `make model`
(Debian package, which the target installs when it is missing).

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs the function checks of `signoff`
(lock, design rules, testbench, mutants, coverage) beside the flow through global placement,
then the floorplan and scan check (`flow/check_floorplan.tcl`) beside `signoff run --early` on
the placed database. `THREADS` (all cores by default) is shared between the function checks
and the flow, and a failure of any step fails the run. CI leaves out the flow's stage reports
(`SKIP_REPORT_METRICS=1`), which change no database: `3_place.odb` of ca8ef21 is the same
with and without them. A clean clone of c127657 ran CI in 18 minutes at `THREADS=7` (21.5
minutes on a loaded machine), against 32 minutes for ca8ef21 with the steps one after another.
Synthesis takes about 4 minutes, placement about 11 and the early run about 2.

## Make targets

| target | what it does |
|---|---|
| `rtl` | lint and elaboration at `TRACKER_WAYS` 3, 4 and 5 |
| `bench` | testbench on the RTL through `signoff` |
| `reset-seeds` | the bench's reset runs from random start states, Verilator seeds 1 to 150 |
| `model` | the two Murphi models (outside CI) |
| `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, each rerun when its inputs' content changes |
| `views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes |
| `ci` | the CI steps |
| `signoff` | the flow to GDS, the full `signoff` run and the own scripts |

`make route`, `finish`, `signoff` and `views` ran to their end on run 21, with detailed
routing stopping after its fourth pass (`DETAILED_ROUTE_END_ITERATION = 3` in
flow/config.mk, 2 hours 34 minutes at 8 threads and 44.5 GB). `views` wrote GDS, LEF,
netlist, scan chains, SPEF, the SDC of both modes, and a Liberty timing model per corner,
each written in an openroad session of its own corner.

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share) and
`scripts/path_classes.tcl` (hand-off table of path classes). Each has a failing input in
tests/cases. `make signoff` ran them on run 21's routed database: the four-state check,
divider phase, scan shift (40 chains, 18,870 flops) and path-class table passed
(runs/run21_path_classes.rst), and the clock report failed on insertion and skew of
`clk_core` and `clk_dp`. `scripts/reset_seeds` (`make reset-seeds`, the bench's reset
runs from 150 random start states, on the binary of `make bench`) fails on the RTL of
a507fc4, the commit before design review R38, in 4 runs of `test=reset_all` and 5 each of
`test=reset_core` and `test=reset_transport`, and passes after it. The block is flat, so there is no
flat-across-hierarchy timing script. `scripts/layout_picture.py` draws the layout pictures in
runs/.

## Documents

The specification, the interface specification, the design review and the integration notes
are in doc/. Run records are in runs/.
