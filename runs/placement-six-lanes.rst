=====================================
Placement at six lanes
=====================================

``make place`` at commit 52e312e: six lanes, the handshake gates on their
own reset synchronizer, and the refit reading the match RAM in every slot.
Synthesis gave 89,036 cells (12,291 um2 of cells, SLVT 19.1%). The
floorplan script chose a core of 280.91 x 140.94 um (die 285.23 x 145.26 um)
at 53.0% and a lane channel of 36.19 um for 2,802 um2 of lane-array cells at
55%. ``check_place`` passed in both modes, ``check_floorplan`` passed, and
``signoff run --early`` on the globally placed database passed lock,
placement, constrained, exceptions and sdc. The whole run took 43 minutes
on eight threads.

Timing at the slow corner after detailed placement (``make triage``)::

   418 failing endpoints, worst -68.8 ps, total -5260 ps
   unit                      count    worst      total
   u_refit                     299    -68.8      -3702
   u_lane_array                119    -19.6      -1558

The two paths fixed after run 1 no longer appear. The worst groups:

.. list-table::
   :header-rows: 1

   * - register group
     - endpoints
     - worst (ps)
   * - ``u_refit/u_multiplier.product``
     - 9
     - -68.8
   * - ``u_refit/operand``
     - 59
     - -37.4
   * - ``u_refit/u_matrix.g_row[*].word``
     - 106
     - -34.0
   * - ``u_lane_array/.../query``, ``reference_out``, popcount
     - 119
     - -19.6

The multiplier path runs from the stage-two carry-save registers through the
four-to-two compression and the 58-bit carry-propagate add (about 200 ps and
550 ps). The refit's microprogram depends on the multiplier's latency, so a
register between the compression and the add needs the program adapted too.
That is the next change. The lane-array paths start at the descriptor banks'
outputs, which fan out to every lane's query register across the channel.
