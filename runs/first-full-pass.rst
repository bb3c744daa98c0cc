=============================
First full pass (run 5)
=============================

Run 5 is the first run from synthesis to GDS, at commit 95849ab with the
RTL of the freeze. It took the scan enable low in the functional
constraints, the chain order by clock gate, the macro clock choice and the
scan enable tree of the runs before it (``clock-tree-first.rst``).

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
