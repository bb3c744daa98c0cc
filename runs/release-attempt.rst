===================================
Release attempt on daa434e (run 12)
===================================

Run 12 is ``make signoff`` in a clean clone of commit daa434e on 12 threads,
with the far-sink step and the repair margins of run 11. It reached the
detailed router's seventh iteration and was then lost with the machine it ran
on, so it has no final database, GDS or sign-off run.

Repeatability
=============

Synthesis, floorplan, placement and the clock tree repeated run 11 exactly
on another machine of the same kind. The clock report of the tree database
gave the same figures to the last digit:

.. code-block:: text

   core_clk skew 138.5 ps, latest sink 521.7 ps (SS, placement wires)
   apb_clk skew 59.9 ps
   west inputs 42.6 ps from the mean (at most 42.1 ps)

Setup after the tree's repair was +13.02 ps and hold +6.10 ps, as in run 11.

Global route
============

Global route had no overflow. Its repair ended at -4.19 ps against the
15 ps setup margin, and a session of its own on the global-route
parasitics read -5.08 ps at SS on ``u_refit/accumulator[55]``. The path's
launching register clocks at 531 ps and its capturing register at 416 ps.
The tree builder's log reads::

   Balancing latency for clock core_clk: inserted 109 delay buffers

Five of those (BUFx4, about 34 ps each) lie above the refit's addend gate
and three above its accumulator gate. That skew between gated branches is
the cause, and ``clock-balance.rst`` (run 13) takes it up.

Detailed route
==============

The router left these violation counts after its iterations, and was in
its seventh when the machine stopped:

.. list-table::
   :header-rows: 1

   * - iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 31,392
     - 3,911
     - 2,295
     - 71
     - 1
     - 1

Runs 9 and 10 converged the same way and were clean after seven
iterations. Nothing after the router ran, and no figure of run 12 beyond
global route is used elsewhere.
