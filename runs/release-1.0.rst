=========================================
Release 1.0 run on f109a8a (run 15)
=========================================

Run 15 is the run of release 1.0. It ran the steps of ``make signoff`` on
12 threads in a clean clone of commit 766ba55: ``make place cts
global-route detail-route``. Before the finish stage the clone was moved
to commit f109a8a, whose changes to 766ba55 touch no input of the stages
before it (the power-ratio dump cut, the output-arc report, the pending
list and documents). ``make finish``, ``make views``, ``make signoff-run``
(``-j 11``) and ``make -k signoff-own`` ran there, the last two side by
side. The ECO ran with its defaults, as ``make signoff`` runs it. The
views were copied to ``views/`` before the sign-off run, as the release
procedure asks. Figures of the whole run are in ``runs/signoff.csv``.

Placement, tree and global route
================================

Placement and the clock tree repeat run 14 exactly (the same database
checksums after global placement, detailed placement and the tree stage),
and the global route's log matches run 14's line for line: no overflow
and 515 hold buffers. Setup at SS on run 15's placed database, with ideal
clocks and placement parasitics, is -31.3 ps (-734 ps in total), within
the -42 ps that the plan allows after placement, which run 5 missed at
-45.8 ps.

Detailed route and ECO
======================

The router repeated run 14's iterations (30,386, 3,610, 2,300, 70, 9, 9
and 0 violations) and was clean after the seventh, in 3 h 29 min with a
peak of 39.5 GB. It ran 25 minutes longer than run 14's, as short
analysis jobs shared the machine with it.

The ECO read parasitics extracted in a session of its own, mended the one
hold miss with the same three Vt swaps as run 14, and wrote its database
before its final extraction:

.. code-block:: text

   eco: routed: slow setup 15.9 ps, hold 8.2 ps, 0 pins over the slew limit
   eco: routed: fast setup 191.8 ps, hold -3.0 ps, 0 pins over the slew limit
   eco: 3 cells on hold paths swapped to a slower Vt
   eco: Vt swap: fast setup 191.8 ps, hold 0.8 ps, 0 pins over the slew limit
   eco: no violation is left, so the flow's repair does not run
   eco: nothing changed, so the router does not run

Sign-off
========

``SIGNOFF PASS lucerne_gme: 29 passed; not applicable: frozen, antenna,
levels, faults, record`` (sign-off 1.6d, 49 min on 11 jobs). Functional
setup +15.9 ps at SS, hold +1.1 ps at FF; routing 0 markers, DRC 0
judged markers in 87 windows, LVS 0 shorts and 0 opens; IR 1.65% VDD and
1.44% VSS; power 46.37 mW. No pending row of a sign-off check is left.

The project's own checks
========================

xcheck, scan shift (16 chains), utilization (52.99% / 59.40%), SLVT
share (15.6%) and both power ratios (idle 14.3%, half load 57.5%; 2.933,
20.574 and 11.839 mW) pass, and each bad-input case fails as it must. The
clock report fails: ``core_clk`` skew 81.6 ps (at most 42.1), latest sink
455.8 ps (at most 421), ``apb_clk`` skew 55.1 ps; every port group within
34.0 ps. The view check fails on ``xfm_valid`` only (12.6 ps early at SS,
13.6 ps at FF).

Output drivers
==============

``make views-outputs`` on run 15's final database:

.. code-block:: text

   output_report: xfm_valid fall at 20 fF: model 648.04 ps, database 660.67 ps, -12.63 ps, beyond the tolerance
   output_report: xfm_valid rise at 20 fF: model 649.86 ps, database 662.16 ps, -12.30 ps, beyond the tolerance
   output_report: xfm_last rise at 20 fF: model 596.36 ps, database 602.67 ps, -6.31 ps, beyond the tolerance
   output_report: xfm_data[14] rise at 20 fF: model 516.33 ps, database 522.43 ps, -6.10 ps, beyond the tolerance
   output_report: xfm_data[27] rise at 20 fF: model 527.14 ps, database 533.12 ps, -5.99 ps, beyond the tolerance
   output_report: xfm_data[28] rise at 20 fF: model 525.15 ps, database 530.59 ps, -5.44 ps, beyond the tolerance
   output_report: 202 arcs of 101 outputs, model minus database -12.63 to -0.43 ps, 6 beyond the tolerance
   (FF) output_report: 202 arcs of 101 outputs, model minus database -13.61 to -0.44 ps, 31 beyond the tolerance

The same script gave the same figures on run 14's final database.

The models are early because they leave out the wire from each output's
driver to its pin, and timing-driven placement leaves some drivers far
from their pins (``place4426``, a BUFx24 on ``xfm_valid``, 44.7 um;
``output597`` on ``xfm_last``, 48.3 um). A trial on run 15's resized
placement (``3_4_place_resized.odb``, on 2 threads beside the router) moved
the 35 output drivers farther than 10 um from their pins beside them before
detailed placement. Setup at placement stayed at -34.03 ps worst and -1,002.6
ps total, as without the move, and every output's driver but
``desc_ready``'s came within 8.5 um of its pin. ``desc_ready``'s driver, 10.1
um away before, ended 37.7 um away, as the legalizer found no free site by
the crowded west pins. The rule is not yet in the flow, and an ECO cannot
apply it cheaply: an experiment that moved ``place4426`` on the routed
database set the detailed router to route every net again (track
assignment of all 400,792 vertical wires), and was stopped.

Not run
=======

``signoff run --release`` was not run, since the project's own checks
leave items open.
