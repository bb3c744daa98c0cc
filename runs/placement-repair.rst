===========================================================
Setup repair at placement, and the ECO's margins (run 18)
===========================================================

Run 18 is the first ``make signoff`` of the changes since release 1.0:
the grid over the SRAMs, the IR sources at the regular bump grid, the
port buffers fixed at their pins, and a setup repair after detailed
placement. It ran on 12 threads at commit 34bb300 from an empty build folder, and
was meant to give the views committed for release 1.1. Its ECO added 476
cells, mostly for hold, and the detailed route after them stopped three times on pins
without an access point, so no view, sign-off run or own check of it
exists.

Setup repair at placement
=========================

With the flow of commit a91403b, the first start of this run repeated run
17's placement exactly (-59.7 ps worst, -1,499 ps total at SS with ideal
clocks and placement parasitics). Every failing endpoint lay in
``u_scorer/u_projector``, and the worst path is a broadcast of
``source_x[4]`` through four placement buffers (275 ps) into a chain of
RVT XNOR2 compressor cells:

.. code-block:: text

   Startpoint: u_scorer/u_projector.source_x[4]$_DFF_P_
   Endpoint: u_scorer/u_projector.xy_rows[13]$_DFF_P_
    29   33.0   36.0   42.4  275.2 v u_scorer/wire10528/Y (BUFx16f_ASAP7_75t_R)
     2    1.7   21.1   68.6  406.2 v u_scorer/_40023_/Y (XNOR2x2_ASAP7_75t_R)
     ...
                             -59.7   slack (VIOLATED)

The stock flow repairs setup only after the clock tree, so these cells
keep their synthesis sizes through placement. A trial pass of
``repair_timing -setup`` (no margin, sizing, pin swaps and Vt swaps) on
that placed database took 19 s and left -1.9 ps worst and -3.1 ps total.
The pass went into ``flow/post_detail_place.tcl`` (commit 34bb300), the
first start was stopped in global route, and the run began again from an
empty build folder. Its placement log:

.. code-block:: text

   worst slack max -59.7
   [INFO RSZ-0051] Resized 67 instances: 20 up, 0 up match, 0 down, 47 VT
   [INFO RSZ-0043] Swapped pins on 21 instances.
   worst slack max -1.9
   tns max -3.1

Tree, global route and detailed route
=====================================

The tree stage buffered the scan enable (759 buffers), and repair after
the tree inserted 46 buffers for setup and 5,507 hold buffers, ending at
+9.88 ps of setup and +7.22 ps of hold in the flow's figures. Global route
had no overflow (20.4% of the resources used), and its repair ended at
+15.0 ps against the 15 ps margin with 111 buffers for setup and 383 for
hold. The router was clean after its seventh iteration (30,879, 3,812,
2,365, 86, 22, 22 and 0 violations) in 1 h 40 min, with a peak of 38.6 GB.

.. list-table:: Run 18 against the runs before it
   :header-rows: 1

   * - run
     - placement WNS, TNS (ps)
     - global route
     - router iterations
   * - 15 (release 1.0)
     - -31.3, -734
     - no overflow, 515 hold buffers
     - 30,386 to 0 in seven
   * - 17 (grid and port buffers)
     - -59.7, -1,499
     - no overflow, 363 hold buffers
     - 31,132 after the first, stopped in the second
   * - 18 (with setup repair at placement)
     - -1.9, -3.1
     - no overflow, 383 hold buffers
     - 30,879 to 0 in seven

ECO
===

The ECO timed the routed database on its own extraction and found hold
7.6 ps short at FF. Its Vt swaps mended part of it, and the flow's repair,
with its margins of 15 ps of setup and 10 ps of hold, did the rest. It
found 437 hold endpoints below the margin and reported 210 hold buffers,
and the ECO counted 476 new cells, 441 of them BUFx2:

.. code-block:: text

   eco: routed: slow setup 3.5 ps, hold 0.9 ps, 0 pins over the slew limit
   eco: routed: fast setup 227.9 ps, hold -7.6 ps, 0 pins over the slew limit
   eco: 4 cells on hold paths swapped to a slower Vt
   eco: Vt swap: fast setup 227.9 ps, hold -4.1 ps, 0 pins over the slew limit
   eco: repaired: slow setup 16.0 ps, hold 13.5 ps, 0 pins over the slew limit
   eco: repaired: fast setup 229.1 ps, hold 10.0 ps, 0 pins over the slew limit
   eco: 476 cells added (BUFx2_ASAP7_75t_R 440 ...), 0 removed, 4 resized, 13 swapped to a Vt of the same footprint, 0 moved, 0 port buffers, wires of 467 nets removed
   eco: 490 nets have lost their detailed wires

The detailed router then stopped in its third iteration on a pin without
an access point, on nets that the ECO had not touched, in each of its three
attempts. After each of the first two the ECO removed the named nets'
wires and routed again from the start:

.. code-block:: text

   [ERROR DRT-1231] Pin u_refit/u_matrix.g_row\[0\].word\[64\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_refit/h_mant\[18\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_refit/operand\[54\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_lane_array/g_lane\[0\].u_lane/u_popcount.chunk_count\[19\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_refit/u_matrix.g_row\[7\].word\[41\]$_DFF_P_/SI does not have access point

The attempts left 2,594, 3,979 and 5,370 violations after their first
iteration and 1,375, 2,760 and 4,141 after their second, so each attempt
started further from a clean route. Every pin named is a scan flop's D, SE
or SI pin. The third stop ends the ECO with an error, and the run was
stopped there, about 2 h 30 min after the ECO began.

The margins are the cause of the size of this ECO. The ECO times the
extraction that sign-off reads (run 15's ECO read 15.9 ps of setup and
0.8 ps of hold, sign-off +15.9 and +1.1 ps), so it needs little margin of
its own. Trials of the ECO's steps up to the router on run 18's routed
database (3 threads, beside the router) gave:

.. list-table:: ECO repair on run 18's routed database
   :header-rows: 1

   * - margins (setup, hold)
     - FF hold after repair
     - cells added
     - hold buffers reported
     - nets without wires
   * - 15 ps, 10 ps (run 18)
     - +10.0 ps
     - 476
     - 210
     - 490
   * - 15 ps, 3 ps (trial)
     - +3.0 ps
     - 51
     - 15
     - 72
   * - 3 ps, 3 ps (trial)
     - +3.0 ps
     - 50
     - 15
     - 48

The other 35 cells in both trials are repair_design's buffers for the slew
and capacitance margins. The ECO's repair now runs with 3 ps of setup and
hold margin (``flow/eco.tcl``). ``make eco`` with it on run 18's routed
database added the same 50 cells, and its router read 1,519 violations at
80% of its first iteration (run 18's first attempt: 1,623), so the router
revisits the whole block even for this ECO. It was stopped there, and
whether the smaller ECO avoids the stops is not known.

Not run
=======

The finish stage, the views, the sign-off command and the project's own
checks did not run on run 18, and no figure of them exists. The cause of
the stops is not known. If the smaller ECO stops the same way, the wires
of every signal net can be removed and the database routed again from its
guides. The next whole
run, with the ECO's smaller margins, is to give the views for release 1.1.
