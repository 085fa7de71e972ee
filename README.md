# Aqaba-WPA

Aqaba-WPA is the coherent write placement agent of one host port of a SmartNIC. It sits between
the NIC's transport engine and its x8 cache-coherent link (8 lanes at 32 GT/s, 256 bits at
1.0 GHz). It splits write descriptors into 64 B lines, buffers their data in 128 slots, gets
ownership from the host where the write kind needs it, merges host data into partial lines,
writes the lines out on the link and answers host snoops against the lines in flight. The block
is hardened flat as `aqaba_wpa` on ASAP7 with OpenROAD-flow-scripts, with a 1.0 GHz core clock
and on-block 2:1 and 4:1 divided clocks.

![Run 7 routed, cells coloured by unit](runs/run7_route.png)

The block is **not signed off**. The first full `make signoff` ran on run 7
(commit 0feeb0b, runs/run7_route.rst) with its detailed routing cut to one pass,
no timing repair after the tree and two divider cells placed unflipped on a
flipped row. Its verdict was SIGNOFF FAIL only because nine groups passed under
pending rows that named misses no longer there. With those rows gone, the same
database reads SIGNOFF OPEN (17 groups pass), and the rest stand open in
`signoff/pending` with their figures: setup -539.9 ps and
hold -599.8 ps with extracted parasitics, clock skew and slew, 110,789 routing
violations, 3,156 LVS shorts and the cut power rails. The RTL has since taken
the fixes of design review rows R34 and R35 and copies of the tracker's
write-stage registers (runs 8 and 9): placed, the failing `clk_core` endpoints
fell from 1,260 to 449 and the total negative slack from -92.4 to -36.7 ns, but
the worst slack moved to the select stage (-321.6 ps). The clock tree with
gates copied by location met the divided clocks' insertion limits on run 7's
placement, and on run 9's placement its buffers could not be legalized in the
tracker entries (DPL-0036). The first detailed routing pass takes 84 minutes at
41 GB and leaves 194,198 violations, and the second pass was far slower, so
routing has not been run to its end. The README's figures come from the
commit and run named in each row; runs are recorded in runs/.

## Targets

"Bench" is `make bench` (`signoff run --only lock,design,bench`) on commit
17e4740. "Sign-off, run 7" is the full `signoff run` of `make signoff` on run
7's routed database (runs/run7_route.rst); runs 7 to 9 are in runs/.

| target (the requirements, Targets and Function) | limit | measured | source |
|---|---|---|---|
| setup, func, SS | no negative slack | -539.9 ps with extracted parasitics, one routing pass, no repair (1,687 endpoints); placed, -321.6 ps on 449 endpoints, every crossing met (+465.9 ps or more) | sign-off, run 7; run 9 placed |
| hold, func, FF | no negative slack | -197.9 ps, no hold repair | sign-off, run 7 |
| setup and hold, shift | no negative slack | setup +953 ps, hold -599.8 ps at SS | sign-off, run 7 |
| skew within each clock | 80 ps | clk_core 660.9 ps counting the divider flops at its root, clk_dp 111.6 ps, clk_dq 37.3 ps at SS (routed, SPEF) | run 7, scripts/clock_report.tcl |
| insertion delay | 350 ps clk_core, 420 ps divided | 675.5 ps clk_core, 479.5 ps clk_dp, 396.0 ps clk_dq at SS (routed, SPEF); 406 / 398 / 337 ps with the gate copies on run 7's placement (M5 estimate) | run 7; runs/cts_study.rst |
| SLVT share of cells | 35% | 12.6% (15.7% with the gate copies) | run 7, scripts/clock_report.tcl |
| static IR drop per rail | 3% | not measured: the rails of run 7 were cut by two flipped cells | sign-off, run 7 |
| snoop latency, uncontended | 5 core cycles | 4 | bench, test=latency |
| sustained throughput | 32 B per core cycle | 31.83 (workload); 32.0 for page-strided 256 B to 4 KB | bench, test=workload, test=stride |
| packed 128 B descriptors at offset 32 | 32 B per core cycle | 21.24 | bench, test=workload |
| cells | about 50,000 (ceiling 100,000) | 98,519 after ORFS synthesis, 109,040 placed | run 9 |
| macros | 13 placed | 13 placed (9 x 128x64, 4 x 64x64) | run 9 |
| outline | 5:2, 52% start | 298.35 x 119.34 um, 52.1% | run 9, flow/check_floorplan.tcl |
| scan chains | about 20, at most 600 flops | 32 chains of 375 to 598 flops | run 9, flow/check_floorplan.tcl |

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
database. A CI run takes about 26 minutes (1,561 s for the last landed one), over the 20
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

`make route`, `finish` and `signoff` ran to their end on run 7, with detailed routing cut
to one pass and the flow's own drop analysis skipped in finishing (runs/run7_route.rst);
`views` has not run yet.

## Own scripts

`scripts/xcheck` (four-state reset check in Icarus), `scripts/divider_phase` (netlist
simulation of the dividers leaving reset in phase), `scripts/scan_shift` (shift through every
chain), `scripts/clock_report.tcl` (skew, insertion delay and SLVT share) and
`scripts/path_classes.tcl` (hand-off table of path classes). Each has a failing input in
tests/cases. `make signoff` ran them on run 7's routed database: the four-state check,
divider phase and scan shift passed, the clock report failed on insertion and skew, and
the path-class table stopped on the divider flops at the clock root. The script now
allows them, and its table for run 7 is runs/run7_path_classes.rst. The block is flat, so there is no
flat-across-hierarchy timing script. `scripts/layout_picture.py` draws the layout pictures in
runs/.

## Documents

The specification, the interface specification, the design review and the integration notes
are in doc/. Run records are in runs/.
