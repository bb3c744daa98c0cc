=====================================
First placement at eight lanes
=====================================

``make place`` on the first full netlist (95,134 cells, eight lanes): core
287.12 x 144.18 um at 53.0% starting utilization, lane channel 45.75 um for
3,626 um2 of lane-array cells at 55%, placement density 0.60. Global
placement ended with overflow 0.195 and 3.74% of area added by timing-driven
buffering. ``check_place`` passed in both modes and ``check_floorplan``
passed; ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL
with lock, placement, sdc, constrained and exceptions passing.

Timing at the slow corner after detailed placement (ideal clocks, from
``3_detailed_place.rpt``)::

   wns max -47.17
   tns max -3112.45

Of 301 failing endpoints, 173 were in the lane array, 118 in the refit, 9 at
the match RAM and one at ``xfm_valid``. The worst path ran from the scorer's
inlier mask through the refit's 256-to-1 mask lookup into the read enable,
then through the top's match-RAM address multiplexer into the macro::

   u_scorer/inlier_mask[78]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   142.96
   ...
   refit_match_read (net)                                     661.71
   place6952/Y (BUFx10_ASAP7_75t_L)                           695.00

``xfm_valid`` missed by 17 ps because its reset gate hung on the core's
synchronized reset, whose buffer tree reaches every control register (about
260 ps).

Fixes for the next run
======================

* The refit reads the match RAM in every slot of its moment phase and uses
  the mask only for the captured coordinates, so no mask lookup reaches the
  RAM pins. Results are unchanged (refit unit test, ten cases).
* The west and east handshakes are gated by a second core reset
  synchronizer of their own, with two loads, instead of the wide reset tree.
  It releases on the same edge as the main one.
* Six lanes instead of eight (see the trial synthesis record), which also
  lowers the fan-out of the query word from the current descriptor bank.

The lane-array endpoints were not analyzed path by path before the lane
count changed. The flow run took 44 minutes on eight threads (synthesis 8,
floorplan 4, placement 27, checks 5).
