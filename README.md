# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Placed layout, run 1](runs/trial_place.png)

The block is **not signed off**. The trial netlist is placed at full size; timing is not yet
closed and no clock tree, routing or GDS exists yet.

## Targets

Figures come from the commits stated per row; "run 1" is the placement run in
runs/trial_place.rst, "bench" is `make bench` (`signoff run --only lock,design,bench`).

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | clk_core -460.7 ps, clk_dp +871.8, clk_dq +1283.5, crossings +365.6 or more (placed, ideal clocks) | run 1 |
| hold, func, FF | no negative slack | -10.8 ps before repair (placed) | run 1 |
| setup and hold, shift | no negative slack | not yet measured | |
| skew within each clock | 80 ps | not yet measured (no tree) | |
| insertion delay | 350 ps clk_core, 420 ps divided | not yet measured (no tree) | |
| SLVT share of cells | 35% | 9.9% (placed) | run 1 |
| static IR drop per rail | 3% | not yet measured | |
| snoop latency, uncontended | 5 core cycles | 3 | bench on 1d164f5, test=latency |
| sustained throughput | 32 B per core cycle | 28.87 (workload); 32.0 for page-strided 256 B to 4 KB | bench on 1d164f5, test=workload, test=stride |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 21.06 | bench on 1d164f5, test=workload |
| cells | about 50,000 (ceiling 100,000) | 116,865 after ORFS synthesis (4d8c91c); 74,711 in a plain Yosys mapping of 1d164f5 | run 1; Yosys count |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 1 |
| outline | 5:2, 52% start | 303.75 x 121.50 um, 52.0% | run 1 |

Open items and their figures stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, and rumur for `make model`
(Debian package, which the target installs when it is missing).

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs the function checks of `signoff`
(lock, design rules, testbench, mutants), the flow through global placement, the floorplan and scan
check (`flow/check_floorplan.tcl`) and `signoff run --early` on the placed database. The flow
part took about 95 minutes at 8 threads and the mutants 11, well over the 20 minutes aimed at.

## Make targets

| target | what it does |
|---|---|
| `rtl` | lint and elaboration at `TRACKER_WAYS` 3, 4 and 5 |
| `bench` | testbench on the RTL through `signoff` |
| `model` | the two Murphi models (outside CI) |
| `synth`, `floorplan`, `place` | the flow stages, each rerun when its inputs' content changes |
| `ci` | the CI steps |
| `signoff` | the full `signoff` run (needs the later stages) |

The clock tree, routing, GDS and hand-off views (`views`) are not built yet.

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share) and
`scripts/path_classes.tcl` (hand-off table of path classes). Each has a failing input in
tests/cases. The block is flat, so there is no flat-across-hierarchy timing script.

## Documents

The specification, the interface specification, the design review and the integration notes
are in doc/. Run records are in runs/.
