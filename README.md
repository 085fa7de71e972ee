# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Run 24 routed, cells coloured by unit](runs/run24_route.png)

Colours: tracker red, data buffer macros dark grey, write-data intake blue, link out light blue,
link in pale blue, merge orange, descriptor intake green, splitter light green, completion queue
dark green, clocks and resets purple, logic without a unit name light grey.

The block is **not signed off**. The latest full `make signoff` ran on run 24
(the flow of commit 2229be7 with the RTL of 17c5438, runs/run24.rst): five
detailed routing passes in the outline held from RTL freeze, with single M5
power straps and the divider flops off the scan chains' ends. It read SIGNOFF
FAIL with 21 groups passed. Only the record failed, because the slack and the
new rate figures of the bench moved, and they were recorded again in
runs/signoff.csv. Routing, DRC, LVS, slack, clocks, electrical and the
throughput goals stand open in `signoff/pending` with their figures. The route
still has 12,893 router violations after its fifth pass (38,710 after run 21's
fourth), which leaves 884 LVS shorts and 153 judged DRC markers. Setup misses
by 136.6 ps at SS on routed wires that global routing did not show (-0.45 ps
there), and `clk_core` reads 418.1 ps of insertion and 101.1 ps of skew routed.
The wires that cross the middle of the core, mostly the tracker's one-hot
vectors and per-entry gathers, are the lasting cause of the routing misses
(runs/run24.rst).

Setup is repaired after detailed placement (flow/place_repair.tcl), after the
tree (flow/post_cts.tcl) and with global routing parasitics (flow/route_repair.tcl).
Run 24 places at -3.8 ps, reads -0.8 ps after the tree, and -0.45 ps setup and
-0.9 ps hold at global routing after the repair there, against -58.9 ps and
-23.8 ps before it.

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
the line queue and the front buffer (runs 15 and 18) were not kept. A third change
registers the flush end's gather over all 256 entries (commit 12d9970), which was the worst
routed setup path of run 21. Run 24's sign-off figures below are from that RTL. Changes for the failing
throughput goals (a third line from the splitter, 96 descriptors waiting for their
completion, an earlier lrx_dat credit, a larger hold table) reach 32.0 on every rate stream
of the bench but packed 128 B descriptors. They are not in this commit: together they raise
the start utilization in the held outline from 51.9% to 56.0%, past the floorplan check's
two points, so they wait for an area budget.

The README's figures come from the commit and run named in each row; runs are
recorded in runs/.

## Targets

"Bench" is `make bench` (`signoff run --only lock,design,bench`) on the commit
named. "Sign-off, run 24" is the full `signoff run` of `make signoff` on run
24's routed database (runs/run24.rst).

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | -136.6 ps with extracted parasitics after five routing passes (1,187 endpoints, TNS -46.5 ns); -3.8 ps placed, -0.8 ps after the tree, -0.45 ps at global routing after the repair there; every crossing meets setup | sign-off, run 24; run 24 placed, after the tree and at global routing |
| hold, func, FF | no negative slack | -11.2 ps (30 endpoints), the worst a scan link between tracker entries; -0.9 ps at global routing | sign-off, run 24 |
| setup and hold, shift | no negative slack | setup met, hold -31.7 ps at FF (571 endpoints) and -8.4 ps at TT (58) | sign-off, run 24 |
| skew within each clock | 80 ps | clk_core 101.1 ps, clk_dp 114.2 ps, clk_dq 50.5 ps at SS (routed, SPEF); 80.1 / 125.1 / 38.0 ps on the tree before routing | run 24, scripts/clock_report.tcl |
| insertion delay | 350 ps clk_core, 420 ps divided | 418.1 ps clk_core, 417.4 ps clk_dp, 401.1 ps clk_dq at SS (routed); 390.4 / 442.9 / 404.1 ps before routing | run 24, scripts/clock_report.tcl |
| SLVT share of cells | 35% | 12.6% | run 24, scripts/clock_report.tcl |
| static IR drop per rail | 3% | 1.63% VDD, 2.10% VSS | sign-off, run 24 |
| snoop latency, uncontended | 5 core cycles | 4 | bench on 664ac24 (front buffer), test=latency |
| sustained throughput | 32 B per core cycle | 31.77 with the front buffer (workload; 31.68 before it, 31.83 before design review R38); streams of one kind at 255 / 250 ns round trips with the specification's lead: full lines 32.0 / 32.0, pushes 32.0 / 32.0, partial lines 27.31 / 27.79, the mix 30.91 / 30.68; 31.96 for page-strided 256 B to 4 KB with no lead at 232 ns | sign-off, run 24 (test=workload, test=stride; RTL of 17c5438) |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 21.31 (21.24 before the front buffer) | bench, RTL of 17c5438; sign-off, run 24 |
| cells | about 50,000 in the plan (ceiling 100,000); the specification's Floorplan section corrects the plan to the frozen netlist | about 101,000 in sign-off's count of run 24's netlist (1.0101e5; 18,887 registers) | sign-off, run 24; specification, Floorplan |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 24 |
| outline | 5:2, 52% start; die at most 36,600 um2 | 302.40 x 120.96 um die (36,578 um2), held from RTL freeze, 51.9% start, 59% routed | run 24, flow/check_floorplan.tcl; sign-off, run 24 |
| scan chains | about 20, at most 600 flops | 40 chains of 375 to 485 flops, 18,887 in all (40 scan ports) | run 24, scripts/scan_shift |
| coverage | 90% of lines and branches | 99.75% lines, 99.81% branches | bench on 664ac24 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | bench on 664ac24; sign-off, run 24 |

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

`make route`, `finish` and `signoff` ran to their end on run 24, with detailed routing
stopping after its fifth pass (`DETAILED_ROUTE_END_ITERATION = 4` in flow/config.mk, 2 hours
46 minutes at 8 threads and 44.7 GB). `views` last ran on run 21 and wrote GDS, LEF,
netlist, scan chains, SPEF, the SDC of both modes, and a Liberty timing model per corner,
each written in an openroad session of its own corner; it was not run on run 24.

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share) and
`scripts/path_classes.tcl` (hand-off table of path classes). Each has a failing input in
tests/cases. `make signoff` ran them on run 24's routed database: the four-state check,
divider phase, scan shift (40 chains, 18,887 flops) and path-class table passed
(runs/run24_path_classes.rst), and the clock report failed on insertion and skew of
`clk_core` and on skew of `clk_dp`. `scripts/violation_map.py` maps the router's
violations over cell density and the M5 straps, and `scripts/wire_sources.py` counts the
horizontal wires across a cut and traces the long ones to their driving registers (each
fails on an unparsed line, shown with the malformed report and guide files in tests/cases). `scripts/reset_seeds` (`make reset-seeds`, the bench's reset
runs from 150 random start states, on the binary of `make bench`) fails on the RTL of
a507fc4, the commit before design review R38, in 4 runs of `test=reset_all` and 5 each of
`test=reset_core` and `test=reset_transport`, and passes after it. The block is flat, so there is no
flat-across-hierarchy timing script. `scripts/layout_picture.py` draws the layout pictures in
runs/.

## Documents

The specification, the interface specification, the design review and the integration notes
are in doc/. Run records are in runs/.
