=======================================================================
The ECO's router, clock spacing rules and late port gates (runs 19, 20)
=======================================================================

Runs 19 and 20 finished run 18. Each took run 18's routed database (commit
34bb300, 12 threads), whose stages up to the filler cells have the same
inputs at the later commits, and ran the ECO, the finish stage and ``make
views`` on it on 12 threads, run 19 at commit 7a6fa6c and run 20 at commit
0023587. The sign-off command (no record) and the project's own checks then
ran on each. Run 19's sign-off failed on port skew, which run 20's ECO
mends, and run 20's views are the ones committed for release 1.1.

Spacing markers at the clock tree's root nets
=============================================

Run 18's ECO routes and the first start of run 19's kept well over a
thousand markers from their first iteration on, and all of run 18's three
routes stopped on pins without an access point in their third iteration.
The router's marker report after the second iteration of run 18's last
route held 4,141 markers. 3,828 of them were metal spacing on M1 and M2
between a clock net and a rail or a neighbour, such as:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:clknet_0_u_lane_array\/g_lane\[2\].u_lane\/query_clk
       bbox = (39.4380, 64.2690) - (39.4740, 64.2870) on Layer M1

The clock tree builder gives each tree's root nets a rule of double
spacing (``CTS_NDR_0`` to ``CTS_NDR_226``, 36 nm on M1 to M3 against the
kit's 18 nm). Of the 605 nets in those spacing markers, 451 carry such a
rule, out of the 477 that do. The same window of the router's own result
and of the filler stage's database, with the fillers removed, shows no
marker at these nets under the router's own checker (``check_drc``), so
the wires were clean as routed. On a routed database the router takes
these nets up again and cannot give their M1 and M2 pin access double
spacing beside the rails.

The ECO now removes the rules from these nets before its router runs
(``flow/eco.tcl``). Their wires already keep the rule, and sign-off's DRC
checks the kit's own spacing. Run 19's first pass then routed as follows:

.. list-table:: The ECO's detailed route on run 18's routed database, 48 nets changed
   :header-rows: 1

   * - start
     - first iteration
     - later iterations
     - time
   * - the stopped start of this run, with the rules
     - 1,955
     - 1,647 at 70% of the second, stopped
     - 21 min for the first iteration
   * - with the rules removed
     - 686
     - 8, 5, 0
     - 16 min in all

Whether the pins without access point came from the same cause is not
known, since no route with the rules removed has stopped on one.

Two passes
==========

The first pass added the same 50 cells as the trials with 3 ps margins
and timed its new nets on placement estimates. After its route its own
extraction showed one SRAM data input short of hold at FF:

.. code-block:: text

   eco: repaired: fast setup 227.9 ps, hold 3.0 ps, 0 pins over the slew limit
   eco: non-default rules removed from 477 clock nets
   eco: final: slow setup 4.0 ps, hold 13.3 ps, 0 pins over the slew limit
   eco: final: fast setup 228.0 ps, hold -2.8 ps, 0 pins over the slew limit

   Startpoint: u_generator/g_store[8].product_value[6]$_DFF_P_
   Endpoint: u_hyp_ram.g_64x256.u_macro
      2   13.1   46.6   18.6  276.1 ^ u_generator/_17082_/Y (INVx2_ASAP7_75t_R)
      1    5.6   19.2   20.9  306.8 ^ place8712/Y (BUFx2_ASAP7_75t_L)
                               -2.8   slack (VIOLATED)

The ECO therefore runs twice (``mk/eco.mk``). The second pass reads the
first pass's database and extraction, and here it mended the miss with
one Vt swap and no router:

.. code-block:: text

   eco: 1 cells on hold paths swapped to a slower Vt
   eco: Vt swap: fast setup 228.0 ps, hold 3.0 ps, 0 pins over the slew limit
   eco: nothing changed, so the router does not run
   eco: not routed, 3 min

The first pass ran before the database and extraction files were made
parameters of the script, which is otherwise that of commit 7a6fa6c. Its
results were renamed to the first pass's files, and the second pass, the
finish stage and the views ran from them.

Run 19's sign-off and own checks
================================

The sign-off command (``-j 6``, beside the own checks) gave
``SIGNOFF FAIL lucerne_gme (not signed off): 28 passed; failed: clocks,
record``, with functional setup +4.0 ps at SS and hold +3.0 ps at FF. The
record check compares a run's figures with ``runs/signoff.csv``, which
still holds release 1.0's, and failed on 3,178 excepted endpoints against
3,184. A run with ``--record``, as ``make signoff`` makes, writes the file
instead. The clocks check failed on port skew at SS and TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1186 s
     fail port_skew/func/SS/core_clk: 0.057594 ns (at most 0.0421), u_west_port/y_q[5]$_DFF_P_/CLK at 0.4635, mean 0.4059; 9 of 392 port registers over
     fail port_skew/func/TT/core_clk: 0.042322 ns (at most 0.0421), u_west_port/y_q[5]$_DFF_P_/CLK at 0.3423, mean 0.3; 3 of 392 port registers over

Release 1.0's port registers lay within 34.0 ps of the mean. The nine late
ones are the ``y_q`` and ``eof_q`` flops behind three copies of the west
input gate, ``u_input_gate.u_icg_10`` to ``u_icg_12``, and their clock
arrivals were the same on the router's database, so the ECO did not cause
them. The tree step tapped each copy on a net of the ungated tree's fourth
level, and the far-sink pass after it then put a BUFx12 of its own between
that net and the copy (``clkfar_1_111480``, ``clkfar_1_611485`` and
``clkfar_1_711486``). The tree step's own report had left these flops at
+31.7 ps, and the buffer's 37 ps took them past the window:

.. code-block:: text

   port_clocks: +31.7 ps u_west_port/y_q\[5\]$_DFF_P_/CLK
   port_clocks: 431 port registers, 39 gates, 3 flops moved, worst -37.2 ps from the mean of 479.6 ps, 12 beyond 30 ps
   clock_far_sinks: 8 buffers on far clock sinks, 4 nets still over 48 ps

Timing trials on run 19's final database at SS compared three mends of
``y_q[5]`` (463.5 ps, mean 405.9 ps):

.. list-table:: Trials for the late port gates (arrival of ``y_q[5]`` at SS)
   :header-rows: 1

   * - change
     - parasitics
     - arrival
     - slew at the gates
   * - the three buffers and gates in SLVT
     - extracted
     - 455.5 ps
     - unchanged
   * - the same and both fourth-level buffers in SLVT
     - extracted
     - 450.5 ps
     - unchanged
   * - the three buffers removed
     - placement estimate, before 501.6 ps
     - 479.2 ps
     - 57.7 to 69.3 ps, over the 60 ps limit
   * - the three buffers tapped on the second level
     - placement estimate, before 501.6 ps
     - 483.7 ps
     - 23.9 to 34.9 ps

Vt swaps alone do not bring the flops within 42.1 ps, and removing the
buffers breaks the clock slew limit. The ECO now taps such a buffer one
level up the tree and puts it and its gate in SLVT (``flow/eco.tcl``),
which run 20 tests. The other own checks passed on run 19: xcheck, scan
shift, utilization (52.99% and 59.61%), SLVT share (15.2%), power ratios
(14.6% idle, 57.9% half load), and the view check with 0 of 1,661 arcs
beyond the tolerance at each corner. The clock report failed as listed in
``signoff/pending``.

Run 20
======

Run 20 ran both ECO passes of commit 0023587 on run 18's routed database,
then the finish stage and ``make views``. The first pass moved the three
buffers before any other repair:

.. code-block:: text

   eco: port gate u_west_port/u_input_gate.u_icg_10 at +57.7 ps: its buffer u_west_port/clkfar_1_611485 moved to clknet_2_0_0_core_clk_regs
   eco: port gate u_west_port/u_input_gate.u_icg_11 at +53.7 ps: its buffer u_west_port/clkfar_1_711486 moved to clknet_2_0_0_core_clk_regs
   eco: port gate u_west_port/u_input_gate.u_icg_12 at +58.6 ps: its buffer u_west_port/clkfar_1_111480 moved to clknet_2_1_0_core_clk_regs
   eco: 48 cells added (...), 0 removed, 3 resized, 10 swapped to a Vt of the same footprint, 0 moved, 0 port buffers, wires of 50 nets removed
   eco: 65 nets have lost their detailed wires
   eco: final: fast setup 228.0 ps, hold -2.8 ps, 0 pins over the slew limit
   eco: 0 router violations, 23 min

The offsets are late arrivals with the derate, against the mean of late
arrivals. The router was clean after four iterations (727, 7, 4 and 0) in
14 min. The 15 nets beyond the 50 whose wires the ECO removed lost theirs
at the end of the incremental global route, because the hold swaps now
come after its start. The second pass again mended the one hold miss
with a Vt swap and no router, and found no late port gate.

.. list-table:: Runs 19 and 20 in sign-off and the project's own checks
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - sign-off verdict
     - FAIL: clocks, record
     - FAIL: rebuilt, record
   * - port skew at SS, ``core_clk`` (at most 42.1 ps)
     - 57.6 ps, 9 registers over
     - within 42.1 ps
   * - functional setup at SS, hold at FF
     - +4.0 ps, +3.0 ps
     - +4.0 ps, +3.0 ps
   * - IR drop from the regular bump sites, ``VDD`` and ``VSS``
     - 1.44%, 1.20%
     - 1.44%, 1.20%
   * - routing, DRC (87 windows), LVS
     - pass
     - pass, 0 judged markers, 0 shorts and 0 opens
   * - clock report: west inputs, worst offset from the mean
     - 57.6 ps
     - 33.4 ps
   * - clock report: ``core_clk`` skew, latest sink
     - 90.7 ps, 463.5 ps
     - 85.6 ps, 458.4 ps
   * - view check, arcs beyond the tolerance at SS and FF
     - 0 and 0 of 1,661
     - 0 and 0 of 1,661
   * - utilization at the start and the end
     - 52.99%, 59.61%
     - 52.99%, 59.61%
   * - SLVT share
     - 15.2%
     - 15.2% (14,822 of 97,283)
   * - scan shift, 16 chains
     - pass
     - pass
   * - power ratios, idle and half load
     - 14.6%, 57.9%
     - 14.7%, 57.9%

The rebuilt check failed because ``views/`` still held run 19's views when
run 20's sign-off ran, and the record check as in run 19. Run 20's views
were then committed (commit 40aabd2). Its first own-check run stopped in
the scan-shift and power simulations, which found no model of
``ICGx8DC_ASAP7_75t_SL``, the gate's SLVT version that the ECO now places.
The project's behavioral stand-in of the gate (``tb/cells``) gained that
version, and both checks ran again. The clock report fails as listed in
``signoff/pending``, on the skew and insertion delay of the whole tree.

The idle power ratio, 14.7% against the specification's 15%, leaves 0.3
points (run 15: 14.3%). Its idle window's standard-cell power rose from
2.933 to 3.020 mW, which the ECO's clock changes alone do not explain; its
cause was not traced.

Not run
=======

No whole ``make signoff`` of these changes has run. Runs 19 and 20 reused
run 18's stages up to the filler cells, and run 20 is the run whose views
the release's clean run must rebuild. A clean clone of commit a798d9b,
started as that run and stopped once run 20 replaced run 19, repeated run
18 on 12 threads through global route: the same database checksums after
synthesis, floorplan, global and detailed placement and the tree stage,
the same global route log line for line but its runtime, and the same
route guides. Its global route database differs from run 18's in bytes,
for a reason not traced. The detailed route, the ECO and the views were
not repeated.
