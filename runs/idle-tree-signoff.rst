===============================================
Idle tree, route-free ECO, sign-off (run 10)
===============================================

Run 10 takes run 9's placed database, whose synthesis, floorplan and
placement the present flow would make again unchanged (no file that those
stages read has changed since cce4aa4), and builds it again from the clock
tree on 12 threads with the flow as it stands from commit 6ddc24d on: tree
9e of ``dense-grid.rst`` (smaller ungated buffers, no smaller buffer ahead
of a port register, delay stages ahead of early port gates), then global
and detailed routing without a cap. The later commits up to 5a41837, whose
flow wrote the views, change only the ECO stage, which run 10's final
database leaves out (below). It is the first run whose routed database has
the dense grid and the tree for the idle ratio, and the first sign-off run
on either.

Sign-off slack of run 9 and the ECO's own timing
================================================

Before run 10 was routed, ``signoff run --only slack`` timed run 9's final
database (written without the ECO stage): setup -14.46 ps at SS in the
functional mode, on 10 of 33,747 endpoints (-48.9 ps in all), from
``u_scorer/u_projector.source_x[14]`` to ``xy_rows[23]``, and hold
+1.01 ps. The ECO's own timing of the router's database, from its own
extraction, read -14.5 ps of setup at SS and +1.1 ps of hold at FF, so the
ECO and sign-off agree to 0.1 ps on this database.

The ECO's first step was then tried on run 9's router database, in the same
work area, with the router call replaced by a stop so that it could not
route. The version of commit ecdd905 reads:

.. code-block:: text

   eco: routed: slow setup -14.5 ps, hold 6.8 ps, 6 pins over the slew limit
   eco: routed: fast setup 194.4 ps, hold 1.1 ps, 0 pins over the slew limit
   eco: held constant in both modes: scan_mode scan_en
   eco: 1 drivers of pins over the slew limit swapped to SLVT
   eco: 11 cells on setup paths swapped to a faster Vt
   eco: 0 cells on hold paths swapped to a slower Vt
   eco: Vt swap: slow setup 1.1 ps, hold 6.8 ps, 0 pins over the slew limit
   eco: no violation is left, so the flow's repair does not run
   eco: 0 cells added (), 0 removed, 0 resized, 12 swapped to a Vt of the same footprint, 0 moved, 0 port buffers, wires of 0 nets removed
   eco: 0 nets have lost their detailed wires
   eco: nothing changed, so the router does not run
   eco: final: slow setup 1.1 ps, hold 6.8 ps, 0 pins over the slew limit
   eco: final: fast setup 194.4 ps, hold 1.1 ps, 0 pins over the slew limit

The figures after a second extraction equal those before it, so every wire
is where it was. The earlier versions (commits c60d5dc to 5a41837) used the
resizer's own Vt swap inside the incremental global route and read +1.7 ps
on the same database with 18 swaps, but their final hold at FF fell from
1.1 to 0.6 ps after the second extraction: as run 10 later showed, the
swapped cells' nets had lost their detailed wires (ECO and the final
database, below).

The six slew misses were the scan enable pins of six west input gate
copies (up to 336.8 ps against 320 ps at SS), all on one net, whose driver
took SLVT. In a trial with a hold target of 4 ps in place of 0, the hold
swaps took three west input port buffers from LVT to RVT and the worst
hold at FF from 1.15 to 2.01 ps with setup unchanged. That trial showed
that the timer's worst slack can be stale after a swap (it read -894.8 ps
with no such path to be found), which the ECO now clears by computing the
arrivals again after its swaps.

The second step, which adds cells and routes again, was tried the same way
with the exemption for constant ports taken out, so that ``scan_en`` and
``scan_mode`` got port buffers. With the port buffers put in after the
swaps, design repair stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_refit/_30929_/Y' and net 'u_refit/_12900_' at grid (281295, 56145): found route to 1 pins, expected 3

Taking out the recomputed arrivals, or swapping by the database's own call
in place of the timer's ``replace_cell``, did not change that. With the port
buffers put in ahead of the swaps, as the ECO now does (commit 63f41b3), the
second step ran through to the router: 2 port buffers and 378 hold and
repair buffers added, 12 cells swapped, the wires of 368 nets removed, and
setup +2.6 ps and hold +10.0 ps before routing. The router was not let run.
Why the order matters has not been found.

Clock tree and global routing
=============================

The tree is tree 9e of ``dense-grid.rst``, built again by the flow from
the same placed database with the same figures: 145 ungated buffers made
smaller, 146 ahead of port registers left alone, 31 port gate copies behind
a BUFx2 stage, and with placement parasitics a core_clk skew of 133.5 ps
and a latest sink at 503.2 ps at SS, every port group within 33.9 ps.
Global routing ended with no overflow; repair then took setup at SS from
-44.3 ps to +0.147 ps (205 resized, 45 buffers) and hold to its 10 ps
margin with 406 hold buffers, in 50 minutes.

Detailed routing
================

The router was clean after its seventh iteration, 2 h 52 min after it
started on 12 threads, with a peak of 40.9 GB:

.. list-table:: violations after each router iteration
   :header-rows: 1

   * - iteration
     - run 9
     - run 10
     - run 10 time (min)
   * - 0
     - 31,382
     - 31,397
     - 41
   * - 1
     - 3,912
     - 3,785
     - 56
   * - 2
     - 2,500
     - 2,284
     - 30
   * - 3
     - 92
     - 69
     - 19
   * - 4
     - 7
     - 2
     - 8
   * - 5
     - 7
     - 1
     - 4
   * - 6
     - 0
     - 0
     - 2

ECO and the final database
==========================

The ECO of commit 5a41837 timed the router's database at SS setup -6.5 ps
and FF hold -1.4 ps, with 23 pins over the slew limit at FF. Its swaps
mended setup (+1.7 ps) and left hold at -0.4 ps and 11 slew pins, and with
``ECO_WIRES=0`` it then reported nothing changed. Its own final extraction
read hold -20.1 ps at SS on the swapped flop's scan path: the nets of its
four swapped cells had lost their detailed wires. The swaps ran inside the
incremental global route, whose end routes a swapped cell's nets again
globally and removes their wires, and the ECO counted only the wires it
removed itself. That database was set aside, and the final database of
run 10 was written from the router's database without the ECO
(``make -o eco finish``). The ECO now swaps outside the incremental global
route and sends any net that lost its wire to the router (commit
ecdd905). Run on a copy of run 10's router database, with the router call
replaced by a stop, it reads:

.. code-block:: text

   eco: 1 drivers of pins over the slew limit swapped to SLVT
   eco: 4 cells on setup paths swapped to a faster Vt
   eco: 1 cells on hold paths swapped to a slower Vt
   eco: Vt swap: slow setup 1.7 ps, hold 9.5 ps, 0 pins over the slew limit
   eco: Vt swap: fast setup 184.1 ps, hold -0.4 ps, 11 pins over the slew limit

What the swaps leave, 0.4 ps of hold on ``desc_valid`` to
``u_west_port/beat_q`` (its port buffer has too little setup slack to be
slowed) and 11 slew pins at FF, would send it to its second step and to a
full detailed route, which did not fit in the time at hand.

The second step then ran through on that copy without stopping: design and
timing repair added 357 buffers (343 of them BUFx2 for the 10 ps hold
margin), setup +0.6 ps at SS and hold +10.0 ps at FF before routing, and
the wires of 348 nets were to be routed again. The stop before the router
ended it there.

Sign-off
========

``make signoff-run`` on run 10's final database, with ``-j 10``, after
``make views`` had written the views and they had been copied to
``views/``. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -6.49 ps at SS in the functional mode, 4 of 33,747 endpoints
       (-10.5 ps in all), ``u_refit/addend_tag[12]`` to
       ``u_refit/u_sums.g_sum[14].sum[50]``; hold -1.39 ps at FF in both
       modes on one endpoint, ``u_generator/convert_mantissa[14]`` QN
       straight to ``g_store[3].adj_value[4]`` SI
   * - clocks
     - clock slew at TT over 60 ps on 22 of 16,334 pins, worst 198.0 ps at
       ``u_core_reset_apb_sync.stage_n[1]``; port skew 43.7 ps at SS (at
       most 42.1 ps) on 2 of 392 port registers, the lane 5 flops
       ``u_popcount.chunk_count[12]`` and ``[14]`` at the ends of scan
       chains
   * - electrical
     - slew at FF over 320 ps on 23 pins of the scorer in both modes, worst
       326.7 ps on ``u_scorer/_27092_/B``
   * - size, equiv, gatesim
     - error in the whole run: the synthesized netlist was missing from
       the work area, which had been filled from run 9's by copying
       databases only. Run 9's ``1_2_yosys.v``, from the same synthesis
       (``1_synth.odb`` is byte for byte the same), was then put there, and
       ``signoff run --only size,equiv,gatesim`` passed all three: size 2 of
       2 items, equiv 6 of 6, gatesim 14 of 14
   * - routing, lvs, drc, ir
     - pass, so their pending rows fail until they are removed. DRC ran
       on 87 of the die's 435 windows and found no marker of a judged rule;
       35,247 markers lie in the 22 rules that stock blocks break too, which
       the check does not judge. LVS traced the GDS's metal and vias to the
       cells' pins, as the kit has no LVS deck. Static drop 1.72% on VDD and
       1.44% on VSS
   * - rtl
     - pass; 76 of 50,103 compare points rest on 20,000 random cycles
       rather than a proof, with ``scan_en`` and ``scan_mode`` low
   * - lock, rebuilt, structure, placement, design, grid, bench, coverage,
       crossings, parasitics, corners, power, exceptions, constrained, sdc,
       macros, mutants, goals
     - pass; power 46.3 mW for the whole workload run at TT, of which the
       SRAMs are 40 mW as their Liberty views and the specification's
       figures give it
   * - frozen, antenna, levels, faults, record
     - not applicable; record wrote 20 figures to ``runs/signoff.csv``
       without comparing them, and the synthesized cell count is missing
       from it because size did not run

The project's own checks
========================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make xcheck``, ``scan-shift``, ``utilization``, ``slvt-share``
     - pass, and each bad-input case fails: 16 chains of 84 to 1,083 flops,
       0 mismatches in 34,688 bits; 52.99% at the start and 59.53% at the
       end; 14,759 of 97,762 cells SLVT (15.1%)
   * - ``make power-ratios``
     - pass: idle 14.3% (2.909 of 20.367 mW), half load 58.2% (11.857 mW),
       98.0% of the pins annotated from the gate-level workload run,
       extracted parasitics, TT; both bad-input cases fail as they must
   * - ``make clock-report-final``
     - fail: core_clk skew 137.7 ps and latest sink 472.6 ps at SS (at most
       42.1 and 421 ps), apb_clk skew 88.9 ps; scan port registers of lane
       5 at 43.6 and 43.7 ps from the mean, every functional port group
       within 37.5 ps; the bad-input case fails as it must
   * - ``make views-check``
     - fail on ``xfm_valid`` only: its clock-to-output arc 9.7 ps early at
       SS and 10.3 ps at FF (at most 3 ps); every other compared arc within
       1.1 ps and every LEF pin as the floorplan gives it; both bad-input
       cases fail as they must

The first ``make power-ratios`` read the activity dumps of an older
netlist: the dump script keeps a window's dump that exists, and the windows
have the same times on every netlist. Only 93.3% of the pins were then
annotated, and the script's 95% rule failed it. The dumps are now removed
whenever the simulator is built again (``mk/power.mk``), and the figures
above come from dumps of run 10's own netlist.

Not done on run 10
==================

The ECO's second step and the detailed route that it needs, which would
take about three hours, were not run, so the hold and slew misses stand.
No run of ``make signoff`` from a clean checkout has been made on this
commit: run 10 starts from run 9's placed database.
