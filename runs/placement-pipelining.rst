=====================================================
Refit product add in two halves, and the scan enable
=====================================================

Run 3 failed at 595 endpoints after placement. Its failing endpoints by pin
(``endpoints.txt`` of ``make triage``) show that 587 of them are the scan
enable pins of scan flip-flops, and only eight are data or gate-enable pins::

   unit            SE    D    ENA
   u_lane_array   415    -      1
   u_scorer        79    -      -
   u_generator     55    -      -
   u_regs          18    -      -
   u_frame_ctrl    11    -      -
   u_refit          9    7      -

Every SE path starts at the ``scan_en`` port, whose 337 ps input delay is
followed by about 440 ps of placement buffers to the far scan flip-flops.
The scan enable pin also has a setup time of about 65 ps, against 23 to
41 ps for D::

   337.00  337.00 v input external delay
    58.47  398.63 v input497/Y (BUFx12_ASAP7_75t_R)
   121.52  520.15 v place10871/Y (BUFx10_ASAP7_75t_L)
    72.94  593.09 v place10841/Y (BUFx6f_ASAP7_75t_L)
    66.23  659.32 v place10829/Y (BUFx5_ASAP7_75t_L)
   117.86  777.18 v place10828/Y (BUFx5_ASAP7_75t_L)
    15.71  792.89 v u_scorer/u_projector.g_coordinate[2].row_offset[14]$_DFF_P_/SE
           751.76   data required time
           -41.13   slack (VIOLATED)

The flow leaves ``scan_en`` free in the ``func`` constraints, so these paths
are timed at speed. Sign-off holds ``scan_en`` low in ``func``. The same
database timed with ``scan_en`` held low (OpenSTA in OpenROAD on
``3_place.odb`` and ``3_place.sdc`` with placement parasitics) has eight
failing endpoints, worst -67.9 ps and total -318.8 ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``u_refit/u_multiplier.product[52]`` to ``[57]``
     - -67.9 to -32.0
   * - ``u_lane_array/u_control_gate`` enable
     - -7.4
   * - ``u_refit/accumulator[80]``
     - -5.5

The scorer, generator, register and frame-controller endpoints of the run 3
list are therefore scan enable paths only, and the lane array's are too
apart from its control gate. No RTL change was made to them.

Refit product add
=================

The multiplier's stage after the carry-save trees held the four-to-two
reduction, and the stage after that the whole 58-bit carry-propagate add.
ABC's area recovery relaxes every path of the refit up to the unit's
longest one, which turned the add into a 26-level chain. The four-to-two
reduction now closes the carry-save stage, which has time to spare, and the
add is split at bit 29: the next stage adds the low 29 bits and registers
their carry with the high operand halves, and the product stage adds the
high 29 bits and the carry. The product appears in the same cycle as
before, so the refit's program, its 12,080 busy cycles and every stated
cycle count are unchanged. The RTL keeps 144 fewer register bits.

A variant that held each 29-bit add in a module of its own with
``keep_hierarchy`` was tried and rejected, because ABC then mapped the rest
of the refit to a worst slack of -202 ps in the unit timing script.

Unit timing
===========

``scripts/unit_sta.sh`` (no wires, ideal clock, 25 ps uncertainty, 5% late
derate), before and after commit 5243e81:

.. list-table::
   :header-rows: 1

   * - unit
     - top
     - cells after
     - worst slack before (ps)
     - total before (ps)
     - worst slack after (ps)
     - total after (ps)
   * - refit
     - ``lg_refit``
     - 24,842 (25,158 before)
     - -12.0
     - -24.5
     - -4.8
     - -5.2
   * - refit multiplier alone
     - ``lg_refit_multiplier``
     -
     - 288.6
     - 0
     - 270.8
     - 0
   * - scorer
     - ``lg_scorer``
     - 24,787
     - 7.5
     - 0
     - unchanged RTL
     -
   * - generator
     - ``lg_generator``
     - 14,131
     - 82.1
     - 0
     - unchanged RTL
     -
   * - lane array
     - ``lg_lane_array``
     - 20,696
     - 244.6
     - 0
     - unchanged RTL
     -
   * - registers
     - ``lg_regs``
     - 2,398
     - 320.4
     - 0
     - unchanged RTL
     -

In the refit after the change the low half of the add ends with 11 ps of
slack and the path from the registered carry through the high half with
41 ps. Both halves are relaxed as the rest of the unit is, but neither sets
the unit's worst path. The unit script places nothing, so the figures
do not include the wire load that gave the product path its last 50 ps in
run 3.

Checks
======

``make model-test``, ``make unit-test``, ``make xcheck`` and
``make gate-check`` passed on commit 5243e81. ``signoff run --only
lock,design,bench,mutants`` passed with a transform latency of 65,536
cycles and the same mutant result as before, 28 of 30 overall and 17 of 20
in control logic, with no survivor in the multiplier.

Run 4
=====

``make place FLOW_THREADS=4`` at commit 6c9c158, whose RTL is that of
5243e81. Synthesis gave 88,320 cells (12,274 um2 of cells). The core came to
280.69 x 140.94 um with a 34.95 um lane channel. ``check_place`` passed in
both modes and ``check_floorplan`` passed. The run took 35 minutes on four
threads.

``make triage``, with ``scan_en`` free as the flow times it::

   1376 failing endpoints, worst -43.2 ps, total -17241 ps
   unit                      count    worst      total
   u_refit                     556    -34.8      -6339
   u_scorer                    263    -43.2      -5115
   u_lane_array                387    -23.6      -3733
   u_generator                  97    -38.9      -1572

Of these endpoints 1,371 are scan enable pins. The scan enable paths of
this placement are a little slower than those of run 3 (worst -43.2 against
-41.1 ps), and more of them fail, although no scan logic changed. With ``scan_en`` held low the same database has five failing
endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - path
   * - ``u_scorer/u_rank.group_count[30]``
     - -9.8
     - from ``bit_index[0]``, which drives 105 loads through one buffer
   * - ``u_match_ram`` ``addr_in[7]``, ``[0]``, ``[1]``, ``[2]``
     - -7.1 to -0.7
     - the scorer's slot increment, an eight-level carry chain, to the
       match RAM address

The product add is no longer near critical. Its worst endpoints after
placement:

.. list-table::
   :header-rows: 1

   * - endpoint
     - run 3 (ps)
     - run 4 (ps)
   * - ``u_multiplier.product[57]`` to ``[52]``
     - -35.4 to -67.9
     - 154.6 or more
   * - ``u_multiplier.lower_product``
     -
     - 148.1 or more
   * - ``u_multiplier.lower_carry``
     -
     - 157.3

.. list-table:: Placed setup timing at SS
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - WNS, ``scan_en`` free (ps)
     - -67.9
     - -43.2
   * - TNS, ``scan_en`` free (ps)
     - -7,829
     - -17,241
   * - failing endpoints, ``scan_en`` free
     - 595
     - 1,376
   * - WNS, ``scan_en`` low (ps)
     - -67.9
     - -9.8
   * - TNS, ``scan_en`` low (ps)
     - -318.8
     - -19.7
   * - failing endpoints, ``scan_en`` low
     - 8
     - 5

Open
====

The scan enable paths set the flow's figure. They need either a decision
that ``scan_en`` is not timed at speed in ``func``, with its written reason,
or a scan enable tree built for it, because 337 ps of input delay leaves
about 410 ps for a net that reaches every flip-flop. The scorer's rank
counter and the match RAM address, 10 ps or less, have not been changed.
No clock tree, routing or sign-off timing has been run on this database.
