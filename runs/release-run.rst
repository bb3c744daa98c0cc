==================================
Release run on 28ee1e7 (run 14)
==================================

Run 14 builds the block from a clean clone of commit 28ee1e7 on 12
threads, with the gated-branch balance of run 13 in the tree stage, and is
the database of release 1.0. Its steps were those of ``make signoff``, run
one at a time so that the ECO's second step could be left out if it was
needed (``ECO_WIRES=0 make finish``). It was not needed: the swaps left no
violation, so the final database is the one that ``make signoff`` makes.

Placement, tree and global route
================================

Synthesis, floorplan and placement repeat runs 11 to 13. The tree and the
global route repeat run 13 to the last digit, so ``clock-balance.rst``
holds their figures: ``core_clk`` skew 80.0 ps and latest sink 497.5 ps at
SS on placement wires, setup +15.21 ps and hold +7.66 ps after the tree's
repair, and at global route no overflow (19.94% of the resources used),
setup +15.04 ps and 515 hold buffers.

Detailed route
==============

The router was clean after its seventh iteration, 3 h 4 min after it
started, with a peak of 38.9 GB:

.. list-table:: violations after each router iteration
   :header-rows: 1

   * - iteration
     - run 12
     - run 14
     - run 14 time (min)
   * - 0
     - 31,392
     - 30,386
     - 43
   * - 1
     - 3,911
     - 3,610
     - 56
   * - 2
     - 2,295
     - 2,300
     - 37
   * - 3
     - 71
     - 70
     - 21
   * - 4
     - 1
     - 9
     - 10
   * - 5
     - 1
     - 9
     - 2
   * - 6
     - not reached
     - 0
     - 13

ECO
===

The ECO timed the router's database on its own extraction and mended the
one hold miss by Vt swaps that keep every wire:

.. code-block:: text

   eco: routed: slow setup 15.9 ps, hold 8.2 ps, 0 pins over the slew limit
   eco: routed: fast setup 191.8 ps, hold -3.0 ps, 0 pins over the slew limit
   eco: 3 cells on hold paths swapped to a slower Vt
   eco: Vt swap: fast setup 191.8 ps, hold 0.8 ps, 0 pins over the slew limit
   eco: no violation is left, so the flow's repair does not run
   eco: nothing changed, so the router does not run

Setup lost nothing from global route to the routed database (+15.0 to
+15.9 ps at SS), where runs 9 and 10 lost 6.6 to 14.6 ps. Why it differs
has not been looked into. No port needed a buffer.

Sign-off
========

``make views`` wrote the views, which were copied to ``views/``, and then
``make signoff-run`` (``-j 11``) and ``make -k signoff-own`` ran side by
side. Figures of the whole run are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, clocks, electrical
     - pass, so their pending rows fail until they are removed. Functional
       setup +15.9 ps at SS, +155.8 ps at TT and +191.7 ps at FF; hold
       +9.0 ps at SS and +1.1 ps at FF
   * - drc
     - fail: M2.S.6 (287), M3.S.6 (2,162), V1.M2.EN.2 (26,642) and V1.S.3
       (22) in 87 of the die's 435 windows, and 12 database shapes on M2
       missing from the GDS
   * - lvs
     - fail: the same 12 shapes, such as ``on M2 at 98.616 20.565 um``
   * - ir
     - pass: 1.65% on VDD and 1.44% on VSS at the bump sites
   * - routing
     - fail: 34,041 markers of the router's own checker, run afresh
       (Min_Area 21,623 on M2 and 3,186 on M3 to M6, Corner_Spacing 9,212
       on M2 to M6, 20 others), with the note ``no wire has a patch:
       extract_parasitics drops them``
   * - lock, rebuilt, placement, size, design, structure, grid, bench,
       coverage, equiv, parasitics, corners, crossings, power, gatesim,
       macros, mutants, exceptions, constrained, sdc, rtl, goals
     - pass
   * - frozen, antenna, levels, faults, record
     - not applicable; record wrote 21 figures to ``runs/signoff.csv``

Routing, DRC and LVS fail on one cause. The ECO extracted parasitics on the router's
database and then wrote that database out, and ``extract_parasitics`` drops
the router's patches from the database it reads. A DEF written from the
router's database before and after an extraction in one session holds
163,495 and 489 patch rectangles, and run 14's final DEF holds 489. The
markers lie in rules that such patches serve (corner spacing on M2 and M3,
V1 enclosure by M2), and the router had left the database clean. At the three missing shapes that were looked at (nets ``net10926``,
``net12146`` and ``prev_coord_word[16]``), the route ends in a 3 nm M2
segment beside a VIA23. The ECO now reads parasitics extracted in a session
of its own (``flow/eco_extract.tcl``) and writes its database before its
final extraction. Run again on run 14's router database, it keeps all
163,495 patch rectangles. That database, taken through ``make finish``
in a work area of its own, passes ``signoff run --only drc,lvs``'s LVS
check, failing only on the pending row of the whole run. Its DRC was not
run to its end.

The project's own checks
========================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make xcheck``, ``scan-shift``, ``utilization``, ``slvt-share``
     - pass, and each bad-input case fails: 16 chains of 84 to 1,083 flops,
       0 mismatches in 34,688 bits; 52.99% at the start and 59.40% at the
       end; 15,054 of 96,753 cells SLVT (15.6%)
   * - ``make power-ratios``
     - fail: ``read_vcd`` stops on the idle window's dump with
       ``Error: power_ratios.tcl, 120 stoll``, and the bad-input case stops
       the same way. The cause, found after the run: the dump holds the
       bench's real ``core_period_ns``, whose identifier is ``#x*``, and
       ``read_vcd`` takes the identifier after its value change
       (``r0.842 #x*``) for a time stamp. With the dumps cut down to ``dut``,
       the script reads run 14's three windows and measures idle 14.3% and
       half load 57.5% (verification document, section "Power ratios").
       The dump's time stamps run to the window's end; an earlier reading
       of 557 ps was of the first three only
   * - ``make clock-report-final``
     - fail: ``core_clk`` skew 81.6 ps (at most 42.1 ps) and latest sink
       455.8 ps (at most 421 ps), the core reset synchronizer
       ``u_core_port_reset_sync.stage_n[0]``; ``apb_clk`` skew 55.1 ps.
       Every port group lies within 34.0 ps of the mean (west inputs). The
       bad-input case fails as it must
   * - ``make views-check``
     - fail on ``xfm_valid`` only, whose clock-to-output arc is 12.6 ps early
       at SS and 13.6 ps at FF. Its driver is ``place4426``, a BUFx24 that
       timing-driven placement inserted 45.7 um from the pin. Both
       bad-input cases fail as they must

Not run
=======

The corrected ECO has been taken through finish, LVS and DRC only, on run
14's router database, and not through a whole run with every other check. ``signoff run --release`` was not run, since items are open.
