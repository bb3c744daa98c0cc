=====================================
Trial synthesis and the lane count
=====================================

The first synthesis of the full RTL ran at the planned eight lanes
(``make synth``, flow settings of ``flow/config.mk`` with the units kept as
hierarchy). Its cell counts by unit, from ``synth_stat.txt``, against the
estimates of the requirements:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8 lanes
     - estimate
     - ratio
   * - banks and control (west, east, frame controller, top)
     - 4,279
     - 5,000
     - 0.86
   * - Hamming array and match writer
     - 22,593
     - 14,000
     - 1.61
   * - generator
     - 15,384
     - 7,000
     - 2.20
   * - scorer
     - 24,656
     - 14,000
     - 1.76
   * - refit
     - 25,235
     - 9,000
     - 2.80
   * - APB bridge and registers
     - 2,987
     - 1,000
     - 2.99
   * - total (six macros included)
     - 95,134
     - 50,000
     - 1.90

Flip-flops are 17,457 of the cells, SLVT cells 20.7%. Cell area is
13,391 um2 against the 8,500 um2 that the plan assumed, with 8,547 um2 of
macros.

The arithmetic units are the cause of the excess. The estimates assumed a
small multiplier and a few wide registers for each unit. Closing 842 ps at
the slow corner turned their products into carry-save trees with two to
three pipeline stages (the unit timing script ``scripts/unit_sta.sh`` moved
the refit from -748 ps to -94 ps and the generator from -380 ps to +82 ps,
for 6,500 and about 1,500 more cells). The refit also keeps its 8 x 9
matrix of 40-bit words and its 23 sums in flip-flops (4,000 bits).

Decision
========

A lane costs 2,690 cells, so the count moves by about 5,400 cells between 6
and 8 lanes and cannot reach 50,000 at any accepted lane count. Six lanes
come nearest, so ``LANES`` defaults to 6. Matching then takes
256 x 43 = 11,008 reference reads, and the schedule still ends at cycle
33,537, well before the 65,536-cycle deadline. The cell ceiling of the
specification (1.5 x 100,000 synthesized cells) is met with room to spare.
The second synthesis, at six lanes, is recorded in ``runs/index.rst``.

Not done: moving the refit's matrix into the hypothesis RAM, which is free
during the refit and would save roughly 3,000 flip-flops.
