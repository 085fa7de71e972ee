# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Run 7 after the clock tree, cells coloured by unit](runs/run7_cts.png)

The block is **not signed off**. It is placed at full size with a clock tree on
the four-stage tracker lookup (run 7): setup misses by about 190 ps placed and
240 ps after the tree in the lookup's select and decide stages and in two
broadcasts to the tracker entries, the clock tree is over its insertion and
skew limits, no timing repair runs yet, and no run has reached the end of
detailed routing, GDS or the sign-off timing. Global routing converges with no
overflow (runs 6 and 7; run 7 reads -387.1 ps setup and -196.5 ps hold with its
parasitics), but the detailed routing of run 6 left 134,310 violations after
the first pass and was stopped. The README's figures come from the commit and run
named in each row; runs are recorded in runs/.

## Targets

"Bench" is `make bench` (`signoff run --only lock,design,bench`) on commit
7948961; runs 6 and 7 are the flow runs in runs/run6.rst and runs/run7.rst.

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | clk_core -193.8 ps placed with ideal clocks (1,260 endpoints), -240.5 ps after the clock tree; clk_dp, clk_dq and every crossing met (+451.7 ps or more, placed) | run 7 |
| hold, func, FF | no negative slack | -166.5 ps after the clock tree, with no hold repair | run 7 |
| setup and hold, shift | no negative slack | not yet measured | |
| skew within each clock | 80 ps | clk_dp 98.4 ps, clk_dq 81.1 ps at SS after the tree; clk_core 602.7 ps counting the divider flops and lockup latches at its root (placement parasitics) | run 7, scripts/clock_report.tcl |
| insertion delay | 350 ps clk_core, 420 ps divided | 624.6 ps clk_core, 515.6 ps clk_dp, 445.8 ps clk_dq at SS (placement parasitics) | run 7, scripts/clock_report.tcl |
| SLVT share of cells | 35% | 12.6% | run 7, scripts/clock_report.tcl |
| static IR drop per rail | 3% | not yet measured | |
| snoop latency, uncontended | 5 core cycles | 4 | bench, test=latency |
| sustained throughput | 32 B per core cycle | 31.83 (workload); 32.0 for page-strided 256 B to 4 KB | bench, test=workload, test=stride |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 21.24 | bench, test=workload |
| cells | about 50,000 (ceiling 100,000) | 99,114 after ORFS synthesis, 109,619 placed, 113,454 after the tree | run 7 |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 7 |
| outline | 5:2, 52% start | 298.35 x 119.34 um, 52.1% | run 7, flow/check_floorplan.tcl |
| scan chains | about 20, at most 600 flops | 32 chains of 375 to 577 flops | run 7, flow/check_floorplan.tcl |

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
database. A CI run takes about 35 minutes (2,085 s for the last landed one), over the 20
minutes aimed at; synthesis takes about 10 minutes and placement about 20 to 35.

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

`make route`, `finish`, `views` and `signoff` have not yet run to their end on this design
(run 6 stopped in detailed routing).

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share) and
`scripts/path_classes.tcl` (hand-off table of path classes). Each has a failing input in
tests/cases. None has run on a routed database yet. Scan shift passes on the placed
netlist of run 7, through the lockup latches that end the chains of the divider flops,
and divider phase and the four-state check passed on the netlists and RTL of run 4
(runs/run4.rst). The block is flat, so there is no
flat-across-hierarchy timing script. `scripts/layout_picture.py` draws the layout pictures in
runs/.

## Documents

The specification, the interface specification, the design review and the integration notes
are in doc/. Run records are in runs/.
