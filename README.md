# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Placed layout of run 4, cells coloured by unit](runs/run4_place.png)

The block is **not signed off**. It is placed at full size with a first clock tree; setup
misses by about 450 ps in the tracker's decision stage, the clock tree is over its insertion
limit, global routing overflows in the middle of the core, and detailed routing, GDS and the
sign-off timing runs are not done yet. The README's figures
come from the commit and run named in each row; runs are recorded in runs/.

## Targets

"Bench" is `make bench` (`signoff run --only lock,design,bench`); run 4 is the flow run in
runs/run4.rst (RTL of commit c956f0b).

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | clk_core -454.0 ps placed with ideal clocks (5,265 endpoints), -576.6 ps after the clock tree; clk_dp, clk_dq and every crossing met (+434.3 ps or more, placed) | run 4 |
| hold, func, FF | no negative slack | -424.2 ps after the clock tree, with no hold repair | run 4 |
| setup and hold, shift | no negative slack | not yet measured | |
| skew within each clock | 80 ps | not yet measured at sign-off; the tree report gives 530 ps setup skew on clk_core with the divider flops at its root | run 4 |
| insertion delay | 350 ps clk_core, 420 ps divided | about 560 ps clk_core, 495 to 530 ps divided (tree report, placement parasitics) | run 4 |
| SLVT share of cells | 35% | 11.3% (placed) | run 4 |
| static IR drop per rail | 3% | not yet measured | |
| snoop latency, uncontended | 5 core cycles | 4 | bench on c956f0b, test=latency |
| sustained throughput | 32 B per core cycle | 31.83 (workload); 32.0 for page-strided 256 B to 4 KB | bench on c956f0b, test=workload, test=stride |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 21.33 | bench on c956f0b, test=workload |
| cells | about 50,000 (ceiling 100,000) | 99,229 after ORFS synthesis, 121,052 placed | run 4 |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 4 |
| outline | 5:2, 52% start | 297.00 x 118.80 um, 52.3% | run 4, flow/check_floorplan.tcl |
| scan chains | about 20, at most 600 flops | 32 chains of 375 to 567 flops | run 4, flow/check_floorplan.tcl |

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
database. The landed CI run of the previous session took 78 minutes, well over the 20 minutes
aimed at; synthesis now takes about 10 minutes and placement about 35 at 8 threads.

## Make targets

| target | what it does |
|---|---|
| `rtl` | lint and elaboration at `TRACKER_WAYS` 3, 4 and 5 |
| `bench` | testbench on the RTL through `signoff` |
| `model` | the two Murphi models (outside CI) |
| `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, each rerun when its inputs' content changes |
| `views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes |
| `ci` | the CI steps |
| `signoff` | the flow to GDS, the full `signoff` run and the own scripts |

`make route`, `finish`, `views` and `signoff` have not yet run to their end on this design.

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share) and
`scripts/path_classes.tcl` (hand-off table of path classes). Each has a failing input in
tests/cases. None has run on a routed database yet; scan shift, divider phase and the
four-state check passed on the netlists and RTL of run 4 (runs/run4.rst). The block is flat, so there is no
flat-across-hierarchy timing script. `scripts/layout_picture.py` draws the layout pictures in
runs/.

## Documents

The specification, the interface specification, the design review and the integration notes
are in doc/. Run records are in runs/.
