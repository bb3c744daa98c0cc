=====================================
Lucerne-GME design specification
=====================================

Lucerne-GME matches the binary features of one camera frame against those of
the previous frame and estimates the frame-to-frame homography. It receives up
to 256 features a frame on its west port, matches them by Hamming distance
against the previous frame's features, draws 64 four-point homography
hypotheses from the matches, keeps the best one by successive halving, refits
it to its inliers by least squares, and sends the result to the warp engine on
its east port exactly 65,536 core cycles after the frame ends.

The block is one flat ASAP7 macro with six SRAMs, clocked by ``core_clk`` at
1,188 MHz (842 ps) and by ``apb_clk`` at 100 MHz for its register port. It is
closed at SS, 0.63 V, 100 C for setup, and at SS and FF for hold.

The ports and registers are specified in the interface specification
(``interface.rst``). This document covers the data flow, the arithmetic of
every unit, clocking, resets, the floorplan and the budgets.

Units and sizes
===============

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - estimate (cells)
     - first synthesis, 8 lanes
   * - banks and control
     - ``lg_frame_ctrl``, ``lg_west_port``, ``lg_east_port``, ``lg_sram``
     - 5,000
     - 4,279
   * - Hamming array and match writer
     - ``lg_lane_array``, ``lg_lane``, ``lg_popcount``, ``lg_match_writer``
     - 14,000 at 8 lanes
     - 22,593
   * - generator
     - ``lg_generator``, ``lg_gen_mac``, ``lg_lfsr``, ``lg_normalize``
     - 7,000
     - 15,384
   * - scorer
     - ``lg_scorer``, ``lg_projector``, ``lg_rank``, ``lg_booth_encode``,
       ``lg_booth_rows``, ``lg_csa_tree``
     - 14,000
     - 24,656
   * - refit
     - ``lg_refit`` and its ``lg_refit_*`` submodules
     - 9,000
     - 25,235
   * - APB
     - ``lg_apb_bridge``, ``lg_regs``
     - 1,000
     - 2,987

The parameter ``LANES`` sets the number of Hamming lanes, within 6 to 12.
Every other size follows from it. The first synthesis came to 95,134 cells at
eight lanes, because the pipelined multipliers of the generator, scorer and
refit are two to three times their estimates. A lane costs about 2,700 cells,
so the default is 6 lanes, the count nearest the planned 50,000 cells. The
trial synthesis record in ``runs/`` gives the figures.

Memories
========

Every SRAM stands behind the wrapper ``lg_sram``, which selects the macro by
depth and width. All macros have one port with a registered read: the word at
``addr_in`` appears on ``rd_out`` after the clock edge at which ``ce_in`` is
high. A read in a write cycle returns the old word. ``rd_out`` is undefined
after an edge at which ``ce_in`` is low, so the design uses it only in the
cycle after a read.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - contents
   * - ``u_desc_bank0``, ``u_desc_bank1``
     - ``fakeram7_256x256``
     - 256 x 256
     - descriptors, word i holds feature i
   * - ``u_coord_bank0``, ``u_coord_bank1``
     - ``fakeram7_256x32``
     - 256 x 32
     - coordinates, ``{x, y}`` of feature i, x in bits 31 to 16
   * - ``u_match_ram``
     - ``fakeram_256x64``
     - 256 x 64
     - matches in the order written
   * - ``u_hyp_ram``
     - ``fakeram7_64x256``
     - 64 x 256
     - hypotheses, word h holds hypothesis h

The descriptor and coordinate banks are used in pairs (bank 0, bank 1). One
pair is the current bank, which receives the frame on the west port; the other
is the previous bank, which holds the frame before. The roles swap at the end
of matching.

The kit's behavioral models of the fakeram macros OR a written word into the
old one, and ``fakeram7_64x256`` has no model. The project uses its own
plain-write models (``tb/ram/``) in every simulation.

Frame flow
==========

The block holds one frame in process. A frame is received on the west port,
then processed on a fixed schedule that starts at the end beat's handshake.

.. list-table:: Schedule after the end beat (cycle 0 is the handshake edge)
   :header-rows: 1

   * - phase
     - unit
     - start cycle
     - slot (cycles)
     - work in the slot
   * - matching
     - Hamming array, match writer
     - 1
     - 256 x G + 256
     - 256 x G reference reads, G = ceil(256 / LANES)
   * - hypotheses
     - generator
     - end of matching
     - 4,352
     - 64 hypotheses of 64 cycles
   * - scoring
     - scorer
     - end of hypotheses
     - 5,120
     - six halving blocks and the marking pass, at most 5,000
   * - refit
     - refit
     - end of scoring
     - 12,800
     - 256 match slots of 32 cycles, then at most 4,000 for elimination
   * - output
     - frame controller
     - end of refit
     - to cycle 65,536
     - the transform waits for its fixed time

Each unit receives a one-cycle ``start`` pulse in the first cycle of its slot
and keeps ``busy`` high until its work is done. The amount of work is fixed
and does not depend on the data: every unit runs its full iteration count
even with no features, no matches or no inliers. An assertion fires, and the
sticky ``OVERRUN`` status flag is set, if a unit is still busy at the end of
its slot.

At LANES = 8 the four slots end at cycle 30,721, and at LANES = 6 at
33,537, so every size meets the 65,536-cycle deadline with more than
30,000 cycles to spare.

The first transform beat is presented in the cycle that begins with edge
65,536 after the end beat's handshake, whatever the frame held. The warp
engine loads the transform at a fixed point of vertical blanking, so the
block never sends it earlier, even though the work ends after about 31,000
cycles.

Bank roles swap at the end of the matching slot. After a core reset there is
no previous frame: the previous feature count is zero, so the first frame
gives no matches and its transform carries the status "no estimate".

Coordinates
===========

Positions arrive as unsigned Q12.4 numbers (``desc_x``, ``desc_y``), so one
raw unit is 1/16 pixel and the range is 0 to 4,095.9375 pixels. The
generator, scorer and refit work on centred coordinates

.. math::

   x = X - C_x, \qquad y = Y - C_y

in raw units, where ``CENTRE_X`` and ``CENTRE_Y`` default to the centre of a
3840 x 2160 frame (30,720 and 17,280 raw units). A centred coordinate is a
17-bit signed integer.

A point is written homogeneously as :math:`(x, y, 2^{14})`. A homography
:math:`H = (h_0 \ldots h_8)` maps a point of the previous frame :math:`(x, y)`
to one of the current frame :math:`(u, v)` by

.. math::

   X' = h_0 x + h_1 y + 2^{14} h_2, \quad
   Y' = h_3 x + h_4 y + 2^{14} h_5, \quad
   W' = h_6 x + h_7 y + 2^{14} h_8

.. math::

   u = 2^{14} X' / W', \qquad v = 2^{14} Y' / W'

The factor :math:`2^{14}` keeps the translation column and the perspective
row within a few bits of the linear terms, so nine mantissas that share one
exponent keep their precision. With a homogeneous coordinate of 1 the
translation would take the shared exponent and truncate the perspective
terms to zero. The identity is :math:`h_0 = h_4 = h_8`, all others zero,
and a shift of :math:`t` raw units in x is :math:`h_2 = t \cdot h_8 / 2^{14}`.

The integration notes say how the warp engine applies the transform.

Number formats
==============

A hypothesis is nine 18-bit signed mantissas :math:`m_k` and a 6-bit unsigned
exponent :math:`e`, with :math:`h_k = m_k 2^{e}`. Only the ratios of the
:math:`h_k` matter to a projective map, so the exponent records the scale and
the scorer ignores it.

Normalization to B-bit mantissas is used throughout. For signed integers
:math:`v_0 \ldots v_{n-1}`, let :math:`L` be the bit length of the largest
magnitude (0 when all are zero) and :math:`s = \max(0, L - (B - 1))`. Then
:math:`m_k = \mathrm{sign}(v_k) \lfloor |v_k| / 2^s \rfloor`, which truncates
toward zero, and every :math:`|m_k| < 2^{B-1}`.

.. list-table:: Hypothesis word (hypothesis RAM, 256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 18k+17 to 18k, k = 0 to 8
     - mantissa :math:`m_k`
   * - 167 to 162
     - exponent
   * - 168
     - degenerate flag
   * - 255 to 169
     - zero

.. list-table:: Match word (match RAM, 64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63 to 48
     - x of the current-frame feature (query), raw
   * - 47 to 32
     - y of the current-frame feature, raw
   * - 31 to 16
     - x of the previous-frame feature (best reference), raw
   * - 15 to 0
     - y of the previous-frame feature, raw

In the geometry units the previous-frame position is the source
:math:`(x, y)` and the current-frame position the destination
:math:`(u, v)`, both centred.

The transform word of 256 bits is specified in the interface specification.
Its mantissas are 24 bits wide with a signed 8-bit exponent.

Hamming array
=============

.. include:: units/hamming.rst

Generator
=========

.. include:: units/generator.rst

Scorer
======

.. include:: units/scorer.rst

Refit
=====

.. include:: units/refit.rst

Frame control and ports
=======================

.. include:: units/control.rst

Clocks and resets
=================

``core_clk`` (842 ps) and ``apb_clk`` (10 ns) are asynchronous. The only
crossings are the APB request and acknowledge with their held data, and the
resets.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - structure
   * - APB request
     - ``apb_clk``
     - ``core_clk``
     - 3-flop synchronizer; address, write data and strobes held stable
   * - APB acknowledge
     - ``core_clk``
     - ``apb_clk``
     - 2-flop synchronizer; read data and error held stable
   * - ``core_rst_n``
     - pin
     - ``core_clk``, ``apb_clk``
     - reset synchronizer in each domain
   * - ``apb_rst_n``
     - pin
     - ``apb_clk``
     - reset synchronizer

Each reset synchronizer asserts its output asynchronously when the pin falls
and releases it on the second rising edge of its clock after the pin rises.
Inside, the synchronized reset drives synchronous resets, because the kit's
scan flop has no asynchronous reset. Datapath registers have no reset. With
``scan_mode`` high the synchronizers are bypassed and the pin drives the reset
directly.

A core reset alone clears the frame state, the schedule and every control
register of the units, and restores the register defaults. The west and east
handshake outputs are low from the moment ``core_rst_n`` falls. An APB access
during a core reset completes at once with ``PSLVERR`` and has no effect. The
core reset is synchronized into ``apb_clk`` for that purpose. Its assertion
there is asynchronous, so even a short pulse is seen, and its release comes
later than in the core domain.

An APB reset alone clears the bridge and leaves the registers and the frame
in process unchanged. A write whose request the core had already sampled
takes effect. ``apb_pready`` is low from the moment ``apb_rst_n`` falls.

Clock gating
------------

Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind the wrapper
``lg_clock_gate``, with the test enable driven by ``scan_en``. There are gates
per lane (query register, reference register, each popcount stage, the
top-two registers), one or more per unit datapath, and one per register
group. With no frame in process only the frame controller, the APB bridge,
the register file and the synchronizers receive a clock.

Every gate that feeds a register with a synchronous reset is forced open
while the synchronized core reset is asserted. The reset is asserted for at
least two edges of an ungated clock, so every such register sees an edge with
its reset active even when the reset arrives at the units at different times.
Without this term a unit whose gate closes in the same edge as the frame
controller resets would keep its state.

No gate or isolation cell is placed in a lane's top-two update loop or in the
reference path from lane to lane.

Clock trees
-----------

Both trees are built by the flow's tree builder from ``BUFx12_ASAP7_75t_L``
buffers, with clock wires estimated on M5 and routed on M4 to M7. Each leaf
buffer serves at most 12 sinks within 20 um, which keeps the gated leaves
under the 60 ps clock slew limit. Every buffer above the clock gates toggles
with no frame in process, so once the tree is built a buffer of the ungated
tree whose net has at most 4 loads within 20 um becomes a BUFx4, and one
with at most 8 loads within 40 um a BUFx6f, unless its output slew then
exceeds 45 ps at SS. The buffers ahead of a register on a port path keep
their size, so that the port registers keep their place against the mean
arrival.

A leaf cluster can still hold a register that placement put far from the
rest of its group, such as the first or last flip-flop of a scan chain,
which sits by its port, or a reset synchronizer by its reset pin, and an
SRAM's clock pin can lie far from the net it joins. After the buffers are
resized, and again after the port registers below have their nets, every
clock pin whose estimated slew at SS exceeds 48 ps gets a BUFx12 halfway
along the wire from its driver, in up to three passes so that the new
buffer's own input is judged too. A pin still over the limit below such a
buffer gets no second one, and no port gate takes the buffer's net as its
tap. The margin below
the 60 ps limit allows for routed wires, which took the ``apb_clk`` reset
synchronizer of run 10 to 198 ps at TT.

The tree builder aims every gated branch at one insertion delay from its
own estimate of the branch's depth, with delay buffers above the gates, and
on run 12's placement the mean arrivals of the 266 gated branches of
``core_clk`` spread from 406 to 499 ps at SS. Once the port registers have
their nets, the branches are balanced on their estimated arrivals at SS
towards the mean of every ``core_clk`` flip-flop, in up to four passes. A
delay buffer of the tree builder is removed where the branch below it then
stays within 12 ps of the mean on average and none of its flip-flops
becomes the earliest. A BUFx12 goes after the driver of the largest branch
whose mean lies more than 23 ps early, unless its latest flip-flop would
become the latest of the clock, and flip-flops more than 22 ps early on a
net of later ones get a BUFx12 of their own. A buffer below a gate toggles
only while its gate is open, and each delay buffer removed above a gate
toggled with no frame in process.

The clock
gates are sinks of the ``core_clk`` tree, and each gated clock net gets a tree
of its own below its gate. The tree builder would put the six SRAMs on a tree
of their own, clocked well ahead of the flip-flops around them. Their clock
pins are therefore taken off the clock net before the tree is built and then
joined to the net of the ungated tree whose arrival lies nearest 40 ps ahead
of the earliest flip-flop that writes the SRAM, within 60 um of its clock
pin. An SRAM needs 50 ps of input hold, which that lead covers in part, and
its reads, the slower side, gain the same time. The port budgets count from
the mean arrival of the built tree, so the constraints are read again after
the tree is built and before timing repair.

A register on a port path must clock near that mean arrival. A clock gate
whose enable comes from a port is such a register, and the tree builder
puts it ahead of its own flip-flops by the depth of the subtree below it
(166 ps for the west port's input gate in run 6). After the tree is built,
the buffers below each such gate are moved above it, and a copy of the gate
(``ICGx8DC_ASAP7_75t_L``) at each leaf drives at most 24 flip-flops within
30 um directly. The west input gate becomes 40 copies and the east data gate
8, all with the enable and test enable of the original. Each copy's clock
pin moves to the ungated net within 60 um, driven by a BUFx12 or the port,
whose arrival puts the copy and its latest flip-flop either side of the
mean. Where every such net is too
early, BUFx2 stages go ahead of the copy's clock pin, one at a time, until it
lies within 15 ps of that target. A single port flip-flop far from the mean
is moved to the clock net whose arrival brings it nearest.

Tree targets
------------

The tree is judged at SS on each sink's arrival midway between its early and
late derated figures, which is the tree's own delay. On a path whose clock
branches part at the root, the tree costs the difference in arrival (the
skew) and 5% of the insertion delay on each side, because the late derate
applies to the launching branch and the early one to the capturing branch.
The specification lets a port register lie 5% of the period from the mean
arrival, so two port registers may already clock 10% of the period (84 ps)
apart. Every path is given that same 84 ps for the tree. A port path spends
42 ps of it on its register's offset and keeps 42 ps for the derate, which
bounds the insertion delay to 421 ps. A register-to-register path at that
insertion delay keeps 42 ps for skew. The setup (25 ps) and hold (8 ps)
uncertainties stay in the constraints for jitter and margin, and the tree
takes no share of them.

.. list-table:: Tree targets at SS, 0.63 V, 100 C
   :header-rows: 1

   * - target
     - ``core_clk``
     - ``apb_clk``
     - from
   * - tree's share of a path
     - 84 ps
     - 84 ps
     - 10% of the ``core_clk`` period, the spread allowed between two port
       registers
   * - port register offset from the mean of its clock
     - 42 ps
     - 500 ps
     - 5% of the clock's period, the specification's limit
   * - insertion delay, latest sink
     - 421 ps
     - 421 ps
     - (84 ps - 42 ps) / (2 x 5%)
   * - skew over all flip-flops
     - 42 ps
     - 42 ps
     - 84 ps - 2 x 5% x 421 ps

The ``apb_clk`` tree is held to the ``core_clk`` figures rather than to
shares of its own 10 ns, because its crossings into ``core_clk`` are bounded
to one ``core_clk`` period with clock latency ignored, so its spread is taken
out of ``core_clk`` time. The SRAMs are clocked ahead of their flip-flops on
purpose, so they count for insertion delay and not for skew. The clock gates
are not sinks, but a gate whose enable comes from a port counts as a port
register.

At these targets the east output, the tightest port, leaves 312 ps from the
launching edge to the pin (842 ps less 421 ps outside, 25 ps uncertainty,
42 ps offset and 42 ps derate), and the west and south inputs leave 396 ps
from the pin to the capturing register. On hold the same skew and derate add
to the 8 ps uncertainty, and hold repair covers them with buffers. Every
figure of the tree is smaller at FF, so the targets at SS bound hold as well.

``make clock-report`` measures the tree in ``4_cts.odb`` with parasitics
estimated from placement, or any database named by ``CLOCK_ODB`` with the
SPEF beside it, and fails when a figure exceeds its target, when a clock
reaches no flip-flop or when an arrival cannot be read. The case
``tests/cases/clock/root_register.tcl`` moves one west input register onto
the clock port's own net, and ``make clock-report-case`` must fail on the
``core_clk`` skew and on the west input registers.

Scan
----

Scan replaces every flip-flop but those of the reset synchronizers with
``SDFHx*`` cells, which have only an inverted output, so chains invert. There
are 16 chains, stitched by location after global placement, with the
``apb_clk`` flip-flops on chains of their own. Chains 0 to 14 each take a
strip of the ``core_clk`` flip-flops from west to east, running north on the
strip's west half and south on its east half. Within each half the
flip-flops of one clock net follow each other, so that neighbours on a chain
sit on the same branch of the tree and a shift path needs few hold buffers. The
functional constraints hold ``scan_en`` low, so the flow buffers its net
separately, before the clock tree, for the shift mode's slew and timing. Shift runs at 100 MHz on both
clock ports with ``scan_en`` and ``scan_mode`` high. ``scan_in`` and
``scan_out`` are declared in the RTL, and ``scan_out`` is tied low until the
chains are stitched.

Routing ECO
-----------

The last setup, hold, slew and port-buffer misses are repaired on the routed
database by ``flow/eco.tcl`` (``make eco``, which ``make finish`` runs
first). It times both corners from the detailed router's database
extracted in a session of its own (``flow/eco_extract.tcl``), with the
functional constraints read again so that the port budgets follow the
routed tree. The extraction is kept out of the ECO's own session because
``extract_parasitics`` drops the router's patches from the database it
reads, and the ECO writes its database out before its final extraction for
the same reason. The repair comes in two steps.

A port register's gate can come out of the clock tree step behind a
far-sink buffer of its own, when its copy was tapped on a net far from it
(section "Clock trees"). In run 18 three west-port gates ended so, and their
``y_q`` and ``eof_q`` flops clocked 57.6 ps after the mean at SS, beyond the
42.1 ps port window. The ECO therefore first takes every port register
whose late arrival lies more than 30 ps after the mean, where its gate is
driven by a buffer of its own, and gives the buffer and the gate SLVT. A
gate whose registers are still more than 30 ps late then has that buffer
tapped one level up the tree. The registers are timed again after the
move, and the move is undone unless it brings them nearer the mean,
because a buffer that skips a delay buffer of the tree step can overshoot
the window on the early side.

The first repair step changes no wire. In this kit the SLVT, LVT and RVT versions of a
cell have the same outline and pin shapes (all 450 pairs in the three
libraries compare equal by the ECO's own footprint test), so a Vt swap
leaves every routed wire connected as it was. The driver of each pin over
its slew limit takes SLVT; each setup path takes a faster Vt on its slowest
cell, for up to twenty passes; and each hold path takes a slower Vt on one
cell (the launching flop among them) that has 30 ps of setup slack to
spare, for up to ten passes. The swaps are made outside the incremental
global route, since inside it a swapped cell's nets are routed again
globally at its end and lose their detailed wires, and the ECO sends any
net that has lost its wire to the router.

Only what is left after that goes to the second step, and so does a port
that meets anything but a buffer: it gets one (ahead of the swaps, since
design repair stopped on a trial with RSZ-0074 when the buffers came after
them), and design and timing repair run with 3 ps of setup and hold margin
(the ECO times the extraction that sign-off reads, and the flow's own
margins made run 18's ECO add 476 cells for a 4.1 ps hold miss), only new and resized
cells are legalized, and every net whose pins changed or moved is routed
again. Ports that both modes' constraints hold constant (``scan_en`` and
``scan_mode``) switch in no timed mode, for which sign-off asks no port
buffer, and are left as they are: a buffer there would route every net
again. When nothing is left after the first step, the router does not run.

Before the router runs, the ECO removes the clock tree's non-default rules
(double spacing) from the 477 root nets of the tree. On a routed database
the router took these nets up again and could not meet double spacing at
their M1 and M2 pin access beside the rails. Run 18's ECO routes kept
thousands of spacing markers at these nets and stopped on pins without an
access point. The
wires already keep the rule, and sign-off's DRC checks the kit's own
spacing. With the rules removed, run 19's first pass routed its 48 changed
nets clean in four iterations and 16 min.

The ECO runs twice. The first pass times its new nets on placement
estimates until they are routed, and the second pass repairs what the
first pass's own extraction shows (run 19: one SRAM data input 2.8 ps short
of hold at FF after the first pass). With nothing left the second pass
changes no cell and only extracts again. Its result, ``5_4_eco.odb``,
replaces ``5_route.odb`` for the finish stage.

Floorplan and budgets
=====================

.. include:: units/floorplan.rst
