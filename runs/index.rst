====
Runs
====

One row a flow run, newest last. Timing is at the slow corner with 5%
derates and 25 ps of setup uncertainty, as the flow reports it: with ideal
clocks after placement, and with the built tree and global-route parasitics
at global route. The final databases of runs 8, 10, 14, 15, 19, 20, 21, 22 and 23 are timed by the sign-off command
instead, with its own extraction, at SS. Area is standard-cell area from
the synthesis report. Hold, overflow and DRC count are not reported before
routing.

The accuracy surveys of the generator and the refit models need no layout
and are recorded in ``accuracy-survey.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - stage reached
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - record
   * - 1
     - a7fe02c with the scorer of 99494ef from the working tree
     - 8
     - detailed placement
     - 95,134
     - 13,391
     - -47.2
     - -3,112
     - not run
     - 0.195 (global placement)
     - not run
     - ``trial-synthesis.rst``, ``placement-first.rst``
   * - 2
     - 52e312e
     - 6
     - detailed placement
     - 89,036
     - 12,291
     - -68.8
     - -5,260
     - not run
     - 0.194 (global placement)
     - not run
     - ``placement-six-lanes.rst``
   * - 3
     - 3328676
     - 6
     - detailed placement
     - 88,439
     - 12,306
     - -67.9
     - -7,829
     - not run
     - 0.194 (global placement)
     - not run
     - ``placement-refit-stage.rst``
   * - 4
     - 6c9c158
     - 6
     - detailed placement
     - 88,320
     - 12,274
     - -43.2
     - -17,241
     - not run
     - 0.193 (global placement)
     - not run
     - ``placement-pipelining.rst``
   * - 5
     - 95849ab
     - 6
     - detailed routing, stopped in its second iteration
     - 88,320
     - 12,269
     - -45.8 placed, +0.04 at global route
     - -166 placed, 0 at global route
     - met with 10 ps margin at global route (flow, SS and FF)
     - 0 (global route)
     - 63,206 after the router's first iteration
     - ``clock-tree-first.rst``, ``first-full-pass.rst``

   * - 6
     - c001064
     - 6
     - detailed routing, stopped in its fourth iteration
     - 88,309
     - 12,285
     - not measured placed, +0.77 at global route
     - 0 at global route
     - met with 10 ps margin at global route (flow, SS and FF)
     - 0 (global route)
     - 30,991 after the first iteration, 3,193 after the third
     - ``rail-stacks.rst``
   * - 7
     - 9004bda
     - 6
     - detailed routing, stopped in its second iteration
     - 88,309
     - 12,285
     - +0.04 at global route
     - 0 at global route
     - met with 10 ps margin at global route (flow, SS and FF)
     - 0 (global route)
     - 31,157 after the first iteration
     - ``stack-pads.rst``
   * - 8
     - 27e5dcf (run 7's database up to global routing)
     - 6
     - GDS and a whole sign-off run (router capped at four iterations)
     - 88,309
     - 12,285
     - -3.8 (sign-off, SS)
     - -3.8 (sign-off, SS)
     - -36.6 ps at SS on scan_in[0] (sign-off, 3 endpoints at most)
     - 0 (global route)
     - 71 after the fourth iteration, 29,946 after the first
     - ``pin-shapes.rst``
   * - 9
     - cce4aa4
     - 6
     - detailed routing, router clean after seven iterations; final database and GDS without the ECO stage, no sign-off run
     - 88,309
     - 12,285
     - +0.095 at global route
     - 0 at global route
     - met with 10 ps margin at global route (flow, SS and FF)
     - 0 (global route)
     - 0 after the seventh iteration, 31,382 after the first
     - ``dense-grid.rst``, ``power-grid.rst``
   * - 10
     - 5a41837 (run 9's placed database, from the clock tree on)
     - 6
     - GDS without the ECO stage and a whole sign-off run
     - 88,309
     - 12,285
     - -6.5 (sign-off, SS)
     - -6.5 (sign-off, SS, 4 endpoints, -10.5 in all)
     - -1.4 ps at FF on one scan path (sign-off)
     - 0 (global route)
     - 0 after the seventh iteration, 31,397 after the first
     - ``idle-tree-signoff.rst``
   * - 11
     - eae80e8 with the far-sink step and the margins of the commit that adds this row
     - 6
     - global route
     - 88,309
     - 12,285
     - -4.2 against a 15 ps margin at global route
     - not reported
     - met with 10 ps margin at global route (flow, SS and FF)
     - 0 (global route)
     - not run
     - ``far-clock-sinks.rst``
   * - 12
     - daa434e, ``make signoff`` in a clean clone
     - 6
     - detailed routing, 1 violation after six iterations; stopped with the machine
     - 88,309
     - 12,285
     - -4.2 against a 15 ps margin at global route (-5.1 in a session of its own)
     - not reported
     - met with 10 ps margin at global route (flow, SS and FF)
     - 0 (global route)
     - 1 after the sixth iteration, 31,392 after the first
     - ``release-attempt.rst``
   * - 13
     - daa434e with the branch balance of the commit that adds this row (run 12's placed database)
     - 6
     - global route
     - 88,309
     - 12,285
     - +15.0 at global route (+12.3 in a session of its own)
     - not reported
     - met with 10 ps margin at global route (flow, SS and FF)
     - 0 (global route)
     - not run
     - ``clock-balance.rst``
   * - 14
     - 28ee1e7, every stage of ``make signoff`` in a clean clone
     - 6
     - GDS with the ECO stage and a whole sign-off run
     - 88,309
     - 12,285
     - +15.9 (sign-off, SS)
     - 0 (sign-off, SS)
     - +1.1 ps at FF (sign-off)
     - 0 (global route)
     - 0 after the seventh iteration, 30,386 after the first; sign-off DRC 29,113 markers in sampled windows, from the ECO's dropped patches
     - ``release-run.rst``
   * - 15
     - 766ba55 to detailed routing, finish and sign-off at f109a8a, every stage of ``make signoff`` in a clean clone
     - 6
     - GDS with the ECO stage and a whole sign-off run, release 1.0
     - 88,309
     - 12,285
     - +15.9 (sign-off, SS)
     - 0 (sign-off, SS)
     - +1.1 ps at FF (sign-off)
     - 0 (global route)
     - 0 after the seventh iteration, 30,386 after the first; sign-off routing, DRC and LVS pass
     - ``release-1.0.rst``
   * - 16
     - c2799a6
     - 6
     - global route, 8 threads
     - 88,309
     - 12,285
     - -48.6 (placement), at the 15 ps margin (global route)
     - -1,855 (placement)
     - 497 hold buffers
     - 0 (global route)
     - not run
     - ``grid-and-ports.rst``
   * - 17
     - 07b1dab
     - 6
     - detailed route, first iteration, 12 threads
     - 88,309
     - 12,285
     - -59.7 (placement), +14.9 (global route)
     - -1,499 (placement)
     - 363 hold buffers
     - 0 (global route)
     - 31,132 after the first iteration (run 15: 30,386)
     - ``grid-and-ports.rst``
   * - 18
     - 34bb300, from an empty build folder
     - 6
     - ECO's second detailed route, 12 threads; stopped on DRT-1231 in all three attempts
     - 88,309
     - 12,285
     - -1.9 (placement), +15.0 (global route)
     - -3.1 (placement)
     - 383 hold buffers at global route
     - 0 (global route)
     - 0 after the seventh iteration, 30,879 after the first
     - ``placement-repair.rst``
   * - 19
     - run 18's routed database, ECO, finish and views at 7a6fa6c
     - 6
     - GDS with both ECO passes and a whole sign-off run (no record)
     - 88,309
     - 12,285
     - +4.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.0 ps at FF (sign-off)
     - 0 (global route)
     - ECO route 0 after the fourth iteration, 686 after the first; sign-off routing, DRC and LVS pass; port skew fails
     - ``eco-clock-rules.rst``
   * - 20
     - run 18's routed database, ECO, finish and views at 0023587
     - 6
     - GDS with both ECO passes and a whole sign-off run (no record), the views of release 1.1
     - 88,309
     - 12,285
     - +4.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.0 ps at FF (sign-off)
     - 0 (global route)
     - ECO route 0 after the fourth iteration, 727 after the first; sign-off routing, DRC and LVS pass
     - ``eco-clock-rules.rst``
   * - 21
     - a315675, from an empty folder; views and sign-off at d26c5f8 on the same database
     - 6
     - GDS, whole sign-off run with record (SIGNOFF FAIL on clocks, rtl and rebuilt)
     - 88,301
     - 12,279
     - +12.5 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.1 ps at FF (sign-off, SRAM checks derated)
     - 0 (global route)
     - 0 after the ninth iteration, 31,126 after the first; ECO route 276 after 64 iterations; sign-off routing, DRC and LVS pass
     - ``reset-sync-min-models.rst``
   * - 22
     - e30b15d, from an empty folder
     - 6
     - GDS, whole sign-off run with record (SIGNOFF FAIL on rebuilt alone)
     - 88,486
     - 12,433
     - +15.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.3 ps at FF (sign-off, SRAM checks derated)
     - 0 (global route)
     - 0 after the eighth iteration, 29,443 after the first; ECO route 0 after the fourth iteration, 287 after the first; sign-off routing, DRC and LVS pass
     - ``register-names-port-gates.rst``
   * - 23
     - f0877ac, from an empty folder; sign-off again at f687d81
     - 6
     - GDS, whole sign-off run with record (SIGNOFF FAIL on the pending row for rebuilt alone; SIGNOFF PASS at f687d81)
     - 88,486
     - 12,433
     - +15.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.3 ps at FF (sign-off, SRAM checks derated)
     - 0 (global route)
     - 0 after the eighth iteration, 29,443 after the first; ECO route 0; sign-off routing, DRC and LVS pass
     - ``release-1.1.rst``
