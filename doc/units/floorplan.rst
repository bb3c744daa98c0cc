The block is a rectangle of about 2:1 with its long side from west to east,
in the order of the data flow. The script ``flow/floorplan.py`` reads the
synthesized area of every unit, derives the sizes below, and writes the Tcl
that places the macros and pins. The macros are found by their master and by
the name of the ``lg_sram`` instance that holds them. The figures in this
section are those of the first synthesis at ``LANES`` = 8 and move with the
synthesized area.

Core size
---------

The core is sized for 53% utilization of standard cells and macros together.
With standard-cell area A\ :sub:`c` and macro area A\ :sub:`m`, the core area
is (A\ :sub:`c` + A\ :sub:`m`) / 0.53, the height is the square root of half of
it, rounded up to a whole number of row pairs (0.54 um), and the width is the
rest, rounded up to the site width (0.054 um). The height is never less than
the descriptor bank plus 14 um above and below it (112 um). A margin of
2.16 um separates the core from the die edge, where the pins lie.

.. list-table:: Core size at the first synthesis
   :header-rows: 1

   * - quantity
     - value
   * - standard-cell area A\ :sub:`c`
     - 13,391 um\ :sup:`2`
   * - macro area A\ :sub:`m` (from the LEF outlines)
     - 8,547 um\ :sup:`2`
   * - core area
     - 41,391 um\ :sup:`2`
   * - core height x width
     - 144.18 x 287.12 um
   * - die
     - 148.50 x 291.44 um

Columns
-------

The macros stand in columns from west to east. Each column's position
follows from the one west of it, so the whole east part moves when the lane
channel grows.

.. list-table:: Columns, from the west edge of the core
   :header-rows: 1

   * - x (um)
     - content
     - width rule
   * - 0 to 33.25
     - ``u_desc_bank0``, flush with the west edge, centred vertically, MY
       (pins east), with the west input registers in the 30 um strips above
       and below it
     - macro width
   * - 33.25 to 79.00
     - lane channel with the lanes, bank multiplexers and bank write
       register
     - channel rule below
   * - 79.00 to 112.25
     - ``u_desc_bank1``, centred vertically, R0 (pins west, into the channel)
     - macro width
   * - 112.25 to 128.68
     - match writer column
     - at least one pair of M9 straps between the halos (16.4 um)
   * - 128.68 to 137.04
     - ``u_coord_bank0`` flush with the north edge, ``u_coord_bank1`` flush
       with the south edge, both MY (pins east)
     - macro width
   * - 137.04 to 155.09
     - channel to the RAM column
     - 14 um plus both halos
   * - 155.09 to 188.34
     - ``u_match_ram`` flush with the south edge, ``u_hyp_ram`` flush with the
       north edge, both MY (pins east, toward the generator, scorer and
       refit)
     - macro width
   * - 188.34 to 287.12
     - generator, scorer and refit in data-flow order, APB under its pins,
       east output registers at the east edge
     - the rest of the core

The lane channel holds the densest logic of the block between two 525-pin
macro edges, so its width is computed for 55% local density over the full
core height. Its content is the lane array and the top level's own logic
(bank multiplexers and write register). Scan flops, hold buffers and repair
added 16% to its synthesized area by run 8, and the channel left too small
pushed 15 to 20% of every lane's logic out around bank 1, so the rule takes
1.16 times the synthesized area. At the first synthesis that is
3,626 um\ :sup:`2`, and 3,626 / (0.55 x 144.18) gives 45.7 um before the
growth factor.

The match writer column separates bank 1 from the coordinate banks. Its
rows hold at least one whole pair of M9 straps (10.8 um pitch, 1.8 um strap,
2 um halo on each side), so the column has rail stacks of both supplies of
its own. The rule dates from a grid whose M8 straps stopped at every macro
(release 1.0), where bank 1 and the coordinate banks would otherwise have
divided the grid into a west and an east half.

A coordinate bank is 8.36 um wide, less than the strap pitch. The column
moves east, a site at a time, until one M9 strap of each supply lies over
the pins along their whole width, straight above the bank's own M7 straps
(Layers and power grid).

Keep-outs
---------

Every macro is flush with a core edge or at least 14 um from it, so no short
row is left without a tap cell. Two macros either abut or leave at least
14 um between them. Rows are cut 2 um around every macro, which is also the
halo of the macro power grid.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - placement
   * - west
     - ``desc_*`` (292)
     - M6
     - spread over the whole edge, on M6 because it crosses
       ``u_desc_bank0``, which obstructs M1 to M4 only, with ``desc_ready``
       in the middle of the rows south of the bank
   * - east
     - ``xfm_*`` (67)
     - M4
     - centred, 0.48 um apart
   * - north
     - ``apb_*`` except the clock and reset (88)
     - M5
     - centred over the logic east of ``u_hyp_ram``, 0.48 um apart or closer
       where the edge is short
   * - south
     - clocks, resets, ``scan_*`` (38)
     - M5
     - centred on the middle of the edge, clocks in the middle, outside the
       flush macros

Every pin is one minimum wire wide (0.032 um on M6, 0.024 um on M4 and M5)
and 0.2 um long along its layer's direction, centred on a track. M2 to M7
accept only rectangles, so a pin that is wider than its wire, or that lies
across its layer, makes an L or a T with the wire that enters it, which the
router cannot mend. The floorplan script places the pins and
``flow/pin_shapes.tcl`` gives them that shape before detailed routing.

Port buffers
------------

Every port that switches has a buffer of its own, which
``flow/pre_global_place.tcl`` puts in before global placement. The buffer
of every output is fixed on the free site nearest its pin, and placement and
repair build the path up to it. The timing models take an output's load
from its buffer's own table and leave out the wire between the buffer and
the pin, so that wire is kept short. The output pin of every output buffer
must lie within 4 um (Manhattan distance) of the centre of its port's pin.
A pin in front of ``u_desc_bank0`` has no row beside it, which is why the
only west output, ``desc_ready``, lies beside the rows south of the bank.

.. list-table:: Output buffers at SS
   :header-rows: 1

   * - outputs
     - load
     - buffer
     - buffer delay
     - cost of 4 um of wire
   * - ``xfm_*``
     - 20 fF
     - ``BUFx12f_ASAP7_75t_L``
     - 32 ps
     - 1.0 ps
   * - ``apb_*``, ``scan_out``
     - 10 fF
     - ``BUFx12f_ASAP7_75t_L``
     - 27 ps
     - 0.3 ps
   * - ``desc_ready``
     - 4 fF
     - ``BUFx6f_ASAP7_75t_L``
     - 26 ps
     - 0.4 ps

The east outputs have the least time (421 ps of output delay), and at
20 fF a BUFx12f is the fastest buffer, where the BUFx2 of the flow's own
port buffering takes 76 ps. Below 5 fF a BUFx6f comes within 2 ps of it
with half its input capacitance. The buffer delays are those of the
Liberty tables with a 40 ps input slew. The cost of the wire is the growth of
the delay from the buffer's input to the pin when the buffer is moved from
the pin to 4 um away, timed with placement parasitics on the placed database
of ``runs/port-buffers.rst``. Elmore's estimate from the platform's
signal wire (32.3 ohm and 0.173 fF per um) bounds it at 2.6 ps for 20 fF,
within the view check's tolerance of 3 ps.

Inputs get a ``BUFx2_ASAP7_75t_L`` each, which the placer places. An
input's arc in the timing models is the database's own path, and in run 15
every input path kept at least 174 ps of setup slack at placement, so a
fixed input buffer would gain nothing, and most west pins have no row beside
them. The scan inputs drive nothing before the chains are stitched and get
their buffers then. The clocks and the ports that both modes' constraints
hold constant (``scan_en``, ``scan_mode``) get none. Each port's own net is
dont_touch, so that global placement keeps the buffers when it removes the
synthesis buffers, and nothing is added between a buffer and its pin. The
flow's own port buffering is off (``DONT_BUFFER_PORTS``).

The last stage of ``u_core_reset_sync`` resets the core and gates
``desc_ready`` and ``xfm_valid``, whose pins lie 285 um apart, so it
launches the worst output paths. One synchronizer serves both, so that the
handshakes and the logic behind them leave reset on the same edge. Its two flops
are fixed on the line between the two pins, where each path's length is in
proportion to the time that its output leaves it after the clock edge
(480 ps for ``desc_ready``, 396 ps for ``xfm_valid``). That point lies at
(155.6, 46.4) um, beside the north-west corner of ``u_match_ram`` and among
the generator's registers. The clock tree is rooted at the centroid of its
sinks (182, 71 um in run 15) and is fed from the ``core_clk`` pin through a
chain of delay buffers, so a register beside that pin gets its clock from a
far leaf. In release 1.0 the synchronizer lay there, by the reset pins,
and had the latest ``core_clk`` arrival (455.8 ps at SS). On a tree built on
the placement of ``runs/port-buffers.rst`` it clocks 2.4 ps before the mean.

Layers and power grid
---------------------

Signals use M2 to M7. The supplies use M1 and M2 rails along the rows, M8
straps from west to east and M9 straps from south to north, and via stacks
between them. Outside the SRAMs, M3 to M7 carry only the stacks. Over each
SRAM, the grid adds straps on M5 to M7 that join the SRAM's M4 pins to the
M8 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width, spacing, pitch (um)
   * - M1, M2
     - rails on the row boundaries
     - 0.018, rows of 0.27
   * - M8
     - straps midway between every two rails, VSS and VDD in turn
     - 0.12, 0.15, 0.54
   * - M9
     - straps, block pins on the die edge
     - 1.8, 2.2, 10.8
   * - M5, over each SRAM
     - pairs across the M4 supply bars, about every 4.2 um
     - 0.12, 0.6, 4.18 (256x32) to 4.13 (256x256)
   * - M6, over each SRAM
     - pairs across the M5 straps
     - 0.16, 0.6, 4.32
   * - M7, over each SRAM
     - pairs over the M5 straps
     - 0.16, 0.56, as M5

The grid is sized from the current of the power check's workload: 67 mA on
each supply, of which the six SRAMs draw 57 mA through their M4 pins and
the standard cells 10 mA through the rails. Of the 21 mV allowed (3% of
0.7 V), about 6 mV is given to the M9 and M8 mesh between the bump sites,
4 mV to the rail stacks and rails, 8 mV to the path from an SRAM's pins to
its bump site, and the rest is margin.

Only one M9 strap in four of a supply carries a bump site, so M8 must carry
current between M9 straps. One M8 strap of each supply every 10.8 um, as in
run 8, gives about 54 ohm per square across the straps, and it lost most of
the budget on its own (``runs/power-grid.rst``). An M8 strap in every gap
between two rails gives 1.8 ohm per square for each supply, close to the
2.4 ohm per square of the M9 straps along their length. A strap over a rail
would block the stacks of the other supply's rails beneath it, so the
straps lie midway between rails, 0.055 um from the stack pads. The M9
straps are 1.8 um wide, near the deck's limit of 2 um.

Each rail meets each M9 strap of its supply through a stack one cut wide
(about 100 ohm), whose pads take one track on M3 to M7 every 10.8 um for
each supply. At run 8's densest rows a stack carries under 5 uA. Stacks as
wide as the strap closed 30% of the vertical tracks on M3, M5 and M7, and
the router could not finish among them (run 5, ``runs/first-full-pass.rst``).

An SRAM is the concentrated load. Its supply pins are M4 bars, 0.096 um
wide, that cross the whole macro from west to east every 0.768 um for each
supply, and the macro obstructs M1 to M4 only. The core grid's M8 straps
therefore run on over every SRAM, so the M9 straps over it are held by M8
along their whole length, as they are over the standard cells. Each SRAM's
own grid joins its bars to that M8:

* M5 straps in pairs (one of each supply) across the bars, as many pairs as
  the macro is wide in units of 4.32 um, at least two, centred on the
  macro. No point of a bar is more than about 2.1 um from its strap.
* M6 straps in pairs every 4.32 um across the M5 straps.
* M7 straps over the M5 ones, which meet every M8 strap of their supply
  through a V7 pair.

The M5 to M7 path has few cuts where M5 meets M6, so the M6 pitch is set by
the smallest SRAM's current. The platform's RC figures give a V5 array of
four cuts and a V6 pair about 7 ohm in series. A 256x32 bank (6.9 mA, two
M5 pairs and ten M6 pairs) has 20 such stacks for each supply, about
0.36 ohm, or 2.5 mV. A 256x256 bank (13.3 mA) has eight M5 pairs and about
20 M6 pairs, 160 stacks for each supply and under 1 mV. The M4 bars and the
M7 to M8 cuts add less than 0.5 mV.

The M6 straps are the only supply shapes that cross the signal tracks of the
west traffic over ``u_desc_bank0``. Each 0.16 um strap with its spacing
takes about four of the 64 nm M6 tracks, and 40 straps take about 160 of
the bank's 1,310 M6 tracks (12%). The M5 and M7 straps take about 8% and
14% of the vertical tracks over an SRAM, which carry little traffic.

With the supplies fed at the regular bump sites only (integration notes,
Power), release 1.0's grid, whose M8 stopped at every SRAM halo, dropped
12.9% on ``VSS`` at ``u_coord_bank0``, which then hung on one M9 strap of
each supply. The grid above drops 1.44% on ``VDD`` and 1.20% on ``VSS``
(sign-off's ir check on run 15's routed database with the grid rebuilt).

Logic outside its column
------------------------

The placer puts some logic away from the column of its unit, into the free
strips north and south of the banks. In run 8 these were three groups:

.. list-table::
   :header-rows: 1

   * - place
     - content
     - cells
     - nets that leave the group
   * - north of bank 1 and the channel
     - the scorer's key table (512 flops, 64 clock gates) and its ranking
       and control registers
     - 5,038
     - 28 of 5,441, the longest 124 um
   * - south of bank 1
     - the scorer's inlier mask (256 flops) and the refit's 256-to-1 read
       multiplexer of it
     - 1,077
     - 10, to the refit
   * - around bank 1
     - 15 to 20% of every lane's logic
     - 5,254
     - 410 cross bank 1

The first two groups are self-contained, reach no port or macro pin, and
met setup at SS with at least 26 ps to spare, so they stay where the placer
puts them. Fenced into the east, they would raise that half's density from
52% to 58%. The third group spilled because the channel was sized from the
synthesized area alone, and the channel rule now allows for the growth from
scan and repair (Columns). With the channel at 40.5 um in run 9, 71% of the
lane cells lie in the channel (58% in run 8), 20% in the strips south of
the two banks, which the channel's rows continue, and 9% east of bank 1
(25% in run 8).

Reference word and bank select
------------------------------

The reference word leaves the SRAM pair through the top level's bank
multiplexer. Each data output of the two descriptor banks drives two loads
(one AND2 and one AO21 of the multiplexer), and each multiplexer output
drives lane 0's reference register alone. From there the word passes from
lane to lane through each lane's own reference register, so no bit of it
drives more than one register input across the array. In run 8 no pin of
this path had a slew over 53 ps at SS.

The bank select is the net that fans out. The frame controller's
``current_bank`` register drives the select inputs of the whole
multiplexer, 1,158 pins (574 AO21 and 584 AND2) over the 52 x 12 um column
of multiplexer cells beside bank 0. In run 8 repair built that tree with
leaves of up to 134 loads, which met the limit on estimated wires and
reached 339 ps at SS once routed. Repair now works to a 20% margin on slew
and capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``), so that the tree it
builds keeps that margin for the routed wires.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
     - share of the period
   * - west (``desc_*``)
     - ``core_clk``
     - 337 ps
     - 40% of 842 ps
   * - east (``xfm_*``), across a channel
     - ``core_clk``
     - 421 ps
     - 50% of 842 ps
   * - APB
     - ``apb_clk``
     - 4.5 ns
     - 45% of 10 ns
   * - south (``scan_*``)
     - ``core_clk``, ``apb_clk`` for chain 15
     - 337 ps, 4.0 ns
     - 40%
   * - every port in shift
     - 10 ns clocks
     - 4.0 ns (APB 4.5 ns)
     - 40%

The minimum delay of every port is 0. Input ports are driven by a
``BUFx4_ASAP7_75t_R``, and the outputs carry 4 fF (west), 20 fF (east) and
10 fF (APB and scan). The resets have no input delay. Their assertion is
bounded instead, to one ``core_clk`` period into the ``core_clk`` registers
and to one ``apb_clk`` period into the ``apb_clk`` registers. The APB bridge
crossings are bounded to one ``core_clk`` period in both directions.

Setup budget
------------

.. list-table:: A register-to-register path at SS, 0.63 V, 100 C
   :header-rows: 1

   * - item
     - ps
   * - period
     - 842
   * - setup uncertainty
     - -25
   * - 5% late derate on a path of about 780 ps
     - -37
   * - scan flop clock to output and setup
     - about -80
   * - logic and wire
     - about 700

About 700 ps of logic and wire is 20 to 25 gate levels at SS. A path that
starts at an SRAM begins with 218 ps of clock to output, derated by 10% to
240 ps, and one that ends at an SRAM needs 55 ps of setup, so those paths get
one register stage on each side of the macro. These SRAM figures rest on a
typical-only Liberty view and are estimates.

Setup is repaired twice before routing. After detailed placement the flow
sizes cells and swaps their Vt with ideal clocks and no margin
(``flow/post_detail_place.tcl``), because at synthesis sizes the scorer's
projector leaves placement about 60 ps short (run 17), beyond the budget of
about 5% of the period. After the clock tree it repairs again with a 15 ps
margin, which covers the loss from global route to the routed database.

Checks
------

After every placement, ``scripts/check_floorplan.py`` holds the placed design
and the flow settings to the rules of this section (utilization, outline,
macro orientation and keep-outs, channel width, pin edges, layers and scan
chains), and ``scripts/check_place.tcl`` fails on an unconstrained endpoint, a
constraint that matches nothing, a macro that is not legally placed or a
supply that is not connected. The case ``tests/cases/floorplan/crossed_bank.json``
moves and turns a bank, lifts the match RAM off its edge, moves a west pin to
the north and raises the top routing layer, and the floorplan check must fail
on it. The floorplan check also holds every output buffer to its pin (Port
buffers), and must fail on ``tests/cases/floorplan/far_output_buffer.json``,
which moves the buffer of ``xfm_valid`` 20 um from its pin and unfixes it.

``make utilization`` measures standard cells and macros over the core twice.
At the start it takes the synthesized cell area with the core of
``2_floorplan.odb`` and must lie within 1.5 points of 53%. At the end it takes
the placed cells of ``6_final.odb`` with taps and without fill, and must not
exceed 75%, because detailed routing of this block is not expected to be clean
above that density. ``make slvt-share`` counts the SLVT cells (masters ending
in ``_SL``) among the standard cells of the final database, fill and taps left
out, against the specification's 32%. Their cases,
``tests/cases/utilization/wide_core.json`` (a core 310 um wide) and
``tests/cases/slvt/slvt_heavy.txt`` (4 SLVT cells in 9), must fail under
``make utilization-case`` and ``make slvt-share-case``.
