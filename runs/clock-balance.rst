===================================
Gated branch balance (run 13)
===================================

Run 13 takes run 12's placed database, which the present flow makes again
unchanged, and builds the clock tree and global route again with one new
step after the port registers have their nets (``flow/clock_balance.tcl``).
It ran on 3 threads beside run 12's detailed route, and was not routed in
detail.

Cause
=====

Run 12's setup misses at global route were the refit's accumulator, whose
launching register clocked 115 ps after the capturing one. The tree
builder's latency balancing put five delay buffers (BUFx4, about 34 ps
each) above the refit's addend gate and three above its accumulator gate.
Grouped by the nearest gate above them, the mean arrivals of run 12's
266 gated branches of ``core_clk`` spread from 406 to 499 ps at SS on
placement wires:

.. code-block:: text

   gate                                            flops  first   mean   last
   u_west_port/u_write_gate.u_icg                    296  401.7  405.9  417.3
   u_lane_array/g_lane[4].u_lane/u_reference_gate    256  383.1  425.6  445.0
   u_refit/u_gate_accumulator.u_icg                   84  429.8  432.0  433.4
   u_refit/u_sums.g_sum[20].u_gate.u_icg              58  487.1  491.2  495.2
   u_refit/u_matrix.g_row[0].u_gate_head.u_icg        40  483.1  491.0  521.7
   u_refit/u_gate_addend_valid.u_icg                   1  499.5  499.5  499.5

Most of the 138.5 ps of skew lies between the branches, and the rest in a
few leaves, such as lane 4's reference register, whose nearest flip-flops
clock 40 ps before the others of their leaf.

Fix
===

The new step works on the estimated arrivals at SS, towards the mean of
every ``core_clk`` flip-flop, in up to four passes. A delay buffer of the
tree builder goes where the branch below it then stays within 12 ps of the
mean on average and none of its flip-flops becomes the earliest. A BUFx12
goes after the driver of the largest branch, a gate's or a buffer's, whose
mean lies more than 23 ps early, unless its latest flip-flop would become
the latest of the clock. Flip-flops that lie more than 22 ps early on a net
of later ones get a BUFx12 of their own. In run 13 it removed 33 delay
buffers and added 58 buffers:

.. code-block:: text

   clock_balance: pass 1: 16246 flip-flops from 310.0 to 420.1 ps, mean 361.4 ps
   clock_balance: pass 2: 16246 flip-flops from 329.7 to 401.2 ps, mean 355.7 ps
   clock_balance: pass 3: 16246 flip-flops from 335.9 to 401.2 ps, mean 354.9 ps
   clock_balance: pass 4: 16246 flip-flops from 335.9 to 401.2 ps, mean 354.9 ps
   clock_balance: 33 delay buffers removed, 58 buffers below gates

The last line now says "buffers added", since a buffer for single early
flip-flops can sit on an ungated net.
The step's arrivals are read before the constraints are read again for the
built tree, which is why they lie 85 ps below those of the clock report.

Results
=======

``make clock-report`` on each tree database (placement wires, SS), and the
tree stage's own timing after its repair:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - core_clk skew
     - 138.5 ps
     - 80.0 ps
   * - core_clk latest sink
     - 521.7 ps
     - 497.5 ps
   * - apb_clk skew
     - 59.9 ps
     - 59.9 ps
   * - west inputs from the mean
     - 42.6 ps (FAIL)
     - 29.3 ps
   * - worst port group on core_clk
     - 42.6 ps
     - 32.0 ps (``xfm_ready``)
   * - setup after the tree's repair
     - +13.02 ps
     - +15.21 ps
   * - hold after the tree's repair
     - +6.10 ps
     - +7.66 ps

Global route of run 13 has no overflow (19.9% of the resources used).
Its repair added 29 buffers for 20 slew violations and 71 for setup, and
ended at +15.04 ps against its 15 ps margin, with 515 hold buffers for
the 10 ps hold margin. Timed in a session of its own on global-route
parasitics, setup at SS is +12.30 ps (``u_refit/accumulator[55]``), where
run 12's database read -5.08 ps on the same endpoint, and hold at FF
+9.56 ps. The stage took 54 minutes on 3 threads beside run 12's router.

Open
====

The latest ``core_clk`` sink is a reset synchronizer,
``u_core_port_reset_sync.stage_n[0]``, at 497.5 ps below a far-sink buffer,
and three of the refit's matrix registers at 478 ps below another. The step
does not move them. The flip-flops between the first and the 99th
percentile lie within 52 ps (420.6 to 472.8 ps), and the branch means
within 52 ps (423 to 475 ps). The latest branches, such as the refit's
capture gate at 475.3 ps, have no delay buffer of the tree builder left
above them to remove. The ``apb_clk`` tree is left as it was. Run 13 was
not routed in detail.
