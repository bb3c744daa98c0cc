=======================================================
Register names and timed port-gate moves (run 22)
=======================================================

Run 22 is a whole ``make signoff`` of commit e30b15d from a clean clone on
12 threads, started in an empty folder. Against run 21 it changes two
things, each a cause of one of run 21's sign-off failures: synthesis keeps
every register's RTL name, and the ECO times a port gate's move before it
keeps it. The RTL and the constraints are those of run 21.

Register names
==============

Run 21's ``rtl`` check could not pair 3 RTL registers and 69 netlist
registers. The synthesized netlist had 77 flip-flops without a name, and
their output wires show where they came from:

.. code-block:: text

   cell $_DFF_P_ $auto$ff.cc:337:slice$116298
     connect \Q $flatten\u_rank.$217y
   cell ... connect \Q $auto$proc_rom.cc:154:do_switch$12700 [0]
   cell ... connect \Q $\order$rdreg[0]$q [0]

All three kinds are registers that synthesis folded into the read port of
a ROM or a memory and then built again behind the read, without a name:

* 62 in the scorer's rank unit, where ``INDEX_INVERTED[bit_index[2:0]]``
  (a constant indexed by a register) became one ROM for each of the 64
  key bits, with ``bit_index`` folded into each read port;
* 9 in the refit, behind three ROMs that the frontend's own process
  lowering made of case statements of constants;
* 6 in the refit, behind two read ports of the row order array ``order``,
  which became a memory.

A synthesis of the scorer's rank unit alone reproduced the 62 and showed
that ``synth -nordff`` keeps them named. ORFS's hierarchical synthesis
runs its first coarse pass without the project's arguments, so the flow
now stops the cause earlier: the frontend gets ``--no-proc
--no-implicit-memories``, and the canonicalize hook (``flow/synth_keep.tcl``)
lowers the processes with ``proc -norom`` and maps constant selects with
``bmuxmap``. A synthesis of the new commit has no unnamed flip-flop
(16,260 flip-flops, 88,492 cells against run 21's 88,307).

The ``rtl`` check on that synthesized netlist (``signoff run --only rtl``
on a flow folder whose final database was the synthesized one) then
failed on two registers alone:

.. code-block:: text

   note: 2 registers of the RTL have no partner: u_scorer.u_projector.bound_rows[49], u_scorer.u_projector.bound_rows[48]

Synthesis replaces bits 48 to 53 and 101 to 103 of ``bound_rows`` by
constants (``bound_rows [53:48]`` is tied to ``6'b001111``), because those
columns of the threshold tree hold only the constant bits of the
sign-extended rows. The check pairs the others but not bits 48 and 49.
The sign-off configuration lists ``bound_rows`` under ``[[retimed]]`` with
that reason, and the check then passed on the synthesized netlist, 362 of
49,980 compare points resting on random cycles.

Port-gate moves
===============

Run 21's ECO found ``u_input_gate.u_icg_21`` 30.0 ps late at SS, tapped
its delay buffer one level up the tree and kept the move untimed, and
sign-off found its registers 49.5 ps early. The step now gives the buffer
and the gate SLVT first, times the gate's registers again, and moves the
buffer only if they are still more than 30 ps late. After a move it times
them once more and undoes the move unless they come nearer the mean. Run
on run 21's routed database, the step left the gate in place:

.. code-block:: text

   eco: port gate u_west_port/u_input_gate.u_icg_21 at +30.0 ps, +16.7 ps with SLVT: not moved
   eco: Vt swap: slow setup 0.9 ps, hold 5.4 ps, 0 pins over the slew limit
   eco: Vt swap: fast setup 214.5 ps, hold 1.6 ps, 0 pins over the slew limit
   eco: no violation is left, so the flow's repair does not run
   eco: nothing changed, so the router does not run

A second trial with a window of 10 ps made the step try moves, and it
undid both, since each would have put its registers 56 to 58.5 ps before
the mean:

.. code-block:: text

   eco: port gate u_west_port/u_input_gate.u_icg_21 at +29.5 ps, +16.8 ps with SLVT: a move to clknet_2_0_0_u_west_port\/input_clk gives -58.0 to -56.1 ps, so it stays

Flow
====

Global routing had no overflow (19.44% of the resources used,
757,278 um) and inserted 457 hold buffers, after 4,181 at the clock tree
step. The detailed router went from 29,443 markers to 0 in eight
iterations, 1 h 44 min, with a peak of 38.7 GB. The ECO's first pass found
two late port gates and moved one:

.. code-block:: text

   eco: routed: slow setup 15.1 ps, hold 1.8 ps, 0 pins over the slew limit
   eco: routed: fast setup 219.0 ps, hold -1.1 ps, 0 pins over the slew limit
   eco: port gate u_west_port/u_input_gate.u_icg_13 at +40.8 ps, +31.2 ps with SLVT: its buffer u_west_port/clkfar_1_110307 moved to clknet_1_0_0_core_clk_regs, -14.9 to -13.3 ps
   eco: port gate u_west_port/u_input_gate.u_icg_12 at +30.2 ps, +20.0 ps with SLVT: not moved
   eco: repaired: fast setup 219.0 ps, hold 3.2 ps, 0 pins over the slew limit

It swapped 4 cells on hold paths, added 16 buffers and routed the changed
nets from 287 markers to 0 in four iterations, 23 min in all. The second
pass found nothing to mend and did not route.

Results
=======

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rebuilt      0 of 5 items passed
   SIGNOFF FAIL lucerne_gme (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compares the committed views, then run 21's, with run 22's, and
fails as any first run of a changed design must. Run 22's views are now
committed. ``lock`` is not applicable because the clone lies outside the
project's home. The own scripts: xcheck, scan shift (16 chains),
utilization (53.00% and 59.17%), SLVT share (15.4%), the power ratios
(14.3% and 57.9%) and the view check (1,895 of 1,895 arcs at each corner)
pass, and the clock report fails as before (``core_clk`` skew 73.4 ps,
latest sink 434.6 ps, ``apb_clk`` skew 58.3 ps; every port group passes).

.. list-table:: Run 21 against run 22 (sign-off at SS and FF, own scripts)
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - setup, functional, SS
     - +12.5 ps
     - +15.2 ps
   * - hold, FF (SRAM checks derated)
     - +3.1 ps
     - +3.3 ps
   * - port skew, ``core_clk`` at SS
     - 49.5 ps (fails)
     - 35.3 ps
   * - ``rtl`` check
     - 237 registers not shown equal
     - passes, 362 of 49,980 points on random cycles
   * - clock skew and latest sink, ``core_clk`` at SS
     - 110.0 and 465.2 ps
     - 73.4 and 434.6 ps
   * - IR drop, worst rail
     - 1.49%
     - 1.48%
   * - power ratios, idle and half load
     - 14.1% and 57.7%
     - 14.3% and 57.9%
   * - synthesized and routed cells
     - 88,301 and 96,587
     - 88,486 and 95,643
   * - ECO detailed route
     - 276 markers after 64 iterations
     - 0 after four iterations

Run 21's ECO routing markers
============================

Run 21's ECO route ended at 276 markers, while sign-off found no short in
its routing check or in the LVS trace of the GDS. At four of the short
markers, the wires of the two nets in run 21's ECO and final databases were
read back: at each, at most one of the two nets has a wire segment on the
marker's layer there. Via shapes and cell pins were not examined, so the
disagreement is not explained.

What was not done
=================

No second run of the same commit has rebuilt the views. DRC ran on 87 of
the 435 windows that the command samples. The clock report's skew and
insertion targets are still missed.
