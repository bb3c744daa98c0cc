===================================
Lucerne-GME release 1.0 candidate
===================================

The release 1.0 candidate is the block as it is handed to chip
integration. Its RTL and constraints are those of commit 28ee1e7, and its flow
differs from that commit only in the ECO correction described below. The release database is
that of run 14, which built the block from a clean checkout of 28ee1e7
(``runs/release-run.rst``).

Status
======

The block is not signed off. The whole sign-off run of run 14 passes slack
in both modes at SS, TT and FF, clock and data slew, port skew, routing, the
static drop, equivalence, gate-level simulation, power and every check of
the function, and fails DRC and LVS. Its ECO extracted parasitics before
writing its database, which dropped the router's patches, so the GDS breaks
M2 and M3 corner spacing and V1 enclosure. The ECO has since been
corrected, and the release is tagged ``v1.0`` only when a run of the
corrected flow passes DRC and LVS. Of the project's own scripts, the four-state check, scan shift,
utilization and SLVT share pass, and the power ratios (not read on run 14),
the clock tree targets and the ``xfm_valid`` model arc fail. Every open item
stands in ``signoff/pending`` with its figure and cause.

Views
=====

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
====================

``make signoff`` in a clean checkout rebuilds the database, the views and
every check. Run 14 ran its steps one at a time, as follows, so that the
ECO's second step was left out:

.. code-block:: text

   make place cts global-route detail-route
   ECO_WIRES=0 make finish
   make views
   cp build/views/lucerne_gme.lef build/views/lucerne_gme_*.lib views/
   make signoff-run & make -k signoff-own

On run 14 the ECO's swaps left no violation, so its second step did not
run and ``ECO_WIRES=0`` changed nothing. When that step runs, it costs a
second detailed route of about the first one's length (3 h 4 min on 12
threads in run 14).

Known limitations
=================

- The GDS of run 14 fails DRC and LVS as described above.
- The SRAMs have typical Liberty views only, and they stand in the GDS as
  their LEF outlines, because the platform has no layout for them. Every
  timing arc and power figure through an SRAM is an estimate.
- DRC runs on 87 of the die's 435 windows, and LVS traces the GDS's metal
  and vias to the cells' pins, as the kit has no LVS deck.
- The ``xfm_valid`` clock-to-output arc of the models is 12.6 ps early at SS
  and 13.6 ps at FF.
- ``scan_en`` and ``scan_mode`` have no port buffer.
- The clock tree exceeds the specification's skew and insertion-delay
  targets, and the power ratios were last measured on run 10's netlist
  (idle 14.3%, half load 58.2%).
