# Lucerne-GME

Lucerne-GME is the feature matcher and homography estimator of a camera
stabilization SoC. It matches up to 256 binary features of each frame against
the previous frame's in a Hamming lane array, draws 64 four-point homography
hypotheses, keeps the best by successive halving, refits it to its inliers by
least squares, and sends the transform to the warp engine exactly 65,536 core
cycles after the frame ends. It is one flat ASAP7 block with six SRAMs,
clocked at 1,188 MHz (842 ps), with a 100 MHz APB4 register port.

![layout after global routing](doc/images/layout.png)

Run 5 after clock trees and global routing (die 285.01 x 145.26 um): lane
array green, generator yellow, scorer cyan, refit magenta, match writer red,
registers dark green, other logic grey. The picture is made by `make
picture PICTURE_ODB=.../5_1_grt.odb`; the default is the final database.

**Status: not signed off.** No run has finished detailed routing yet, so no
routed database, GDS or whole sign-off run exists, and no sign-off timing,
power, IR-drop, DRC or LVS figure is given below. Run 5 was stopped in the
router's second iteration with 63,206 violations after its first
(`runs/first-full-pass.rst`). Run 6, with one-cut via stacks from the rails
to the M9 straps, came down to 3,193 after the third iteration, but 1,102
Rect Only faults on M4 to M6 never moved, and it was stopped
(`runs/rail-stacks.rst`). Run 7 added copies of the port clock gates and
showed that those faults do not come from the stacks' pad shapes; their
cause is not found yet (`runs/stack-pads.rst`). The checks that need no
wires pass on run 6's globally routed database. Every miss stands in
`signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit 5c0e3e6 with LANES = 6. The 53%
starting utilization gives a die of 285.17 x 145.26 um, 41,424 um2 (core
280.85 x 140.94 um, from that commit's synthesis and floorplan). After the
freeze an RTL change needs a reason from a report, a review or a failing
test. Run 5 was made just before the freeze's last change, a reset on the
rank unit's phase register that the sign-off rtl check called for
(`runs/first-full-pass.rst`).

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| clock | 842 ps at SS, 0.63 V, 100 C | flow: +0.52 ps after the clock tree, +0.77 ps at global route (run 5 placed at -45.8 ps); not timed by sign-off (no routed database) | run 6, `runs/rail-stacks.rst` |
| hold at SS and FF | met | flow: met with a 10 ps margin after the clock tree and at global route (5,910 hold buffers); not timed by sign-off | run 6 |
| transform latency | exactly 65,536 cycles | 65,536 | `signoff --only bench`, run `test=workload` |
| frame accept | 256 cycles for 256 features | 256 | `signoff --only bench`, run `test=workload` |
| size | about 50,000 cells | 88,309 synthesized cells at six lanes | run 6, `runs/index.rst` |
| SLVT share | at most 32% of cells | 16.4% of standard cells after global routing | run 5, `make slvt-share` |
| outline | about 2:1, 53% starting utilization | 285.01 x 145.26 um die (1.96:1), 52.99% at the floorplan, 59.17% after global routing | run 5, `make utilization` |
| layers | signals M1 to M7, power M8 and M9 | global routing on M2 to M7; power straps on M8 and M9 | `flow/config.mk`, `flow/pdn.tcl` |
| port budgets | 337 ps west, 421 ps east, 4.5 ns APB | in the SDC; `signoff --early` passes sdc | CI |
| routing | clean | not finished: 3,193 violations after the router's third iteration, 1,102 of them Rect Only faults that it does not mend | run 6, `runs/rail-stacks.rst` |
| static IR drop | 3% per rail | not run (no routed database) | |
| idle power | at most 15% of full load | 15.6% (3.23 of 20.72 mW) after global routing, with placement parasitics, a development figure; 13.6% in run 5, before the port clock gate copies | run 7, `make power-ratios` |
| half-load power | at most 70% of full load | 58.9% (12.20 of 20.72 mW), same conditions | run 7, `make power-ratios` |
| scan | 16 chains, shift at 100 MHz | 16 chains pass a shift simulation of run 7's netlist after global routing | `make scan-shift` |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20 | `signoff --only mutants` |
| coverage | 90% of RTL lines and branches | 100% and 100%, with eight written exclusions | `signoff --only coverage` |

Open items stand in `signoff/pending`.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs, side by side, the function checks (pytest on the model, the unit
testbenches in Verilator, the four-state reset check in Icarus, the proof
that every clock gate is open during the core reset, and `signoff run
signoff/lucerne_gme.toml --only lock,design,bench,mutants,coverage`) and
the flow through global placement with the placement and floorplan checks
and their bad-input cases, then `signoff run --early` on the placed
database. It takes about 40 minutes on 15 cores.

`make signoff` rebuilds everything from a clean checkout to GDS (`make place
cts route finish`, on 12 threads; run 6's router had not finished after two hours), reports the clock tree
(`make clock-report`), runs the whole sign-off command and then the project's
own scripts. Each of these scripts has a bad-input case (`make NAME-case`)
that must fail:

| target | what it checks |
| --- | --- |
| `make xcheck` | four-state simulation in Icarus: no control output is unknown after reset |
| `make scan-shift` | a pattern shifted through all 16 chains of the final netlist at 100 MHz |
| `make utilization` | 53% at the floorplan, at most 75% at the end |
| `make slvt-share` | at most 32% SLVT cells |
| `make power-ratios` | idle and half-load standard-cell power against full load, from the gate-level workload run with extracted parasitics |

Other targets: `make triage` (failing endpoints of the placed design by
unit), `make cases` (regenerates the bench vectors from the model),
`make views` (LEF and a timing model for each corner, written one corner a
session), `make picture` (the layout picture above).

Tools the project needs: `signoff`, the sign-off command, whose SIGNOFF PASS
alone counts as signed off; OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`); Verilator 5; Icarus Verilog; Python 3.11 with pytest.
The ASAP7 platform of OpenROAD-flow-scripts provides the cells and the SRAM
abstracts.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `lucerne_gme` |
| `model/` | bit-exact Python reference model and vector generators |
| `tb/` | top-level testbench, unit testbenches, plain-write SRAM models, scan and power benches |
| `tests/` | pytest tests and generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan script |
| `scripts/` | unit test and timing scripts, placement and clock reports, own checks, picture |
| `mk/` | make targets of the scan and power scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
