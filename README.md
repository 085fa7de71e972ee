# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Run 39 routed after its ECO round, cells coloured by unit](runs/run39_route.png)

Colours: tracker red, data buffer macros dark grey, write-data intake blue, link out light blue,
link in pale blue, merge orange, descriptor intake green, splitter light green, completion queue
dark green, clocks and resets purple, logic without a unit name light grey.

The block is **not signed off**. The latest sign-off ran on run 39
(runs/run39.rst): the RTL of design review R48 to R52, laid out from the
floorplan with the flow of cd89363 (run 38), routed in detail, then given the
flow's ECO round, which repaired on the extracted route and routed every net
again with no router violation left. No single run holds every group (runs/run39_signoff.txt, three parts run side by side), so there is no one verdict. Passed: lock, design, bench, coverage, mutants, size, structure, placement, equivalence, gatesim, grid, the proof against the RTL, macros, crossings, power, IR drop (1.98% VDD, 2.71% VSS), parasitics, corners, exceptions, clocks, constraints (sdc and constrained), routing and LVS. Open: drc, slack, electrical and record. Goals could not be judged, because the bench ran in another part, and there the packed 128 B descriptors reach 22.787 B per core cycle against the goal of 32, as on run 37. Every bench run passed on both netlists. `signoff/pending` lists each open
item with its figure. The main ones are these.

- Setup at SS misses by 38.6 ps on 66 endpoints (TNS -0.71 ns), on long nets
  of the tracker. The ECO round's repair reached -9.3 ps in the resizer's view
  and its global route -9.9 ps, and its route of every net gave the rest back,
  as on run 37 (-23.3 ps after its round). A route of the changed nets alone
  was tried twice on run 37 and grew like a route of every net (runs/run37.rst).
- Func hold misses by 2.8 ps at FF on 3 endpoints, scan links inside the
  tracker, which the round's hold repair had taken to +5.0 ps before its route.
- Shift hold misses by 25.1 ps at SS (126 endpoints), 18.6 ps at TT and 15.1 ps
  at FF, at the `cpl_`, `desc_` and `wdata_` inputs. In shift the ports count
  from clk_core's mean arrival, which lies at a clk_dp register, while the scan
  clock chain puts the clk_dq registers about 90 ps later. The ECO round's
  shift pass times this as sign-off does and mended it at global routing on run
  37 (-0.5 ps at FF with 577 buffers), but the flow does not run it, because it
  needs a route of every net of its own.
- 18 pins exceed the slew limit at SS (worst 411 ps against 320).
- The drc group fails on 18 M2 gaps of 26.9 to 30.8 nm between wire ends on
  neighbouring tracks, where the kit's M2.S.4-5 asks for 31 nm. The router
  does not see them, because the technology LEF's end-to-end rule covers only
  ends that face each other on one track. They are found by the project's deck
  `signoff/metal_spacing.drc`, which the drc group runs over the whole die
  (Own scripts, below), since the kit's deck, which sign-off runs on some
  windows, drops every M1 to M3 spacing marker at an edge of 36 nm or less.
  That is how run 37's GDS came to break M3.S.1 unseen, with 9 nm between a VSS
  via stack's M3 pad and a wire beside an M5 strap that lay 9 nm off the M3
  tracks. Every M5 strap centre now lies on an M3 track, and run 39 has no gap
  under 18 nm on M1 to M3.
- clk_core misses its limits: 354.4 ps insertion at SS against 350, and 326.8
  ps skew over every sink, because the divider flops sit at the root of the
  tree (specification, Clock tree), and 91.6 ps without them against 80.
  Run 37's tree, on the earlier floorplan, read 317.8 ps and 53.1 ps.

Run 39 by stage, slow-corner setup and fast-corner hold, from the flow's own
reports (extracted once routed):

| stage | setup (ps) | hold (ps) | notes |
|---|---|---|---|
| placed, after its repair | -4.84 | | 20,308 um2 |
| after the tree | -2.37 | +0.62 | 3,294 hold buffers |
| global routing, after its repair | +0.14 | -32.56 | no overflow, 1,607,256 um |
| detailed routing, 30 passes | -47.7 | -39.1 | 5 router violations (one short), 3 h 4 min at 14 threads |
| ECO round, repair | -9.3 | +5.0 | resizer's view: 425 hold buffers, 186 cells resized |
| ECO round, global routing | -9.9 | -0.1 | every net routed again |
| ECO round, detailed routing | -38.6 | -2.8 | no router violation after 22 passes, 2 h 51 min at 12 threads |
| sign-off of that route | -38.6 | -2.8 (func), -25.1 at SS (shift) | routing and LVS pass, DRC open on 18 M2.S.4-5 gaps |

The design document (doc/spec.rst) explains the floorplan, power grid, clock
tree, routing settings and ECO round, and runs/ records how each was reached.


**RTL freeze.** The RTL is frozen at the commit that adds runs/run11.rst: the select
stage rework of design review R36 and the R27 ordering fix, with the testbench's checks for
R27 and for every tracker entry leaving alone. From here an RTL change needs a reason from
a report, a review finding or a failing test, written in its commit message. The first such change is the reset sequencer of design review R38, for `test=reset_all`,
which failed for 4 of 150 random-reset seeds on the frozen RTL because the sequencer did
not restart from every start state. The second is the front buffer of design review R37
(runs 18 and 20): the line queue's first four records are held in flops ahead of select,
so that select's choice no longer reaches the queue across the core. With it and the setup
repair after placement, `clk_core` places at -2.5 ps (run 20) against -39.1 ps without it
(run 19). Two earlier RTL fixes of those paths (runs 12 and 14) and placement regions for
the line queue and the front buffer (runs 15 and 18) were not kept. A third change
registers the flush end's gather over all 256 entries (commit 12d9970), which was the worst
routed setup path of run 21. Run 24's sign-off figures below are from that RTL. The changes for the failing
throughput goals (a third line from the splitter, 96 descriptors waiting for their
completion, an earlier lrx_dat credit, a hold table of six; design review R39 to R42)
are in, together with area taken out elsewhere (design review R43 to R47: descriptor
numbers per buffer slot instead of per tracker entry, line counts loaded once, narrower
completion records, the leave and parked answers decoded into set and way registers,
shared selects in the retire table), which brings the start utilization in the held
outline from 56.0% back to 53.4% (run 26). Runs 26 to 32 lay out that RTL. Five faults
seen at its ports are mended after it (design review R48 to R52), each with a test
that failed before the mend: a line taken in the first flush cycle after its snoop's
RSP_I, a flush answer that waited for a request credit, a give-back EVICT sent after
RSP_I, `cpl_valid` one `clk_dq` cycle into a reset, and partial lines holding the
host data credits in mixed streams. Runs 33 and 37 lay out the mended RTL. No ECO patch was needed for these faults,
because the mended RTL goes through a new layout.

The README's figures come from the commit and run named in each row; runs are
recorded in runs/.

## Targets

"Bench" is `make bench` (`signoff run --only lock,design,bench`) on the commit
named. "Sign-off, run 39" is `signoff run` on run 39 after the ECO round, in
three parts that together hold every group (runs/run39.rst), and "sign-off,
run 37" the full run on run 37 after its round (runs/run37.rst).

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | -38.6 ps with extracted parasitics (66 endpoints, TNS -0.71 ns), routed with no router violation; -47.7 ps on the first route; -4.84 ps placed, -2.37 ps after the tree, +0.14 ps at global routing after the repair there; every crossing meets setup | sign-off, run 39; run 38 placed, after the tree and at global routing; path-class table of run 39 |
| hold, func, FF | no negative slack | -2.8 ps (3 endpoints, scan links inside the tracker); -39.1 ps on the first route | sign-off, run 39 |
| setup and hold, shift | no negative slack | setup met, hold -25.1 ps at SS (126 endpoints), -15.1 ps at FF (161) and -18.6 ps at TT (139), at the `cpl_`, `desc_` and `wdata_` inputs | sign-off, run 39 |
| skew within each clock | 80 ps | clk_core 326.8 ps over every sink at SS, a miss that the divided clocks' insertion limit forces (specification, Clock tree), and 91.6 ps without the two divider flops and their lockup latches at the root (27.6 to 27.8 ps), also a miss; clk_dp 28.2 ps, clk_dq 28.4 ps at SS (routed, SPEF) | run 39, scripts/clock_report.tcl |
| insertion delay | 350 ps clk_core, 420 ps divided | 354.4 ps clk_core (a miss), 326.2 ps clk_dp, 381.7 ps clk_dq at SS (routed) | run 39, scripts/clock_report.tcl |
| SLVT share of cells | 35% | 12.7% (15,925 of 125,797) | run 39, scripts/clock_report.tcl |
| static IR drop per rail | 3% | 1.98% VDD, 2.71% VSS | sign-off, run 39 |
| snoop latency, uncontended | 5 core cycles | 4 | `make bench` on 7cef902 (RTL with R48 to R52), test=latency |
| sustained throughput | 32 B per core cycle | 32.0 in the workload run; streams of one kind at 255 / 250 ns round trips with the specification's lead: full lines, pushes, partial lines and the mix 32.0 / 32.0 each; three-line descriptors 32.0 at 100 and 140 ns; mixed kinds one per 4 KB page as fast as `desc_ready` takes them, R = 250 ns, beats 11 lines behind: 32.0 on each of 12 seeds (31.788 on one of them on the RTL of run 26); the mix of `test=stride` on seeds 2 to 11: 32.0 in all 20 figures (31.660 at worst on the RTL of run 26); run 24's RTL read 31.77 (workload), 27.31 / 27.79 (partial) and 30.91 / 30.68 (mix) | `make bench` on 7cef902 (RTL with R48 to R52); `test=stride` seeds 2 to 11 on the same bench binary; sign-off, run 24 |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 22.787 (21.31 on run 24's RTL) | `make bench` on 7cef902 (RTL with R48 to R52) |
| cells | about 50,000 in the plan; the locked limits plan 100,000 and sign-off's size check allows 1.5 times that; the specification's Floorplan section corrects the plan to the frozen netlist | about 101,000 in sign-off's count of run 24's netlist (1.0101e5; 18,887 registers); 106,630 after synthesis in run 26 | sign-off, run 24; run 26; specification, Floorplan |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 24 |
| outline | 5:2, 52% start; die at most 36,600 um2 | 302.40 x 120.96 um die (36,578 um2), held from RTL freeze; 53.4% start in run 26 (51.9% in run 24, 59% routed) | run 26 and run 24, flow/check_floorplan.tcl; sign-off, run 24 |
| scan chains | about 20, at most 600 flops | 40 chains of 375 to 487 flops, 18,994 in all (40 scan ports) | run 39, scripts/scan_shift |
| coverage | 90% of lines and branches | 99.61% lines, 99.66% branches | CI steps on a clean clone of 8718a25 (`signoff run --only lock,design,bench,mutants,coverage`, RTL with R48 to R52) |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 (29 of 30 before the bench's `flush_give_back`) | `signoff run --only mutants` on 4642172; CI steps on a clean clone of 8718a25 (`signoff run --only lock,design,bench,mutants,coverage`, RTL with R48 to R52) |

Open items and their figures stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, and rumur for `make model`
(Debian package, which the target installs when it is missing). Detailed routing runs OpenROAD
with jemalloc (Debian package libjemalloc2), which gives freed memory back between the
router's batches; the target stops when it is missing.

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
Synthesis takes about 4 minutes, placement about 11 and the early run about 2. A clean clone of a14ac2d passed in 22 minutes at `THREADS=6`, beside a detailed routing run at 8 threads, and one of 8718a25 in 26 minutes at `THREADS=5`, beside one at 10 threads.

## Make targets

| target | what it does |
|---|---|
| `rtl` | lint and elaboration at `TRACKER_WAYS` 3, 4 and 5 |
| `bench` | testbench on the RTL through `signoff` |
| `reset-seeds` | the bench's reset runs from random start states, Verilator seeds 1 to 150 |
| `model` | the two Murphi models (outside CI) |
| `synth`, `floorplan`, `place`, `cts`, `grt`, `drt`, `route`, `finish` | the flow stages, each rerun when its inputs' content changes; `drt` is detailed routing, `route` adds the ECO round (repair in func on the extracted route, then every net routed again from its guides) and the filler cells, and with `ECO=none` takes the first route as it is (give `ECO=none` to `finish`, `views` and `signoff` as well, or they run the ECO round first) |
| `views` | hand-off views: GDS, LEF, a max and a min Liberty model per corner with every arc on `clk_core`, netlist, SPEF, an SDC of each mode per corner (each port budget counted from the register nearest that corner's mean clock arrival) |
| `port-timing` | the views, then `scripts/port_timing.tcl`, which compares both models of each corner with the routed block |
| `ci` | the CI steps |
| `signoff` | the flow to GDS, the full `signoff` run and the own scripts |
| `deck-cases` | the project's spacing deck on its failing and passing inputs |

On run 39 the ECO round took 3 h 24 min at 12 threads, 2 h 51 min of it in the detailed route of every net (peak 40.5 GB), and `signoff` in three parts side by side took 1 h 33 min for its longest part (`-j 9`, IR drop 93 minutes of it); the drc group with the project's whole-die deck took 24 minutes at `-j 5`. On run 33, `make drt` (12 threads under jemalloc) took 3 hours 15 minutes with a
peak of 39.5 GB and left one router violation after its cap of 50 passes, then
cut to 30 passes, since the ECO round routes every net again. On run 37 (14
threads, peak 40.6 GB) the first three passes took 85 minutes and the passes
after pass 12 five to twelve minutes each. In the
ECO round (`make route`) the repair takes about 15 minutes at 5 GB and the global
route of every net 24 minutes at 4 threads. A detailed route of every net from
guides that the round had made by name (commit 9dbc700) ended with no violation
after 13 passes, in 2 hours 10 minutes at 12 threads under jemalloc with a peak
of 40.5 GB. `finish` (2 minutes for the filler cells, about 25 for the finish stage) and `signoff` (`-j 5`, 72 minutes for every group but rtl and the project groups) ran on run 37 without the ECO round. `views` ran on run 24 (34 minutes at 2
threads). Its Liberty models relate every port to `clk_core`, the `wdata_`, `desc_` and
`cpl_` ports included, carry the sign-off derates and hold the wire to each output pin in
the clock-to-output tables; doc/integration.rst gives the multicycles that the chip sets
on the divided-clock ports.

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share),
`scripts/path_classes.tcl` (hand-off table of path classes) and `scripts/port_timing.tcl`
(the views' timing models against the routed block). Each has a failing input in tests/cases. Sign-off's drc group also runs the project's KLayout deck `signoff/metal_spacing.drc` (`decks.own`), because the kit's deck, which sign-off runs on some windows of the die, does not measure M1 to M3 gaps that touch an edge of 36 nm or less. The project's deck measures M1 to M3 over the whole die and holds each pair of facing edges to the kit's rule for its two lengths (M1 only to the 18 nm floor, and M3.S.2 and M3.S.4-5 counted in its log but not reported, since ORFS's stock gcd breaks them, as its header explains). `make deck-cases` runs it on the inputs that `tests/cases/metal_spacing_cases.py` writes: an M3 via pad 9 nm from a wire fails, and the same pad 18 nm from it passes. On run 38's GDS it gives the same counts as the Python measurement it replaced (runs/run38_metal_spacing.txt). On run 39 the four-state check, scan shift (40 chains, 18,994 flops) and
path-class table passed (runs/run39_path_classes.rst), the divider phase passed (48 trials), and the clock
report failed on the insertion delay and skew of `clk_core`. On run 37 after its
ECO round the same five gave the same verdicts, the clock report failing on skew alone. `scripts/divider_phase` runs on the synthesized
netlist and on the routed `6_final.v` with the SS and FF delays that OpenSTA writes from
the final database; on run 39 and on run 37 all 48 trials restarted both divided clocks on one
`clk_core` edge. `scripts/port_timing.tcl` (`make port-timing`) compares the max and min models with
the routed block at SS and FF on the first, middle and last port of every interface; on
run 24 all 128 arcs of each corner agree within its tolerance (inputs within 0.05 ps,
outputs within 0.2 ps, views of 76a609a), and it fails on
tests/cases/port_timing_altered_slow.lib, the slow model with one setup raised by 50 ps.
The path-class table also fails when a port budget counts from a register more than 2 ps
from its clock's mean arrival (tests/cases/path_classes_far_reference.sdc). The flow's
copy of the clock gates' Liberty (flow/gate_arcs.tcl) stops on a gate whose scan condition
is written otherwise (tests/cases/gate_arcs_other_condition.lib), and the ECO prune round
stops on a func path slowed by hand (tests/cases/eco_func_slowed.tcl).
`scripts/violation_map.py` maps the router's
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
