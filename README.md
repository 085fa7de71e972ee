# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Run 19 routed, cells coloured by unit](runs/run19_route.png)

The block is **not signed off**. The latest full `make signoff` ran on run 19
(the flow and RTL of commit 76b6527, runs/run19.rst), with the detailed routing
cut to its first pass. It read SIGNOFF FAIL with 20 groups passed. IR drop and
the record failed only as bookkeeping: the drop now meets its limit (1.90% on
VDD, 1.87% on VSS, with M8 straps at twice the pitch of M9), so its pending row
was removed, and the slack figures were recorded again in runs/signoff.csv.
Routing, DRC, LVS, slack, clocks, electrical and the two throughput goals stand
open in `signoff/pending` with their figures. The route still has 169,758 router
violations after its first pass, which is the main cause of the LVS shorts, the
DRC markers, the slew misses and most of the setup miss at sign-off.

Setup is now repaired right after detailed placement as well as after the tree
(flow/place_repair.tcl). Placed, run 19 misses `clk_core` by 39.1 ps on 9
endpoints (TNS -0.09 ns), within the placement target of about 5% of the
period, and `clk_dp` and `clk_dq` meet setup by 552 and 486 ps. Run 17, the
same netlist placed without that repair, missed by 225.2 ps on 135 endpoints.
The current RTL, with the front buffer below, places at -2.5 ps on 5 endpoints
(run 20, commit cfdfe73), with `clk_dp` and `clk_dq` at +536 and +508 ps.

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
the line queue and the front buffer (runs 15 and 18) were not kept. Run 19's sign-off
figures below are from the RTL before the front buffer.

The README's figures come from the commit and run named in each row; runs are
recorded in runs/.

## Targets

"Bench" is `make bench` (`signoff run --only lock,design,bench`) on the commit
named. "Sign-off, run 19" is the full `signoff run` of `make signoff` on run
19's routed database (runs/run19.rst).

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | -235.6 ps with extracted parasitics of one routing pass, no repair after global routing (1,177 endpoints, TNS -79.8 ns); placed, -39.1 ps on 9 endpoints (TNS -0.09 ns), -54.8 ps after the tree and hold repair, -106.8 ps at global routing; with the front buffer, -2.5 ps placed on 5 endpoints, met (+0.3 ps) after the tree and -78.7 ps at global routing (run 20); every crossing meets setup (+360 ps or more routed) | sign-off, run 19; run 19 and run 20 placed, after the tree and at global routing |
| hold, func, FF | no negative slack | -33.0 ps (348 endpoints), hold repaired after the tree | sign-off, run 19 |
| setup and hold, shift | no negative slack | setup met, hold -39.5 ps at FF (992 endpoints) | sign-off, run 19 |
| skew within each clock | 80 ps | clk_core 118.4 ps, clk_dp 67.9 ps, clk_dq 52.3 ps at SS (routed, SPEF of one pass); 98.2 / 53.1 / 50.5 ps on the tree before routing | run 19, scripts/clock_report.tcl |
| insertion delay | 350 ps clk_core, 420 ps divided | 400.5 ps clk_core, 434.0 ps clk_dp, 412.6 ps clk_dq at SS (routed); 386.4 / 425.2 / 415.9 ps before routing | run 19, scripts/clock_report.tcl |
| SLVT share of cells | 35% | 11.1% | run 19, scripts/clock_report.tcl |
| static IR drop per rail | 3% | 1.90% VDD, 1.87% VSS | sign-off, run 19 |
| snoop latency, uncontended | 5 core cycles | 4 | bench on 664ac24 (front buffer), test=latency |
| sustained throughput | 32 B per core cycle | 31.77 with the front buffer (workload; 31.68 before it, 31.83 before design review R38); 31.96 for page-strided 256 B to 4 KB with no lead at 232 ns, 3 ns over the no-lead round trip that the specification now gives (about 229 ns) | bench on 664ac24, test=workload, test=stride; 31.68 in sign-off, run 19 |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 21.31 (21.24 before the front buffer) | bench on 664ac24, test=workload |
| cells | about 50,000 (ceiling 100,000) | 100,310 in sign-off's count of run 19's netlist; 100,837 after ORFS synthesis of the frozen RTL (run 11) | sign-off, run 19; run 11 |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 19 |
| outline | 5:2, 52% start | 301.05 x 120.42 um, 52.1% | run 19, flow/check_floorplan.tcl |
| scan chains | about 20, at most 600 flops | 40 chains of 375 to 475 flops, 18,579 in all (40 scan ports) | run 19, flow/check_floorplan.tcl and scripts/scan_shift |
| coverage | 90% of lines and branches | 99.75% lines, 99.81% branches | bench on 664ac24 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | bench on 664ac24; sign-off, run 19 |

Open items and their figures stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, and rumur for `make model`
(Debian package, which the target installs when it is missing).

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs the function checks of `signoff`
(lock, design rules, testbench, mutants, coverage), the flow through global placement, the
floorplan and scan check (`flow/check_floorplan.tcl`) and `signoff run --early` on the placed
database. A CI run takes about 36 minutes (a clean clone of c3d8904 at 8 threads), over the 20
minutes aimed at; synthesis takes about 10 minutes and placement about 20 to 35.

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

`make route`, `finish` and `signoff` ran to their end on run 19 (and before it on run 13),
with detailed routing stopping after its first pass (`DETAILED_ROUTE_END_ITERATION = 0` in
flow/config.mk); `views` ran on run 13's final database in 9 minutes (4 threads): GDS, LEF,
netlist, scan chains, SPEF, the SDC of both modes, and a Liberty timing model per corner,
each written in an openroad session of its own corner (clock to `ltx_req_valid` 600 ps slow,
399 ps fast). It has not been run on run 19.

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share) and
`scripts/path_classes.tcl` (hand-off table of path classes). Each has a failing input in
tests/cases. `make signoff` ran them on run 19's routed database: the four-state check,
divider phase, scan shift (40 chains, 18,579 flops) and path-class table passed
(runs/run19_path_classes.rst), and the clock report failed on insertion and skew of
`clk_core` and on insertion of `clk_dp`. `scripts/reset_seeds` (`make reset-seeds`, the bench's reset
runs from 150 random start states, on the binary of `make bench`) fails on the RTL of
a507fc4, the commit before design review R38, in 4 runs of `test=reset_all` and 5 each of
`test=reset_core` and `test=reset_transport`, and passes after it. The block is flat, so there is no
flat-across-hierarchy timing script. `scripts/layout_picture.py` draws the layout pictures in
runs/.

## Documents

The specification, the interface specification, the design review and the integration notes
are in doc/. Run records are in runs/.
