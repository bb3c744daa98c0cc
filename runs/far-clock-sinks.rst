====================================
Far clock sinks and margins (run 11)
====================================

Run 11 starts from the synthesis and floorplan of commit eae80e8, built
again on a new machine, and runs placement, the clock tree and global
routing on 12 threads. It was not routed in detail. Its inputs differ from
run 10 in three ways, each aimed at one class that run 10's sign-off left
open.

Clock slew
==========

Run 10's sign-off found 22 clock pins over 60 ps at TT, worst 198 ps at
the ``apb_clk`` reset synchronizer. The tree of run 10, built again from
eae80e8, shows the cause on its placement wires at TT:

.. code-block:: text

   179.6 u_core_reset_apb_sync.stage_n[1]$_DFF_PN0_/CLK
      net10991 <- wire10992/Y BUFx12f_ASAP7_75t_L loads 8 span 72.9 x 90.7
   141.8 u_apb_reset_sync.stage_n[0]$_DFF_PN0_/CLK
   118.4 u_scorer/key_running[4]$_DFFE_PP_/CLK
    97.7 u_hyp_ram.g_64x256.u_macro/clk
    76.0 u_lane_array/g_lane[5].u_lane/u_popcount.chunk_count[14]$_DFF_P_/CLK
      clknet_3_7__leaf_..._chunk_clk <- BUFx12_ASAP7_75t_L loads 11 span 31.9 x 96.7

Every driver on those paths switches in 25 ps or less. The slow edges come from single leaf
nets that reach a register placed far from the rest of its group, such as
the synchronizers by their reset pins, the lane 5 chain ends by their scan
ports, and SRAM clock pins. A new step after the tree (``flow/clock_far_sinks.tcl``)
buffers those pins, grouped within 20 um, halfway from their driver,
whenever their slew at SS exceeds 48 ps on placement wires. It runs once
before the port registers are placed on their nets and once after.

Two earlier forms of the step were tried on the same placement and
dropped. One buffer for all far pins of a net, at the midpoint of their
centroid, stacked up to five BUFx12 in series where the far pins lay on
both sides of the driver, and took core_clk skew to 263 ps at global
route. With the pins grouped, the port gate copies took the new buffers'
nets as taps, so three west input gate copies had 152 to 158 ps at their
clock pins and 43 port registers lay beyond 30 ps of the mean. The
buffers' nets are now no taps for port gates.

Data slew and setup margin
==========================

Run 10 left 23 scorer pins over 320 ps at FF, worst 326.7 ps on
``u_scorer/_27092_/B``, one of 104 loads of a BUFx10 that placement
inserted. Routed slews ran up to 28% over the 256 ps that repair had
aimed at with its 20% margin, so ``SLEW_MARGIN`` is now 30. Setup at SS
fell from +0.15 ps at global route to -6.5 ps at sign-off in run 10, and
by 14.6 ps in run 9 by the ECO's own extraction, so repair now aims at a
15 ps setup margin (``SETUP_SLACK_MARGIN``).

Results
=======

Clock figures from ``make clock-report`` on each clock tree database
(placement wires, SS), and clock slew at TT on placement wires from a
session with the TT libraries:

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 tree (eae80e8)
     - run 11
   * - clock pins over 60 ps at TT
     - 32
     - 0
   * - clock pins over 50 ps at TT
     - 51
     - 4
   * - far-sink buffers
     - none
     - 27 before the port registers, 4 after
   * - core_clk skew, latest sink
     - 133.5 ps, 503.2 ps
     - 138.5 ps, 521.7 ps
   * - apb_clk skew
     - 85.5 ps
     - 59.9 ps
   * - west inputs from the mean
     - 33.9 ps
     - 42.6 ps (FAIL, at most 42.1)
   * - scan port registers from the mean
     - 26.5 ps
     - 23.7 ps
   * - setup after the tree's repair
     - +0.04 ps
     - +13.02 ps
   * - hold after the tree's repair
     - +8.47 ps
     - +6.10 ps

Global route of run 11 has no overflow (20.1% of the resources used). Its
repair added 31 buffers for 22 slew violations, and ``repair_timing``
ended with a worst slack of -4.19 ps against its 15 ps margin on 16
endpoints (``u_refit/accumulator[55]``), with 499 hold buffers for the
10 ps hold margin. Run 10's global route ended at +0.15 ps with no margin.

Open
====

The west input registers ``u_west_port/y_q[2]`` to ``[4]`` now clock
42.6 ps after the mean, 0.5 ps beyond the port limit. The cause was not
traced. Run 11 was not routed in detail, so none of its figures has been
through sign-off, and every row of the pending list still gives run 10's.
