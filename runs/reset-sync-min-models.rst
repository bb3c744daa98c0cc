=======================================================================
One core reset synchronizer, SRAM check derate, minimum models (run 21)
=======================================================================

Run 21 is a whole ``make signoff`` of commit a315675 from a clean clone on
12 threads, started in an empty folder. Against run 20 it has one
``core_clk`` synchronizer of ``core_rst_n`` in place of two, the SRAM derate
on the SRAMs' setup and hold checks as well as on their delays, and minimum
timing models beside the SS and FF models. The RTL change renames the
synchronizer that the placement step fixes between the west and east
handshake pins, so the run differs from run 18 from synthesis on.

Flow
====

The placement step fixed the synchronizer where run 18 had its
predecessor:

.. code-block:: text

   [INFO FLW-0923] port buffers: u_core_reset_sync.stage_n[0]$_DFF_PN0_ fixed at 155.52 46.17 um
   [INFO FLW-0923] port buffers: u_core_reset_sync.stage_n[1]$_DFF_PN0_ fixed at 155.52 46.44 um

Global routing had no overflow (20.30% of the resources used, 784,001 um)
and inserted 317 hold buffers against run 18's 383. The detailed router
went from 31,126 markers to 0 in nine iterations, 1 h 52 min, with a peak
of 40.9 GB.

The ECO's first pass moved one late port gate (``u_input_gate.u_icg_21``
at +30.0 ps), swapped 2 cells on setup paths and 14 on hold paths, and
inserted 24 hold buffers:

.. code-block:: text

   eco: routed: slow setup -7.3 ps, hold 5.4 ps, 0 pins over the slew limit
   eco: routed: fast setup 214.5 ps, hold -0.9 ps, 0 pins over the slew limit
   eco: Vt swap: fast setup 214.5 ps, hold -24.9 ps, 0 pins over the slew limit
   eco: repaired: fast setup 214.5 ps, hold 3.1 ps, 0 pins over the slew limit
   eco: 84 nets have lost their detailed wires

Its detailed route did not converge. It went from 857 markers to 301, 292
and 276 in its first four iterations and stayed at 276 through the 64th
(17.5 min). Of the markers, 152 are shorts and 91 end-of-line keep-outs,
144 of them on M2, and they lie in the west part of the block, between the
input registers, the lane channel and the port gates. The nets in most of
them are the new hold buffers' nets (``net16974`` to ``net16989``) and the
tree net one level up from the moved gate
(``clknet_2_0_0_u_west_port/input_clk``), which lost its wires when the
gate's buffer moved onto it and is routed again across that area.
``check_placement`` on the ECO's database finds no overlap. The second
pass found no timing miss left and did not route. Run 20's ECO, which moved
three such gates on run 18's placement, routed clean in four iterations.

Results
=======

The views stage of the run stopped: the minimum model refused an earliest
arrival after the latest (``apb_pready`` at FF, 229.7 ps against
194.7 ps). The arrivals had come from the worst-slack path ends, and the
worst setup end of ``apb_pready`` was an ``apb_clk`` path under the
constraints' max-delay exception, timed with its clock latency ignored.
Commit d26c5f8 reads both arrivals from ``report_arrival`` at the pin, as
``write_timing_model`` takes them, and ``make signoff-run`` then wrote the
views and ran the sign-off command on the same database, beside the own
checks of the first invocation.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.04954 ns (at most 0.0421), u_west_port/descriptor_q[110]$_DFF_P_/CLK at 0.3552, mean 0.4048; 12 of 392 port registers over
   FAIL  rtl          5 of 6 items passed
         fail registers: 237 of 16424 registers' next states differ from the RTL: u_refit.left_amount[0], ...
         note: 3 registers of the RTL have no partner: u_scorer.u_projector.bound_rows[49], u_scorer.u_projector.bound_rows[48], u_refit.right_amount[0]
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL lucerne_gme (not signed off): 25 passed; failed: rtl, clocks, rebuilt

.. list-table:: Run 20 against run 21 (sign-off at SS and FF, own scripts)
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - setup, functional, SS
     - +4.0 ps
     - +12.5 ps
   * - hold, FF (SRAM checks at 50 ps in run 20, 55 ps in run 21)
     - +3.0 ps
     - +3.1 ps
   * - port skew, ``core_clk`` at SS
     - within 33.4 ps
     - 49.5 ps (fails)
   * - clock skew and latest sink, ``core_clk`` at SS
     - 85.6 and 458.4 ps
     - 110.0 and 465.2 ps
   * - IR drop, worst rail
     - 1.44%
     - 1.49%
   * - power ratios, idle and half load
     - 14.7% and 57.9%
     - 14.1% and 57.7%
   * - view check, arcs within the tolerance at each corner
     - 1,661 of 1,661 (no earliest output arc compared)
     - 1,895 of 1,895
   * - wire length
     - 625,242 um
     - 622,992 um

The port skew failure is the ECO's own doing. The port-gate step found
``u_input_gate.u_icg_21`` at +30.0 ps and tapped its buffer one level up,
which took its registers to 49.5 ps before the mean, since the step keeps a
move without timing the branch again. The ``rtl`` failure is new with this
synthesis: the check cannot pair three RTL registers and 69 netlist
registers of the refit and the scorer, while ``equiv`` between the
synthesized and the final netlist, ``gatesim`` and the bench pass. Its
cause was not traced.

What was not done
=================

The ECO's 276 markers were not examined against sign-off's routing and
DRC checks, which find none (DRC samples 87 of 435 windows), and no route
of the ECO with another set of changed nets was tried. The run spans two
commits from the views stage on, as said above. Run 21's views are
committed, and no second run has rebuilt them. A sign-off timing run of the new
constraints on run 20's database was not made, because that database was
no longer at hand. Run 20's SRAM margin (hold at ``u_hyp_ram`` and
``u_match_ram`` failing at 1.07 of the view's hold time) shows that it
would have failed hold at FF.
