==============================================
Square stack pads and port clock gates (run 7)
==============================================

Run 7 is run 6 with two changes, at commit 9004bda: the supply stack pads
that formed crosses were squared by a script run after the grid was built
(26,231 pads), and the port clock gates are copied to the leaves of their
subtrees (``flow/port_clocks.tcl``). The RTL, synthesis and placement are
those of run 6, and so is every figure up to the clock tree. The squared
pads did not remove the Rect Only faults, so that script was taken out
again, and the run was stopped after the router's first iteration.

Clock tree and global routing
=============================

Repair after the tree found 199 setup and 3,043 hold endpoints and inserted
5,614 hold buffers, and ended with setup at +0.52 ps and hold at +8.51 ps
in the flow's figures. ``make clock-report`` on ``4_cts.odb`` (slow corner,
placement parasitics) gives the figures of the run 6 record's port register
table: the west input registers at 435.0 to 489.2 ps and the east output
registers at 466.5 to 491.3 ps, against a mean of 460.1 ps over all 16,252
``core_clk`` registers. Global routing ended without overflow at the same
usage as run 6, and repair on its parasitics added 45 buffers for setup and
535 for hold, leaving setup at +0.04 ps.

Detailed routing
================

The router's first iteration took 49 minutes on 12 threads, beside a CI run
and the project's own scan and power runs, and left 31,157 violations
(run 6: 30,991)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    294      0    152      0      7      0      1      0
   EOL                  0      0   1534      0    244      0    151      0     15      0      6      0      8
   Metal Spacing      219      0    739      0    809      0    507      0    310      0    468      0     14
   Recheck             26      0   5828      0   3576      0    825      0     78      0     19      0      0
   Rect Only            0      0      0      0      0      0    209      0     27      0    876      0      0
   Short                0      1   3267    101    537     10    331     19     35      0     15      0      3
   eolKeepOut           0      0   8085      0    978      0    718      0     71      0     42      0      1

The Rect Only faults are exactly those of run 6 (209 on M4, 27 on M5, 876
on M6), so they do not come from the cross-shaped pads of the rail stacks,
and the cause stated in ``rail-stacks.rst`` is withdrawn. Their locations
are not known, because the router writes its first marker report at the
fifth iteration. The next run limits the router to its first iteration
(``DETAILED_ROUTE_END_ITERATION = 1``) so that ``5_route_drc.rpt`` and a
database are written within the hour, and the markers are read before
anything else is changed.

The project's own scripts on this run's globally routed database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-shift``
     - pass: 16 chains of 84 to 1,083 flops, 16,328 flops, 3,251 cycles,
       0 mismatches, with the 48 copied gates modelled by
       ``tb/cells/ICGx8DC_ASAP7_75t_L.sv``
   * - ``make power-ratios POWER_PARASITICS=placement``
     - development figures: idle 3.227 mW, full load 20.721 mW, half load
       12.197 mW of standard-cell power, so 15.6% (fail) and 58.9%

Idle power rose from 2.725 mW in run 5 to 3.227 mW. The port clock copies
move the 51 buffers that were below the two port gates above them, where
they see every edge with no frame in process, and add 48 strong gates whose
clock pins toggle on every edge. The clock check and the idle ratio now pull
against each other at the ports: the copies need a smaller gate cell and
fewer lifted buffers, or the idle power must come down elsewhere.

Not run
=======

The run was stopped in the router's second iteration, so the final report,
GDS, a whole sign-off run, the scan shift and power ratios on a routed
netlist, and the sign-off clock check on extracted parasitics are still to
come.
