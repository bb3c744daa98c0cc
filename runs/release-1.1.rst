===========================================
Release 1.1 sign-off (run 23)
===========================================

Run 23 is a whole ``make signoff`` of commit f0877ac from a clean clone on
12 threads, started in an empty folder. Its RTL, constraints and flow are
those of run 22 (commit e30b15d), and the commits between change only
documents, records, the pending list and the committed views, which are
run 22's. The run
is to show that the same inputs rebuild the committed views, and it is the
database of release 1.1.

Flow
====

Every stage repeated run 22. The clock tree step wrote a database equal to
run 22's byte for byte (SHA-1 844bb9f5), and the final netlist is equal to
run 22's. Global routing had no overflow (757,278 um) and inserted 457
hold buffers. The detailed router went from 29,443 markers to 0 in eight
iterations, 1 h 36 min on 12 threads with a peak of 38.7 GB. The ECO's
first pass moved the same port gate and routed its changes clean:

.. code-block:: text

   eco: port gate u_west_port/u_input_gate.u_icg_13 at +40.8 ps, +31.2 ps with SLVT: its buffer u_west_port/clkfar_1_110307 moved to clknet_1_0_0_core_clk_regs, -14.9 to -13.3 ps
   eco: port gate u_west_port/u_input_gate.u_icg_12 at +30.2 ps, +20.0 ps with SLVT: not moved
   eco: final: fast setup 217.4 ps, hold 3.3 ps, 0 pins over the slew limit
   eco: 0 router violations, 20 min

The whole run took 3 h 34 min. For its first 70 minutes three to six
single-thread accuracy surveys ran beside it on the spare cores.

Sign-off
========

.. code-block:: text

   FAIL  rebuilt      5 of 6 items passed, 0 s
           fail pending/*: nothing fails under the pending row lucerne_gme:rebuilt: remove the row
   SIGNOFF FAIL lucerne_gme (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt views equal the committed ones. The one failing item is the
pending list's row for ``rebuilt``, which stood while no second run had
rebuilt the views and names an item under which nothing fails now. Every
other check passed with run 22's figures, and ``signoff run --record``
wrote the same figures to ``runs/signoff.csv``.

Commit f687d81 removes the row and changes nothing else that the flow or
the sign-off reads. The second half of ``make signoff`` (``make -k -j2
--output-sync=target signoff-run signoff-own``) then ran at that commit in
the same folder, on run 23's final database and views:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 240 s
   PASS  routing      6 of 6 items passed, 1268 s
   PASS  rtl          7 of 7 items passed, 1538 s
   SIGNOFF PASS lucerne_gme: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The second pass took 28 minutes. The own scripts gave the figures of run 22
in both passes. Xcheck, scan shift (16 chains), utilization (53.00% and
59.17%), SLVT share (15.4%), the power ratios (14.3% and 57.9%) and the
view check (1,895 of 1,895 arcs at each corner) pass, and each bad-input
case fails as it must. The SRAM margin table equals run 22's, and the clock
report fails as before (``core_clk`` skew 73.4 ps, latest sink 434.6 ps,
``apb_clk`` skew 58.3 ps; every port group passes). The database arcs of
the view check, the minimum models and the power report are equal to run
22's files, and ``make picture`` on run 23's database draws the committed
layout picture unchanged.

What was not done
=================

The sign-off that passes ran at a commit one step later than the flow, in
the same folder, as release 1.0's did. No clean ``make signoff`` of commit
f687d81 was run, since one takes about 3 h 40 min. DRC ran on 87 of the 435
windows that the command samples. The clock report's skew and insertion
targets are still missed.
