====================
Lucerne-GME releases
====================

Release 1.0
===========

Release 1.0 is the block as it is handed to chip integration at commit
a8d187d. Its database is that of run 15 (``runs/release-1.0.rst``), which
built the block in a clean clone of commit 766ba55 through detailed
routing and ran the finish stage, the views, the whole sign-off run and
the project's own scripts at commit f109a8a, which changes no input of
the stages before finish. The commits after f109a8a up to a8d187d change
only records, documents, the pending list and the committed views. The
views name commit 1bc6d9c, the last one to change the RTL, the constraints
or the flow.

Status
------

The block is not signed off. Sign-off's whole run on run 15 gives the
verdict SIGNOFF PASS: 29 checks pass and frozen, antenna, levels, faults
and record are not applicable. The specification also asks every project
script to pass, and the clock report and the view check fail, as listed
below. Both stand in ``signoff/pending``.
``signoff run --release`` was not run, since those items are open.

Views
-----

Every view is built from the final database by ``make views`` into
``build/views``. The LEF and the two timing models are also kept in
``views/``, and the whole sign-off run confirms that they equal the ones it
builds.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout
     - ``lucerne_gme.gds``
     - no
   * - abstract
     - ``lucerne_gme.lef``
     - yes
   * - timing model at SS (0.63 V, 100 C)
     - ``lucerne_gme_ss.lib``
     - yes
   * - timing model at FF (0.77 V, 0 C)
     - ``lucerne_gme_ff.lib``
     - yes
   * - netlist
     - ``lucerne_gme.v``
     - no
   * - parasitics, one SPEF for every corner
     - ``lucerne_gme.spef``
     - no
   * - constraints of both modes
     - ``lucerne_gme_func.sdc``, ``lucerne_gme_shift.sdc``
     - in ``constraints/``

How each view is used, and the limits of the models, are given in the
integration notes.

Building the release
--------------------

``make signoff`` in a clean checkout rebuilds the database, the views and
every check. Run 15 ran its steps one at a time, as follows, so that the
views could be copied into ``views/`` before the sign-off run compares
them:

.. code-block:: text

   make place cts global-route detail-route
   make finish
   make views
   cp build/views/lucerne_gme.lef build/views/lucerne_gme_*.lib views/
   make signoff-run & make -k signoff-own

The run spanned two commits, and the views were copied in just before the
sign-off run, so its ``rebuilt`` check compared the run's views with
themselves. A release is therefore built by one uninterrupted ``make
signoff`` of one commit, whose committed views come from an earlier run of
the same inputs at the same thread count.

On run 15 the ECO's Vt swaps left no violation, so its second step, which
costs a second detailed route of about the first one's length, did not
run. The router took 3 h 29 min on 12 threads.

Known limitations
-----------------

- The clock tree exceeds the specification's skew and insertion-delay
  targets (``core_clk`` skew 81.6 ps and latest sink 455.8 ps against 42.1 and 421 ps), although every port register lies within 34.0 ps of
  the mean arrival and sign-off's timing, clock slew and port skew pass.
- The models' clock-to-output arcs are early, by up to 12.6 ps at SS
  and 13.6 ps at FF on ``xfm_valid`` and up to about 7 ps on the other
  ``xfm_*`` outputs, because some output drivers lie far from their pins
  (integration notes, "View check").
- The SRAMs have typical Liberty views only, and they stand in the GDS as
  their LEF outlines, because the platform has no layout for them. Every
  timing arc and power figure through an SRAM is an estimate.
- DRC runs on 87 of the die's 435 windows, and LVS traces the GDS's metal
  and vias to the cells' pins, as the kit has no LVS deck.
- ``scan_en`` and ``scan_mode`` have no port buffer, since both modes'
  constraints hold them constant.
- The block has 96,753 standard cells against the specification's figure
  of about 50,000.

Release 1.1
===========

Release 1.1 is the block as it is handed to chip integration at commit
f687d81, on which its sign-off passed. Its database is that of run 23
(``runs/release-1.1.rst``), a whole ``make signoff`` of commit f0877ac from
a clean checkout on 12 threads. The sign-off command and the project's
scripts then ran again on that database at commit f687d81, which removes
the pending list's row for ``rebuilt`` and changes no input of the flow.
The commits after f687d81 change only records and documents. The
committed views are those of run 22, a whole ``make signoff`` of commit
e30b15d with the same RTL, constraints and flow, and the views name that
commit. Run 23 rebuilt them equal, and its final netlist equals run 22's.

Since release 1.0 the RTL has one ``core_clk`` synchronizer of
``core_rst_n`` in place of two, the constraints derate the SRAMs' setup
and hold checks, the views include a minimum timing model for each
corner, synthesis keeps every register's RTL name, and the ECO keeps a
port gate's move only where it brings the gate's registers nearer the
mean.

Status
------

The block is not signed off. Sign-off's whole run on run 23 at commit
f687d81 gives the verdict SIGNOFF PASS: 28 checks pass, and lock, frozen,
antenna, levels, faults and record are not applicable. The specification
also asks every project script to pass, and the clock report fails
(``core_clk`` skew 73.4 ps and latest sink 434.6 ps against 42.1 and
421 ps, ``apb_clk`` skew 58.3 ps), although every port register group
lies within the 42.1 ps window and sign-off's port skew passes. The clock
targets stand in ``signoff/pending``, and ``signoff run --release`` was
not run, since that item is open.

Views
-----

Release 1.1 adds ``lucerne_gme_ss_min.lib`` and ``lucerne_gme_ff_min.lib``
to the views of release 1.0. They are the SS and FF models with each
output's earliest clock-to-output path, for hold at the top.

Building the release
--------------------

``make signoff`` in a clean checkout rebuilds the database, the views and
every check, about 3 h 40 min on 12 threads. Run 23's second sign-off
pass ran ``make -k -j2 --output-sync=target signoff-run signoff-own`` in
the same folder, the second half of ``make signoff``.

Known limitations
-----------------

- The clock tree exceeds the specification's skew and insertion-delay
  targets, as given above.
- The SRAMs have typical Liberty views only, and they stand in the GDS as
  their LEF outlines, because the platform has no layout for them. Every
  timing arc and power figure through an SRAM is an estimate. With the
  SRAM checks derated, the captured hold margins at FF are 3.3 to 23.4 ps
  (integration notes, Limits of what was checked).
- Idle power is 14.3% of full load against the specification's 15%.
- DRC runs on 87 of the die's 435 windows, and LVS traces the GDS's metal
  and vias to the cells' pins, as the kit has no LVS deck.
- ``scan_en`` and ``scan_mode`` have no port buffer, since both modes'
  constraints hold them constant.
- The block has 95,643 standard cells against the specification's figure
  of about 50,000.
