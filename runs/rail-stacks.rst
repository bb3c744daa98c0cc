==========================
Narrow rail stacks (run 6)
==========================

Run 6 took the frozen RTL through the flow again at commit c001064, on 12
threads, with one change against run 5: each via stack from an M2 rail to
an M9 strap is one cut wide. Run 5's stacks were as wide as the 1.6 um
strap and closed about 30% of the vertical tracks on M3, M5 and M7
(``first-full-pass.rst``). The router's first iteration halved its
violations and took about half the time, but a new kind of fault appeared
that the router cannot mend, and the run was stopped in its fourth
iteration.

Placement to global routing
===========================

Synthesis gave 88,309 cells (12,285 um2 of cells). The placement and
floorplan checks passed in both modes. The clock tree stage buffered the
scan enable (765 buffers) and repair after the tree found 272 setup and
3,029 hold endpoints and inserted 5,363 hold buffers::

   worst slack max 0.52
   worst slack min 8.51

Global routing ended without overflow, and repair on its parasitics added
46 buffers for setup and 547 for hold, leaving setup at +0.77 ps in the
flow's own figure. Usage by layer::

   Layer         Resource        Demand        Usage (%)
   M2              813168        332281           40.86%
   M3             1172826        338492           28.86%
   M4              880951        240943           27.35%
   M5              955768         58155            6.08%
   M6              761089         61637            8.10%
   M7              727335          1999            0.27%

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - router iteration
     - run 5 (stacks 1.6 um wide, 8 threads)
     - run 6 (stacks one cut wide, 12 threads)
   * - 0
     - 63,206 violations, 78 min, 34 GB
     - 30,991 violations, 42 min, 34 GB
   * - 1
     - stopped at 10%
     - 4,861, 52 min
   * - 2
     -
     - 3,193, 32 min, 38 GB peak

Shorts on M3 fell from 16,051 to 553 in the first iteration. After the
third iteration the faults were mostly on M2 near the cells' pins, plus a
kind that run 5 did not have::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0    122      0     28      0     12      0      3      0      1      0
   Metal Spacing       96     32      0    128      0     53      0     76      0     61      0
   Recheck             13    301      0    174      0     10      0      0      0      0      0
   Rect Only            0      0      0      0      0    201      0      0      0    876      0
   Short                0     72      4     52      0     17      0      3      0      2      0
   eolKeepOut           0    579      0    112      0     74      0      9      0      6      0

The Rect Only count stayed at exactly 201 on M4 and 876 on M6 from the
first iteration to the third, so the router does not mend them, and it
would have spent its remaining 61 iterations on them. The run was stopped
in the fourth iteration, and no routed database was written. Inside a
one-cut stack the two vias that meet on M6 have enclosures of different
shape (0.046 x 0.054 um from the V5 via and 0.054 x 0.032 um from the V6
via), so their union is a cross, and M4 to M7 carry the kit's
``LEF58_RECTONLY`` rule. Run 7 squared those pads and kept exactly the same
Rect Only counts, so that is not their cause (``stack-pads.rst``).

The M2 faults left after the third iteration lie where the cells' pins are
reached. No violation map was written, since the router writes its first
report at the fifth iteration.

Checks on the globally routed database
======================================

The checks that need no wires were run with ``signoff run --only
size,gatesim,equiv,rtl,structure,crossings,placement,macros,grid`` on
``5_1_grt.odb`` copied into place as the final database. Size, structure,
crossings, equiv, rtl, placement, macros, grid and gatesim passed (each
reported only that its pending row no longer had a failing item); gatesim
took 37 minutes and rtl 49 beside the router, and rtl left 75 of 50,103
compare points to 20,000 random cycles. The synthesized netlist has 88,303
cells, the die 41,424 um2 and the placed cells 14,812 um2. Grid now passes, since
the buffers that repair adds at global route are joined to the supplies.

Port registers
==============

Run 6's tree put the west port's input clock gate 166 ps before the mean
arrival of the west input registers, and the east port's data gate 81 ps
before, because each gate sits ahead of its own flops by the depth of the
subtree below it. ``flow/port_clocks.tcl``, sourced after the macro clock
pins are joined, lifts the buffers below each port clock gate above it and
puts a copy of the gate at each leaf, driving at most 24 flops within
30 um directly (``ICGx8DC_ASAP7_75t_L``), and moves single port flops to a
clock net nearer the mean. The west gate became 40 gates and the east gate
8. The clock tree stage rebuilt from run 6's placement with it gave, at the
slow corner with placement parasitics (``make clock-report``; offsets from
the mean of all ``core_clk`` registers, 460.1 ps after):

.. list-table::
   :header-rows: 1

   * - port registers
     - run 6, min / mean / max (ps)
     - with port_clocks.tcl, min / mean / max (ps)
   * - west inputs
     - 299.1 / 464.9 / 489.0 (293 pins)
     - 435.0 / 467.7 / 489.2 (332 pins)
   * - west output
     - 481.9 / 497.5 / 513.1
     - 489.2 / 490.3 / 491.3
   * - east inputs
     - 375.5 / 456.4 / 472.7 (6 pins)
     - 446.1 / 456.9 / 472.7 (13 pins)
   * - east outputs
     - 472.5 / 474.0 / 513.1
     - 466.5 / 468.4 / 491.3

Every port register then lies within 30 ps of the mean except the core
reset synchronizer's last stage, at +31 ps, since no clock net within
100 um arrives nearer. Repair after the tree still ended with setup at
+0.52 ps and hold at +8.51 ps, and ``signoff --only
equiv,structure,crossings`` passed on that database, so the copied gates
are proved equal to the one in the synthesized netlist.

Not run
=======

The final report, GDS, a whole sign-off run, the scan shift and power
ratios on a routed netlist, and the sign-off clock check on extracted
parasitics.
