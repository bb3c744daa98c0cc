# Lucerne-GME

Lucerne-GME is the feature matcher and homography estimator of a camera
stabilization SoC. It matches up to 256 binary features of each frame against
the previous frame's in a Hamming lane array, draws 64 four-point homography
hypotheses, keeps the best by successive halving, refits it to its inliers by
least squares, and sends the transform to the warp engine exactly 65,536 core
cycles after the frame ends. It is one flat ASAP7 block with six SRAMs,
clocked at 1,188 MHz (842 ps), with a 100 MHz APB4 register port.

![placed layout](doc/images/placement.png)

Placement of run 2 (six lanes, 285.2 x 145.3 um): lane array green, generator
yellow, scorer cyan, refit magenta, match writer red, registers dark green,
other logic grey. The picture is made by `scripts/layout_picture.tcl` from
that run's `3_place.odb`.

**Status: not signed off.** The RTL, reference model, testbench and the flow
through detailed placement exist. Clock trees, routing, GDS and the whole
sign-off run have not been made, so no timing, power, IR-drop, DRC or LVS
figure below is a sign-off figure.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| clock | 842 ps at SS, 0.63 V, 100 C | placed WNS -43.2 ps, TNS -17,241 ps (ideal clocks, scan enable timed at speed); -9.8 ps and -19.7 ps with scan enable low | run 4, `runs/placement-pipelining.rst` |
| hold at SS and FF | met | not run (no clock tree yet) | |
| transform latency | exactly 65,536 cycles | 65,536 | `signoff --only bench`, run `test=workload` |
| frame accept | 256 cycles for 256 features | 256 | `signoff --only bench`, run `test=workload` |
| size | about 50,000 cells | 88,320 synthesized cells at six lanes | run 4, `runs/index.rst` |
| SLVT share | at most 32% of cells | 15.0% of placed standard cells | run 3, `make slvt-share` |
| outline | about 2:1, 53% starting utilization | 285.2 x 145.3 um (1.96:1), 53.0% | run 2 floorplan |
| layers | signals M1 to M7, power M8 and M9 | flow set to M2 to M7 for signals | `flow/config.mk` |
| port budgets | 337 ps west, 421 ps east, 4.5 ns APB | in the SDC; `signoff --early` passes sdc | CI |
| static IR drop | 3% per rail | not run | |
| idle power | at most 15% of full load | not run on a routed database | `make power-ratios` |
| half-load power | at most 70% of full load | not run on a routed database | `make power-ratios` |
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
and their bad-input cases, then
`signoff run --early` on the placed database. It takes about 40 minutes on 15
cores.

Other targets: `make place` (flow through detailed placement), `make triage`
(failing endpoints of the placed design by unit), `make cases` (regenerates
the bench vectors from the model), `make scan-shift` (scan shift simulation
of the final netlist through every chain, `SCAN_ODB` selects another
database) and `make scan-shift-case` (its bad inputs, which must fail).

The targets that the sign-off command does not measure have scripts of their
own, each run on the final database and each with a bad-input case
(`make NAME-case`) that must fail: `make power-ratios` (idle and half-load
power against full load, from the gate-level workload run),
`make utilization` (53% at the floorplan, at most 75% at the end) and
`make slvt-share` (at most 32% SLVT cells). The power ratios rebuild the
netlist in Verilator and take about 25 minutes.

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
| `tb/` | top-level testbench, unit testbenches, plain-write SRAM models |
| `tests/` | pytest tests and generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan script |
| `scripts/` | unit test and timing scripts, placement checks, triage, picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
