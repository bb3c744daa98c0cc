=======================
First full pass (run 5)
=======================

Run 5 is the first run meant to reach GDS, at commit 95849ab with the RTL of
the freeze. It took the scan enable low in the functional constraints, the
chain order by clock gate, the macro clock choice and the scan enable tree
of the runs before it (``clock-tree-first.rst``). It was stopped in detailed
routing, in the second iteration, so no routed database, GDS or whole
sign-off run exists yet.

Placement
=========

Synthesis gave 88,320 cells (12,269 um2 of cells, 8,546 um2 of macros), and
the floorplan script sized the core at 280.69 x 140.94 um for 53.0%. After
placement (``make triage``) 17 endpoints failed, worst -45.8 ps and total
-166 ps, all in the scorer's projector::

   u_scorer/u_projector.source_y[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    72.70
   place7903/Y (BUFx6f_ASAP7_75t_L)                                    107.34
   place7902/Y (BUFx5_ASAP7_75t_L)                                     184.99
   place7901/Y (BUFx2_ASAP7_75t_L)                                     289.45
   ... 13 levels of Booth and carry-save logic
   u_scorer/u_projector.xy_rows[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     840.16
   slack (VIOLATED)                                                    -45.84

One coordinate bit drives 56 Booth selectors through three placement
buffers, which take 217 ps before the first gate. The same RTL placed at
-9.8 ps in run 4, so the path sits near the limit and moves with the
placement. Repair after the clock tree closed it.

Clock trees and repair
======================

The scan enable tree took 766 buffers. After the tree and the macro clock
choice, repair found 85 setup and 2,855 hold endpoints, and inserted 4,368
hold buffers (+1.4% area) in 3 minutes::

   worst slack max 0.02
   worst slack min 7.09

From ``make clock-report`` on ``4_cts.odb`` (placement parasitics, slow
corner):

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``core_clk`` registers
     - 16,252
     - 381.8
     - 466.8
     - 523.7
   * - ``apb_clk`` registers
     - 88
     - 184.8
     - 190.5
     - 211.5
   * - SRAM clock pins
     - 6
     - 381.8
     - 415.4
     - 445.1
   * - registers on the west inputs
     - 293
     - 283.1
     - 446.0
     - 470.5
   * - registers on the east outputs
     - 67
     - 463.4
     - 464.8
     - 501.3

The early west-input sink is the clock pin of the west port's input clock
gate (-162.9 ps from the mean), and the east port's data gate sits -83.5 ps
from its group's mean.

Global routing
==============

Global routing ended without overflow (M2 41%, M3 34%, M4 29% used), and
repair on its parasitics added 53 buffers for setup and 512 hold buffers.
The flow's worst setup slack at global route was +0.04 ps.

Detailed routing
================

The router's first iteration took 78 minutes on 8 threads (part of it beside
a CI run) and 34 GB, and left 63,206 violations::

   Viol/Layer     M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl       0      0      0      0      0    415      0    199      0
   EOL             0      0   1589      0    745      0    195      0     60
   Metal Spacing 200      0    824      0   3713      0    469      0    634
   Recheck        36      0  12841      0   7052      0   1263      0    175
   Short           0      1   3409    130  16051     17    328     38    142
   eolKeepOut      0      0   8604      0   1072      0    785      0    128

The second iteration reached 10% in 6 minutes with the count still at
63,206, so the router would have needed hours more, and the run was
stopped. Wire length after the first iteration was 608,684 um, 83% of it
on M2 to M4, and 3,600 um on M7.

Most violations are shorts and spacing on M2 and M3, where the cells' pins
are reached. Global routing used only 41% of M2 and 34% of M3, so the
demand is local. Two causes are suspected and neither is confirmed yet.
The power grid joins every M2 rail to each M9 strap of its supply through a
via stack: 9,827 stacks (5,011 for ``VDD`` and 4,816 for ``VSS``), each a
1.6 um wide array with pads on M3 to M8, every 0.54 um along each strap. A
vertical M3 wire cannot pass such a column, so two columns of 1.6 um in
every 10.8 um, 30% of M3, carry no signal, and pins beside them are harder
to reach on M2. The placement also
packs the lane channel and the scorer beside the macros. The router's
violation map (``5_route_drc.rpt``) was not written, because the run did not
end, and is the first thing to read in the next run, together with a
router run limited to its first iteration
(``DETAILED_ROUTE_END_ITERATION``) so that a database is always written.

Checks on the globally routed database
======================================

The router changes no cell, so the netlist of ``5_1_grt.odb`` is the one a
routed database would have. The sign-off command was run on it for the
checks that need no wires (``--only size,gatesim,equiv,structure,crossings,
placement,macros,grid`` and, separately, ``--only rtl``), with the database
copied into place as the final one:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, crossings, equiv, placement, macros
     - pass (synthesized netlist 88,314 cells, die 41,401 um2, placed cell
       area 14,718 um2)
   * - grid
     - fail: 1,138 supply pins of buffers added by repair at global route
       were on no net; ``flow/post_global_route.tcl`` now runs
       ``global_connect`` at the end of that stage
   * - rtl
     - fail: 267 registers of ``u_scorer.u_rank`` (``kept``, ``remaining``,
       ``group_count``, ``need_left``, ``bit_index``, ``phase``) differ from
       the RTL in the check's random runs, and 317 further points stay
       undecided; the cause is not found yet
   * - gatesim
     - pass: every bench run on the synthesized and on this netlist, from three
       random starts and from all ones (14 items, 13 minutes)

The project's own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-shift``
     - pass: 16 chains of 84 to 1,083 flops, 3,251 cycles, 0 mismatches;
       both bad inputs fail
   * - ``make utilization``
     - pass: 52.99% at the floorplan, 59.17% after global routing; the bad
       input fails at 47.98%
   * - ``make slvt-share``
     - pass: 15,723 of 95,878 standard cells, 16.4%; the bad input fails
   * - ``make xcheck``
     - pass: no control output unknown after reset; unknown without one
   * - ``make power-ratios``
     - development figures with placement parasitics, since the script extracts
       only routed databases: idle 2.725 mW, full load 20.063 mW, half load
       11.556 mW of standard-cell power (macros 19.94 mW left out), so 13.6%
       and 57.6%; 97.9% of pins annotated

The rtl failure comes from the rank unit's ``phase`` register, which has no
reset because ``start`` sets it. Synthesis recodes it from two bits to four
(one-hot), and without a reset state the check cannot pair the recoded
bits with the RTL's, so every register whose next state reads the phase
differs. Commit 5c0e3e6 gives the phase a synchronous reset. On the
floorplan database of that RTL, ``signoff --only rtl`` then passes, with 70
of 50,103 compare points resting on 20,000 random cycles. The bench,
coverage and mutant checks pass on that RTL with the same five survivors.
Run 5's database was not rebuilt with it.

Not run: the final report, GDS, the whole sign-off, and the power ratios
with extracted parasitics.

Next
====

The next run starts from the frozen RTL. Before it, the router's map of
violations is to be read from a run limited to its first iteration, so that
a database and ``5_route_drc.rpt`` are always written. The power grid's
M2-to-M9 stacks are the first suspect: joining the rails to the M9 straps
through fewer, narrower stacks, or through an M3 and M4 level of the grid
below the straps, would give the M3 columns back. The first iteration's 78
minutes and 34 GB also set the budget for a whole run on this machine.

