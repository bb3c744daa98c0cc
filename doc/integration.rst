=====================================
Lucerne-GME integration notes
=====================================

Lucerne-GME is delivered as one flat hard macro on ASAP7. Its feature
extractor abuts it on the west side, the warp engine receives the transform
across a channel on the east side, APB reaches it from the north, and clocks,
resets and scan enter from the south. The pins, budgets and floorplan are
derived in the design specification, section "Floorplan and budgets". These
notes give what the chip integration must provide and may assume.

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

The two clocks are asynchronous to each other in both modes. The block builds
its own clock trees, and every port delay of the block counts from the mean
clock arrival at its registers, so the top level times each interface against
that mean arrival as the sign-off timing models report it. The clock sources
must meet the uncertainties of the specification (25 ps setup, 8 ps hold).

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low. Each may be asserted at any
time, independently of the clocks, and takes effect without a clock edge. Its
release is synchronized inside the block, so the release may also come at any
time. ``core_rst_n`` resets the frame state and the registers, and
``apb_rst_n`` resets the APB bridge only, as the interface specification
states. Each reset must be held low for at least two edges of its clock,
because the units see the reset only on a clock edge. With ``scan_mode`` high
the synchronizers are bypassed and the pins drive the synchronous resets
directly, so the tester controls them as data.

The assertion of ``core_rst_n`` reaches every ``core_clk`` register within one
``core_clk`` period, and that of either reset reaches the ``apb_clk``
registers within one ``apb_clk`` period.

Scan
====

Every flip-flop except those of the three reset synchronizers is a scan flop
(``SDFHx*``). They form 16 chains, stitched by location after global
placement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
   * - 0 to 14
     - ``core_clk``
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 15
     - ``apb_clk``
     - ``scan_in[15]`` to ``scan_out[15]``

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` high.
The scan flop has only an inverted output, so each stage inverts, and a chain
of n flops delivers its input inverted when n is odd. The chain lengths depend
on the placed design and are recorded with each placement run. No chain ends
on the first stage of a synchronizer. ``scan_en`` also drives the test enable
of every clock gate, so all gates are open during shift. In functional mode
``scan_en`` and ``scan_mode`` must be held low.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its pins
are the M9 straps, which run from the south to the north edge every 10.8 um
for each supply. The M8 straps and M1 and M2 rails lie below them, and no
supply shape of the block is above M9.

The static IR drop of the block is analyzed with the supply fed only at
assumed bump sites on the M9 straps, never along the whole strap, because a
strap fed everywhere shows almost no drop. The sites lie on a 43.2 um grid
(four strap pitches), each on a strap of its own supply, and the ``VSS`` grid
is offset from the ``VDD`` grid by about half a pitch in both directions. The
chip's bump map must place a bump of each supply over these sites or closer
together. The drop budget is 3% of the supply in each rail, with the SRAM
power estimates of the specification.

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
``VSS`` sites. The straps themselves are at 9.16 + 10.8 k um (``VDD``) and
5.16 + 10.8 k um (``VSS``), and the sites move with them when the core width
changes. The table and the sign-off configuration's sources are written by
``scripts/bump_sites.py`` from the floorplan database.

Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``desc_*``
     - M6
   * - east
     - ``xfm_*``
     - M4
   * - north
     - ``apb_*`` (APB4 completer)
     - M5
   * - south
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - M5

Each pin is one minimum wire wide (0.032 um on M6, 0.024 um on M4 and M5),
centred on a routing track, and reaches 0.2 um into the block from the die
edge. The west port abuts the feature extractor, so its pins are spread over the
whole west edge and its drivers see 4 fF. The east port crosses a channel to
the warp engine and is budgeted for 20 fF. Signals of the block use M2 to M7.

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
