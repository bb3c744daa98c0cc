# Lucerne-GME

Lucerne-GME is the feature matcher and homography estimator of a camera
stabilization SoC. It matches up to 256 binary features of each frame against
the previous frame's in a Hamming lane array, draws 64 four-point homography
hypotheses, keeps the best by successive halving, refits it to its inliers by
least squares, and sends the transform to the warp engine exactly 65,536 core
cycles after the frame ends. It is one flat ASAP7 block with six SRAMs,
clocked at 1,188 MHz (842 ps), with a 100 MHz APB4 register port.

![routed layout](doc/images/layout.png)

Run 23's final database, release 1.1 (die 285.17 x 145.26 um):
lane array green, generator yellow, scorer cyan, refit magenta, match
writer red, registers dark green, other logic grey, with the signal wiring
on M4 to M7 drawn over them (`runs/release-1.1.rst`). The picture is made
by `make picture`, and run 22's database draws it the same.

**Status: not signed off.** The specification calls the block signed off
when one whole `make signoff` gives SIGNOFF PASS and every project script
passes. On release 1.1 (`doc/release.rst`), whose database is that of run
23 (`runs/release-1.1.rst`), the sign-off command's verdict is SIGNOFF
PASS, and of the project's scripts the clock report fails (core skew
73.4 ps against 42.1 ps, latest sink 434.6 ps against 421 ps). The clock
targets stand in `signoff/pending`.

Release 1.1 changes the floorplan, grid, placement, ECO and views of
release 1.0: the power grid runs over the SRAMs, the IR analysis is fed at
the regular bump grid alone, every output's buffer is fixed beside its
pin, setup is repaired once after detailed placement, the view check
compares every port's arcs, and the ECO drops the clock tree's spacing
rules before it routes, runs in two passes and taps a late port gate one
level up the tree where a timed trial shows that this brings it nearer the
mean (floorplan document, Layers and power grid, Port buffers and Setup
budget; specification, Routing ECO). One `core_clk` synchronizer of
`core_rst_n` drives both the core reset and the west and east handshake
gates, the SRAM derate reaches the SRAMs' setup and hold checks, minimum
timing models carry each output's earliest clock-to-output path, which the
view check compares, and synthesis keeps every register's RTL name, which
the sign-off comparison with the RTL pairs registers by.

Run 22, a whole `make signoff` of commit e30b15d from a clean clone
(`runs/register-names-port-gates.rst`), made the committed views. Run 23,
a whole `make signoff` of commit f0877ac from a clean clone, which has the
same RTL, constraints and flow, rebuilt the same netlist and views and
gave the same figures, and its sign-off failed only on the pending list's
row for `rebuilt`, which no longer had anything under it. With the row
removed (commit f687d81), the sign-off command and the project's scripts
ran again on run 23's database, and the verdict is SIGNOFF PASS: setup is
met by +15.2 ps at SS and hold by +3.3 ps at FF with the SRAM derate on
the SRAMs' checks, port skew is 35.3 ps at most against 42.1 ps, the `rtl`
and `equiv` checks pass, routing (the ECO's route included), DRC (87
sampled windows) and LVS pass, and IR drop is 1.48% at most. Of the
project's own scripts, xcheck, scan shift, utilization, SLVT share, the
power ratios and the view check pass, and the clock report fails. The
figures below were made by run 22, and run 23 repeated each of them. Rows
below name the run.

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
| clock | 842 ps at SS, 0.63 V, 100 C | sign-off: met in both modes at SS, TT and FF; functional setup +15.2 ps at SS, SRAM paths estimates | run 22, `runs/register-names-port-gates.rst` |
| hold at SS and FF | met | sign-off: met with the SRAM derate on the SRAM checks; worst +3.3 ps at FF | run 22 |
| transform latency | exactly 65,536 cycles | 65,536 | `signoff --only bench`, run `test=workload` |
| frame accept | 256 cycles for 256 features | 256 | `signoff --only bench`, run `test=workload` |
| size | about 50,000 cells | 88,486 synthesized cells at six lanes, 95,643 standard cells after routing | run 22, `make slvt-share` |
| SLVT share | at most 32% of cells | 15.4% of standard cells | run 22, `make slvt-share` |
| outline | about 2:1, 53% starting utilization | 285.17 x 145.26 um die (1.96:1), 53.00% at the start, 59.17% at the end | run 22, `make utilization` |
| layers | signals M1 to M7, power M8 and M9 | signal wiring on M2 to M7; power straps on M5 to M9 over the SRAMs, M8 and M9 elsewhere | run 22, `flow/config.mk`, `flow/pdn.tcl` |
| port budgets | 337 ps west, 421 ps east, 4.5 ns APB | in the SDC; sign-off's port skew passes at every corner, at most 35.3 ps from the mean at SS (`core_clk`, at most 42.1 ps) | run 22, `make clock-report-final` |
| clock tree | skew 42.1 ps, insertion delay 421 ps at SS | skew 73.4 ps, latest sink 434.6 ps; sign-off's clock slew passes at every corner | run 22, `make clock-report-final` |
| routing | clean | router clean after eight iterations, the ECO's route after four; sign-off's routing, DRC (87 sampled windows, 0 violations) and LVS pass | run 22 |
| static IR drop | 3% per rail | sign-off: 1.48% (10.4 mV) at most, fed at the regular bump grid alone | run 22, `doc/integration.rst` |
| idle power | at most 15% of full load | 14.3% (2.926 of 20.536 mW) on the final netlist with extracted parasitics, standard cells at TT | run 22, `make power-ratios` |
| half-load power | at most 70% of full load | 57.9% (11.890 of 20.536 mW), same conditions | run 22, `make power-ratios` |
| data slew | 320 ps | sign-off: none over at SS, TT or FF | run 22 |
| scan | 16 chains, shift at 100 MHz | 16 chains pass a shift simulation of the final netlist | run 22, `make scan-shift` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 (run 22); the four left are argued equivalent at the ports in the verification document, and mutant 99 is caught by the generator unit bench | `signoff --only bench,mutants`, `doc/verification.rst` |
| coverage | 90% of RTL lines and branches | 100% and 100%, with eight written exclusions | `signoff --only coverage` |

Open items stand in `signoff/pending`. The release record, its views and
its known limitations are in `doc/release.rst`.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs, side by side, the function checks (pytest on the model, the unit
testbenches in Verilator, the four-state reset check and the reset release
bench in Icarus, the proof that every clock gate is open during the core
reset, and `signoff run
signoff/lucerne_gme.toml --only lock,design,bench,mutants,coverage`) and
the flow through global placement. The placement and floorplan checks,
their bad-input cases and `signoff run --early` then read the placed
database side by side. The flow and each sign-off run take four threads,
because the flow is the longer side and most of its stages use one core.
The CI run of commit bb95d24 took 16 minutes on eight cores of a machine
that was also routing, and the function side finished five minutes ahead
of the flow.

CI's global placement leaves out the placer's timing-driven and
routability-driven modes, which take eight of its ten minutes. The timing
and congestion of the placement and the buffers that timing-driven
placement adds are left to `make place` in the full flow, as are legality,
keep-outs and the power grid's reach to every cell, which only a legalized
placement shows.

`make signoff` rebuilds everything from a clean checkout to GDS (`make place
cts route finish`, on 12 threads; run 23's router took 1 h 36 min), then runs
the whole sign-off command and the project's own scripts side by side. The
finish stage first runs the ECO (`make eco`, `flow/eco.tcl`) in two passes:
late port gates tapped higher in the tree where a timed trial shows the move helps, Vt swaps that keep every wire,
and only if misses are left, buffers and a detailed route of the changed
nets (20 min in run 23). `ECO_WIRES=0 make finish` keeps the swaps and
leaves what they cannot mend; `make -o eco finish` leaves the ECO out.
Each of the project's scripts has a bad-input case (`make NAME-case`) that
must fail:

| target | what it checks |
| --- | --- |
| `make xcheck` | four-state simulation in Icarus: no control output is unknown after reset |
| `make scan-shift` | a pattern shifted through all 16 chains of the final netlist at 100 MHz |
| `make utilization` | 53% at the floorplan, at most 75% at the end |
| `make slvt-share` | at most 32% SLVT cells |
| `make power-ratios` | idle and half-load standard-cell power against full load, from the gate-level workload run with extracted parasitics |
| `make clock-report-final` | skew, insertion delay and port register offsets of the routed clock tree at SS against the specification's tree targets |
| `make views-check` | the LEF's pins against the floorplan, and every port's setup and hold arcs and latest clock-to-output arcs in the SS and FF models, and its earliest clock-to-output arcs in the minimum models, against the routed database's own timing |

Other targets: `make triage` (failing endpoints of the placed design by
unit), `make cases` (regenerates the bench vectors from the model),
`make views` (the hand-off views: GDS, LEF, SS and FF timing models written
one corner a session with a minimum model of each for hold, netlist, SPEF
and both modes' SDC, in `build/views`; the LEF and models are also committed
in `views/`), `make sram-margin` (the worst SRAM-launched and SRAM-captured paths, setup at SS and hold at FF, and the SRAM derate at which each fails, a report), `make picture` (the layout picture above).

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
| `mk/` | make targets of the project's own checks, the clock report and the hand-off views |
| `views/` | hand-off LEF and SS and FF timing models with their minimum models, generated by `make views` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table, run records, and the whole sign-off run's figures (`runs/signoff.csv`, written by `make signoff-run`) |
