=====================================
Lucerne-GME integration notes
=====================================

Lucerne-GME is delivered as one flat hard macro on ASAP7, 285.17 x 145.26 um.
Its feature extractor abuts it on the west side, the warp engine receives the
transform across a channel on the east side, APB reaches it from the north,
and clocks, resets and scan enter from the south. The pins, budgets and
floorplan are derived in the design specification, section "Floorplan and
budgets". These notes give what the chip integration must provide and may
assume. Figures that come from a run name it. Release 1.1's views were made
by run 22, and run 23, the release database, rebuilt them equal and
repeated every figure of run 22 that these notes give. Figures of earlier
runs say so.

Pins and budgets
================

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - clock
     - input and output delay
     - output load
   * - west
     - ``desc_*``
     - 292
     - M6
     - ``core_clk``
     - 337 ps
     - 4 fF
   * - east
     - ``xfm_*``
     - 67
     - M4
     - ``core_clk``
     - 421 ps
     - 20 fF
   * - north
     - ``apb_*`` (APB4 completer)
     - 88
     - M5
     - ``apb_clk``
     - 4.5 ns
     - 10 fF
   * - south
     - ``scan_in[0:14]``, ``scan_out[0:14]``, ``scan_en``, ``scan_mode``
     - 32
     - M5
     - ``core_clk``
     - 337 ps
     - 10 fF
   * - south
     - ``scan_in[15]``, ``scan_out[15]``
     - 2
     - M5
     - ``apb_clk``
     - 4.0 ns
     - 10 fF
   * - south
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``
     - 4
     - M5
     -
     -
     -

The delays are the largest that the top may take outside the block, counted
from the mean clock arrival at the block's registers, and the least is 0. The
block is closed with every input driven by a ``BUFx4_ASAP7_75t_R``. In the
shift mode every port has 4.0 ns (APB 4.5 ns) against the 10 ns clocks. The
resets have no input delay. Their assertion is bounded instead, to one
``core_clk`` period into the ``core_clk`` registers and to one ``apb_clk``
period into the ``apb_clk`` registers.

Each pin is one minimum wire wide (0.032 um on M6, 0.024 um on M4 and M5),
centred on a routing track, and reaches 0.2 um into the block from the die
edge. The west pins are spread over the whole west edge, because that port
abuts the feature extractor. ``desc_ready`` lies 15.31 um above the
south-west corner, beside the rows south of ``u_desc_bank0``, where its
buffer stands at the pin (release 1.0 has it at 72.38 um, in front of the
bank). The east pins are centred on the east edge, the
north pins lie over the logic east of the hypothesis RAM, and the south pins
are centred on the south edge with the clocks in the middle. Signals of the
block use M2 to M7.

Views
=====

``make views`` builds every view from the final database into
``build/views``, and ``make views WORK=DIR`` does so from the flow results in
another work area. The LEF and the four timing models are also committed in
``views/``, as generated files whose first line names the make target and the
commit whose RTL, constraints and flow made the database. The whole sign-off run writes them again and checks
that the committed ones equal them. GDS, netlist and SPEF are built and never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
     - committed
   * - layout
     - ``lucerne_gme.gds``
     - the flow's GDS merge (``6_final.gds``)
     - no
   * - abstract
     - ``lucerne_gme.lef``
     - ``write_abstract_lef``
     - yes
   * - timing at SS, 0.63 V, 100 C
     - ``lucerne_gme_ss.lib``
     - ``write_timing_model``
     - yes
   * - timing at FF, 0.77 V, 0 C
     - ``lucerne_gme_ff.lib``
     - ``write_timing_model``
     - yes
   * - minimum timing at SS, for hold
     - ``lucerne_gme_ss_min.lib``
     - the SS model with each output's earliest path
     - yes
   * - minimum timing at FF, for hold
     - ``lucerne_gme_ff_min.lib``
     - the FF model with each output's earliest path
     - yes
   * - netlist
     - ``lucerne_gme.v``
     - the flow (``6_final.v``)
     - no
   * - parasitics
     - ``lucerne_gme.spef``
     - OpenRCX in the flow's final report (``6_final.spef``)
     - no
   * - constraints
     - ``lucerne_gme_func.sdc``, ``lucerne_gme_shift.sdc``
     - copies of the block's mode constraints
     - as constraints

The LEF is used to floorplan and route the top. The block obstructs every
layer from M1 to M9 over its whole area, so nothing of the top is routed
across it. The signal pins are on their edges as above. ``VDD`` and ``VSS``
are the block's M9 straps from the south edge to the north edge, with short
M8 pin shapes where the M8 straps meet the west and east edges.

The timing models are used to time the top at the slow and the fast corner.
Each was written in a session of its own with only its corner's libraries
loaded, on the final database with its extracted parasitics and the functional
constraints. The constraints were read without their input drivers and output
loads, which the top sets for itself, because a driver on the clock port would
count into every arc. The arcs hold the block's own clock insertion delay
from the clock pin. They carry no derate and no clock uncertainty, so the top
applies its own to them as to any cell. A clock-to-output arc of the model is
the latest path to the port at that corner, and the same arc of the minimum
model is the earliest (Earliest clock to output). The top reads the model for
the latest arrivals and the minimum model for the earliest
(``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). ``scan_en`` and
``scan_mode`` have no arcs, since the functional mode holds them low, and
neither have the APB inputs that the block does not read (``apb_penable``,
``apb_paddr[1:0]``, ``apb_pprot``). The resets have setup arcs only, for
their rising edge.

.. list-table:: Mean clock arrival at the flip-flops from an ideal edge at the pin, run 22 at SS (``make clock-report-final``)
   :header-rows: 1

   * - clock
     - SS
   * - ``core_clk``
     - 391.2 ps
   * - ``apb_clk``
     - 258.5 ps

The FF figures were not measured on run 22. Run 8 read 225 ps for
``core_clk`` and 80 ps for ``apb_clk`` at FF.

The netlist and SPEF serve flat timing of the chip. ASAP7 has one set of
extraction rules, so one SPEF serves every corner, as it does in sign-off. The
SDC files source the sign-off command's ``sdc.tcl``, which places each port
delay at the mean clock arrival of the layout it is read with.

View check
----------

``make views-check`` compares the LEF's pins with the floorplan's pin table
(name, edge, layer, track and size) and the supply pins with the grid. It
then times every port through each model and through the final database at
that corner, one corner a session, with the clocks, case analysis and output
loads of the functional constraints and no derate or uncertainty. For each
clock that times a port on either side it takes the setup and hold arcs of an
input, and the latest clock-to-output arc of an output from the model and the
earliest from the minimum model, for the rising and the falling port. Each arc must be in both and agree within 3 ps
or 1%, whichever is more. An arc that only one side has, or a port that
neither times, fails unless it is listed below. The database session takes
about 15 minutes a corner, and ``make -j2`` runs the two corners side by
side.

An input arc is the database's own path and agrees to the rounding of the
figures (0.01 ps). An output arc takes the load beyond the pin from its
driver's own table, so it leaves out the resistance of the wire between the
driver and the pin, which with the port buffer beside its pin costs under
3 ps at these loads. ``make views-check-case`` must fail on four edited
models: one without the setup arc of ``xfm_ready`` at SS, one without the
clock-to-output arcs of ``xfm_last`` at FF, one whose ``desc_ready`` is
10 ps late at FF, and a minimum model whose ``desc_ready`` is 10 ps late at
FF.

.. list-table:: Arcs that the models leave out
   :header-rows: 1

   * - ports
     - arcs
     - reason
   * - ``apb_paddr[1:0]``, ``apb_pprot``, ``apb_penable``
     - all
     - not read by the block (word addresses, ``PPROT`` ignored, a transfer
       starts on ``PSEL``)
   * - ``scan_en``, ``scan_mode``
     - all
     - held low by the functional constraints, and shift is not modelled
   * - ``core_rst_n``, ``apb_rst_n``
     - hold of the rising edge
     - the constraints give the resets no hold relationship
   * - ``core_rst_n``, ``apb_rst_n``
     - falling edge
     - assertion reaches the logic only through the synchronizers'
       asynchronous clear, and the timer does not time through clear and
       preset arcs, so the database has no check on it either

.. list-table:: Model against database, run 22's final database (model minus database, ps)
   :header-rows: 1

   * - ports
     - arcs compared at each corner
     - SS
     - FF
   * - ``desc_*`` inputs, ``xfm_ready``
     - setup and hold, 1,168
     - -0.01 to +0.01
     - 0.00 to +0.01
   * - ``apb_*`` inputs
     - setup and hold, 192
     - -0.01 to 0.00
     - -0.01 to +0.01
   * - ``scan_in``
     - setup and hold, 64
     - 0.00
     - 0.00
   * - ``core_rst_n``, ``apb_rst_n``
     - setup of the rising edge, 3
     - -0.01 to 0.00
     - 0.00
   * - ``desc_ready``
     - latest clock to output, 2
     - -0.36
     - -0.38
   * - ``desc_ready``
     - earliest clock to output, 2
     - -0.35 to -0.34
     - -0.37
   * - ``xfm_data``
     - latest clock to output, 128
     - -1.56 to -0.95
     - -1.54 to -0.98
   * - ``xfm_data``
     - earliest clock to output, 128
     - -1.50 to -0.83
     - -1.53 to -0.96
   * - ``xfm_last``
     - latest clock to output, 2
     - -1.28 to -1.22
     - -1.26 to -1.23
   * - ``xfm_last``
     - earliest clock to output, 2
     - -1.17 to -1.11
     - -1.24 to -1.19
   * - ``xfm_valid``
     - latest clock to output, 2
     - -1.15 to -1.13
     - -1.17 to -1.14
   * - ``xfm_valid``
     - earliest clock to output, 2
     - -0.99 to -0.79
     - -1.13 to -1.03
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - latest clock to output, 68
     - -0.81 to -0.61
     - -0.82 to -0.62
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - earliest clock to output, 68
     - -0.76 to -0.53
     - -0.81 to -0.61
   * - ``scan_out``
     - latest clock to output, 32
     - -0.91 to -0.66
     - -0.93 to -0.70
   * - ``scan_out``
     - earliest clock to output, 32
     - -0.84 to -0.64
     - -0.91 to -0.69

Every one of the 1,895 arcs compared at each corner lies within the
tolerance, and the check passes (run 22, ``make views-check``). With every
output's buffer fixed beside its pin, the clock-to-output arcs of both
models are at most 1.56 ps early at SS and 1.54 ps at FF.

Earliest clock to output
------------------------

``write_timing_model`` writes one clock-to-output arc for each output and
edge, the latest path. Where an output has paths of different lengths, the
earliest is shorter, so each model has a minimum model beside it whose
clock-to-output tables are moved by the earliest arrival less the latest.
Both arrivals are measured at the output pin in the session that writes the
model, under the same conditions (``scripts/views/timing_model.tcl``,
``scripts/views/earliest_arcs.py``). The setup and hold arcs of the inputs
are the same in both. The four gated handshake outputs differ most, because
their latest path starts at the core reset synchronizer and passes the reset
gate, while the earliest starts at the handshake register itself.

.. list-table:: Latest and earliest clock to output, run 22's final database (ps, the edge with the larger difference)
   :header-rows: 1

   * - output
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - ``desc_ready``
     - 716.2
     - 571.4
     - 442.9
     - 349.9
   * - ``xfm_valid``
     - 642.3
     - 557.9
     - 383.5
     - 326.0
   * - ``apb_pready``
     - 665.9
     - 383.5
     - 409.8
     - 226.0
   * - ``apb_pslverr``
     - 630.0
     - 347.1
     - 382.3
     - 210.8
   * - ``xfm_last``
     - 588.3
     - 561.4
     - 342.0
     - 327.7

On every other output the earliest path is 16 to 28 ps shorter than the latest
at SS and 9 to 15 ps at FF. The view check compares each earliest arc of the
minimum models with the database's earliest path.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - pin
   * - ``core_clk``
     - 842 ps (1,188 MHz)
     - 10 ns
     - south, middle of the edge
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - south, beside ``core_clk``

The two clocks are asynchronous to each other in both modes. They may have
any phase and ratio, ``core_clk`` at most 1,188 MHz and ``apb_clk`` at most
100 MHz, and ``apb_clk`` may stop while no APB transfer is in flight. The block builds
its own clock trees, and the timing models hold their insertion delay, so the
top clocks the block's pins as it clocks a cell's and needs no latency
setting of its own for the block. The clock sources must meet the
uncertainties of the specification (25 ps setup, 8 ps hold).

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low. Each may be asserted at any
time, independently of the clocks, and takes effect without a clock edge. Its
release is synchronized inside the block, on the second rising edge of the
domain's clock after the pin rises, so the release may also come at any time.
Each reset must be held low for at least two edges of its clock, because the
units see the reset only on a clock edge. The assertion of ``core_rst_n``
reaches every ``core_clk`` register within one ``core_clk`` period, and that
of either reset reaches the ``apb_clk`` registers within one ``apb_clk``
period.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``core_rst_n``
     - The frame in reception, the frame in process and a transform in
       transfer are abandoned, and no transform is sent for them. Every
       register returns to its reset value, and the next frame has no
       previous frame. ``desc_ready`` and ``xfm_valid`` are low from the
       moment the pin falls. An APB access completes at once with
       ``PSLVERR`` and no effect until the second ``apb_clk`` edge after the
       pin rises.
   * - ``apb_rst_n``
     - Only the APB bridge is reset. The registers and the frames are
       unchanged, and the transform is sent at its usual time.
       ``apb_pready`` is low from the moment the pin falls.

The interface specification, sections "Resets" and "Meeting requests", gives
the outcome of a transfer that a reset cuts off and of the first access after
each reset. With ``scan_mode`` high the synchronizers are bypassed and the
pins drive the synchronous resets directly, so the tester controls them as
data.

Scan
====

Every flip-flop except the six of the three reset synchronizers is a scan
flop (``SDFHx*``). They form 16 chains, stitched by location after global
placement. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``scan_mode`` high, and each chain shifts from ``scan_in[k]`` to
``scan_out[k]``. The scan flop has only an inverted output, so each stage
inverts, and a chain of odd length delivers its input inverted. ``scan_en``
also drives the test enable of every clock gate, so all gates are open during
shift. No chain ends on the first stage of a synchronizer. In functional mode
``scan_en`` and ``scan_mode`` must be held low.

.. list-table:: Chains of run 22's final netlist, as traced by ``make scan-shift``
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - inverting
   * - 0, 5 and 10
     - ``core_clk``
     - 1,077
     - yes
   * - 1 to 4, 6 to 9, 11 to 14
     - ``core_clk``
     - 1,078
     - no
   * - 15
     - ``apb_clk``
     - 84
     - no

The chains hold 16,251 flip-flops, and a full load takes 1,078 shift cycles.
The lengths depend on the placement and change with every run.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
supply pins are the M9 straps of its grid, which run from the south edge to
the north edge. No supply shape of the block is above M9.

The static IR drop of the block is analyzed with the supply fed only at
assumed bump sites on the M9 straps, never along the whole strap, because a
strap fed everywhere shows almost no drop. The sites form one regular grid
of each supply, 43.2 um apart in x and in y, each site on a strap of its
own supply. The ``VSS`` grid is offset from the ``VDD`` grid by 17.6 um in x
and 21.6 um in y, so the least distance between sites of opposite supplies
is 27.9 um. No site belongs to a macro. The chip's bump map must place a
bump of each supply over these sites or closer together. The block is one
flat level, so the whole drop budget of the specification, 3% of the supply
in each rail, is the block's own, from the bump sites to the cell pins. The
chip must hold the nominal supply at the bumps, and any drop above them
comes on top of the block's.

.. list-table:: Bump sites (die 285.17 x 145.26 um, coordinates from its lower left corner)
   :header-rows: 1

   * - supply
     - x (um), strap centres
     - y (um)
   * - ``VDD``
     - 9.16, 52.36, 95.56, 138.76, 181.96, 225.16, 268.36
     - 10.0, 53.2, 96.4, 139.6
   * - ``VSS``
     - 26.76, 69.96, 113.16, 156.36, 199.56, 242.76
     - 31.6, 74.8, 118.0

Every x and y of a row of the table combine, so there are 28 ``VDD`` and 18
``VSS`` sites. The sites follow the straps when the grid or the floorplan
changes. The table and the sign-off configuration's sources are written by
``scripts/bump_sites.py`` from the floorplan database.

Each SRAM is joined to the grid by straps of its own on M5 to M7 under the
core grid's M8, which runs on over the macro (floorplan, Layers and power
grid). On run 22's final database, sign-off's ir check reads 1.48% on
``VDD`` (10.4 mV) and 1.20% on ``VSS`` (8.4 mV) from these sites alone. Release 1.0's
grid, whose M8 stopped at every SRAM, needed six more sites over the SRAMs
and read 12.9% on ``VSS`` without them.

.. list-table:: Power of run 22's final netlist at TT with extracted parasitics
   :header-rows: 1

   * - window of the workload run
     - standard cells
     - share of full load
   * - idle (clocks running, no frame)
     - 2.926 mW
     - 14.3%
   * - half the lanes loaded
     - 11.890 mW
     - 57.9%
   * - full load (all lanes scanning)
     - 20.536 mW
     - 100%

The standard-cell figures come from ``make power-ratios`` with the activity
of the gate-level workload run. The SRAMs add the specification's estimates
of 6 mW per 256x256, 3 mW per 64x256, 2 mW per 256x64 and 1.5 mW per 256x32,
20 mW for the six. Sign-off's power check puts run 22's whole workload run
at 46.35 mW at TT, of which 39.98 mW is the SRAMs as their Liberty views and
those estimates give it. Every figure that includes the SRAMs is an
estimate, because their views are typical only and their power is assumed.

Warp engine
===========

The east port presents each transform as four 64-bit beats, the first exactly
65,536 ``core_clk`` cycles after the frame's end beat, whatever the frame
held. Its output delay budget is 421 ps against ``core_clk``, which leaves
half the period for the channel and the warp engine's input register. The bit
layout of the 256-bit transform word is given in the interface
specification.

The transform maps a position of the previous frame to the matching position
of the current frame. Positions are in raw Q12.4 units (1/16 pixel), taken
relative to the centre registers ``CENTRE_X`` and ``CENTRE_Y`` that were in
force at the frame's end beat. For a previous-frame position (X, Y) in raw
units:

.. math::

   x = X - C_x, \quad y = Y - C_y

.. math::

   X' = h_0 x + h_1 y + 2^{14} h_2, \quad
   Y' = h_3 x + h_4 y + 2^{14} h_5, \quad
   W' = h_6 x + h_7 y + 2^{14} h_8

.. math::

   U = C_x + 2^{14} X' / W', \qquad V = C_y + 2^{14} Y' / W'

with :math:`h_k = m_k 2^{e}` from the 24-bit mantissas :math:`m_k` and the
shared exponent :math:`e`. The exponent cancels in both quotients, so a warp
engine that only applies the map can use the mantissas directly. Integer
evaluation needs 24 x 17-bit products and 2^14 x 24-bit terms, about 44 bits
before the division. A warp engine that resamples the current frame onto the
previous frame's grid needs the inverse map, which is the adjugate of the
3 x 3 matrix in the same units.

.. list-table:: Transform status
   :header-rows: 1

   * - status
     - meaning
     - suggested use
   * - 0, estimate
     - least-squares refit over the inliers of the best hypothesis
     - apply
   * - 1, fallback
     - the best hypothesis itself, because the refit had fewer than four
       inliers or a singular system
     - apply, or smooth with the previous frames
   * - 2, no estimate
     - identity; no previous frame, no matches, or every hypothesis
       degenerate
     - keep the previous correction

The word also carries the inlier count of the chosen hypothesis and the
frame number, which the warp engine can use to weight or discard an estimate.

Limits of what was checked
==========================

The views are those of run 22, and run 23, a whole ``make signoff`` of the
same RTL, constraints and flow from a clean checkout, rebuilt them equal.
On run 23's database the whole sign-off run gives SIGNOFF PASS (record
"Release 1.1 sign-off (run 23)"). What reaches the
chip integration: the clock tree exceeds the specification's skew and
insertion targets (``core_clk`` 73.4 ps and 434.6 ps), while every port
register group lies within the 42.1 ps window; ``scan_en`` and
``scan_mode`` have no port buffer, because both modes' constraints hold
them constant.

The SRAMs have only typical Liberty views, and the same view stands in at SS
and FF. The block's constraints derate their clock-to-output arcs and their
setup and hold checks by 10%, so the checks are timed at 55 ps, but every
arc of the models that passes through an SRAM, and every power figure above
that includes one, is an estimate. Their power in the sign-off run is that
of their typical Liberty views (3.3 mW each, whatever the size) with the
specification's assumed figure added to it, so 40 mW for the six. The platform has no layout for the SRAMs, so they stand in the GDS as
their LEF outlines, and neither DRC nor LVS has seen their contents. The chip
GDS must take their layout from the memory supplier.

``make sram-margin`` gives the room that the SRAM timing leaves for the
memory supplier's real views. On the final database and SPEF with the
functional constraints, it times the worst path launched by each SRAM (from
its clock pin through ``rd_out``) and the worst path captured at its address,
data and enable inputs, setup at SS and hold at FF in a session for each
corner. It then changes the derate of that SRAM instance alone and times
again, bisecting to 0.01, until the path fails. For setup the late derate
rises from 1.0 to 3.0 on the SRAM's cell delays and setup check. For hold the
early derate falls from 1.0 to 0.3 on its cell delays. OpenSTA scales a hold
check by the early derate, so lowering it only shortens the hold time, and
the captured hold paths are measured by raising the hold check instead. Each
factor is against the view's own figures, so the constraints stand at 1.10 on
the checks and on the late delays, and at 0.90 on the early delays. The
figures rest on the typical-only views, so they are estimates.

.. list-table:: SRAM paths of run 22: worst slack and the SRAM derate at which the path first fails
   :header-rows: 1

   * - SRAM
     - setup at SS, launched
     - setup at SS, captured
     - hold at FF, launched
     - hold at FF, captured, hold check raised
   * - ``u_desc_bank0``
     - 453.3 ps, none to 3.0
     - 210.8 ps, none to 3.0
     - 145.8 ps, none to 0.3
     - 8.3 ps, 1.27
   * - ``u_desc_bank1``
     - 445.8 ps, none to 3.0
     - 229.3 ps, none to 3.0
     - 127.7 ps, 0.31
     - 23.4 ps, 1.57
   * - ``u_coord_bank0``
     - 478.6 ps, none to 3.0
     - 285.8 ps, none to 3.0
     - 161.8 ps, none to 0.3
     - 8.4 ps, 1.27
   * - ``u_coord_bank1``
     - 505.0 ps, none to 3.0
     - 258.1 ps, none to 3.0
     - 171.5 ps, none to 0.3
     - 4.4 ps, 1.19
   * - ``u_match_ram``
     - 458.3 ps, none to 3.0
     - 47.2 ps, 2.05
     - 162.0 ps, none to 0.3
     - 8.7 ps, 1.28
   * - ``u_hyp_ram``
     - 403.0 ps, 2.95
     - 135.3 ps, none to 3.0
     - 145.8 ps, none to 0.3
     - 3.3 ps, 1.17

Every setup path passes with the SRAM delays and setup times well beyond 1.4
times the view's, the ratio of the kit's standard cells from TT to SS
(``BUFx4_ASAP7_75t_R`` at its smallest load, 23.8 and 33.5 ps). Hold is the
narrow side. With the constraints' 10% on the hold check the captured paths
keep 3.3 to 23.4 ps, and they fail once the hold time at FF exceeds the
view's 50 ps by 17% at ``u_hyp_ram``, 19% at ``u_coord_bank1``, 27% and
28% at ``u_desc_bank0``, ``u_coord_bank0`` and ``u_match_ram``, and 57% at
``u_desc_bank1``. A supplier's FF view with more than 58 ps of input hold
therefore needs hold repair of the block against that view. The launched
hold path of ``u_desc_bank1`` fails only when its clock-to-output delay
falls to a third of the view's.

The view check covers every arc of the models at both corners and the pins
of the LEF, not its obstructions. It does not cover the assertion of the
resets, because the timer does not follow the synchronizers' asynchronous
clear. The timing models are of the functional mode only. Shift is timed at
the block with its own constraints and is not modelled.
