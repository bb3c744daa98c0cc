====================================
Lucerne-GME interface specification
====================================

Lucerne-GME receives the features of one frame at a time on its west port and
sends one 256-bit transform a frame on its east port, exactly 65,536
``core_clk`` cycles after the frame's end beat. Its registers are reached over
APB on the north side. This document specifies everything that can be seen at
the ports and registers, including the outcome wherever two requests meet on
one address or resource.

Edges are counted on ``core_clk``. Edge 0 of a frame is the rising edge at
which its end beat is accepted, and "after edge n" means the cycle that begins
with edge n. A transfer on a valid/ready port is accepted at a rising edge at
which both valid and ready are high.

Ports
=====

.. list-table::
   :header-rows: 1

   * - side
     - port
     - dir
     - width
     - clock
     - meaning
   * - west
     - ``desc_valid``
     - in
     - 1
     - ``core_clk``
     - a beat is offered
   * - west
     - ``desc_ready``
     - out
     - 1
     - ``core_clk``
     - the block accepts a beat
   * - west
     - ``desc_sof``
     - in
     - 1
     - ``core_clk``
     - start beat, the first feature of a frame
   * - west
     - ``desc_eof``
     - in
     - 1
     - ``core_clk``
     - end beat, closes the frame and carries no feature
   * - west
     - ``desc_descriptor``
     - in
     - 256
     - ``core_clk``
     - binary descriptor of the feature
   * - west
     - ``desc_x``, ``desc_y``
     - in
     - 16 each
     - ``core_clk``
     - position, unsigned Q12.4 (1/16 pixel)
   * - east
     - ``xfm_valid``
     - out
     - 1
     - ``core_clk``
     - a transform beat is presented
   * - east
     - ``xfm_ready``
     - in
     - 1
     - ``core_clk``
     - the warp engine takes the beat
   * - east
     - ``xfm_data``
     - out
     - 64
     - ``core_clk``
     - transform beat
   * - east
     - ``xfm_last``
     - out
     - 1
     - ``core_clk``
     - high with the fourth beat
   * - north
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB4 control
   * - north
     - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - north
     - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - ``apb_clk``
     - write data and byte strobes
   * - north
     - ``apb_pprot``
     - in
     - 3
     - ``apb_clk``
     - ignored
   * - north
     - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - north
     - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - transfer done, error response
   * - south
     - ``core_clk``, ``apb_clk``
     - in
     - 1 each
     -
     - at most 1,188 MHz and 100 MHz, asynchronous
   * - south
     - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1 each
     - async
     - active-low resets of the two domains
   * - south
     - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains; ``scan_out`` reads 0 until the chains are stitched

The outputs ``desc_ready``, ``xfm_valid`` and ``apb_pready`` come from a
flip-flop and are forced low by their domain's synchronized reset, which
asserts as soon as the reset pin falls. No transfer is accepted on the first
clock edge of a reset, or on any edge while the logic behind the port is in
reset. ``xfm_data``, ``xfm_last`` and ``apb_prdata`` also come straight from
flip-flops.

The clocks may have any phase and ratio, ``core_clk`` at most 1,188 MHz and
``apb_clk`` at most 100 MHz, and ``apb_clk`` may stop while no APB transfer is
in flight.

West port
=========

Each accepted beat is one of the kinds below. The frame state is "open" from
an accepted start beat until the next accepted end beat.

.. list-table::
   :header-rows: 1

   * - ``desc_eof``
     - ``desc_sof``
     - frame state
     - outcome
   * - 0
     - 1
     - closed
     - opens a frame, the beat is feature 0
   * - 0
     - 0
     - open
     - the beat is the next feature; beyond the 256th it is dropped and
       ``OVERFLOW`` is set
   * - 0
     - 1
     - open
     - ``PROTOCOL`` is set, the features received so far are discarded, and a
       new frame opens with this beat as feature 0
   * - 0
     - 0
     - closed
     - ``PROTOCOL`` is set and the beat is dropped
   * - 1
     - any
     - open
     - closes the frame with the features received (at most 256)
   * - 1
     - any
     - closed
     - forms an empty frame of 0 features

``desc_sof`` is ignored on an end beat. Features are numbered in order of
arrival from 0, and a frame keeps at most 256 of them. A beat that has not
been accepted may be changed or withdrawn.

``desc_ready`` is 1 after the edge at which a core reset ends, and stays 1
while frames are received, so beats can be accepted on consecutive edges. A
full frame of 256 features followed by its end beat is accepted on 257
consecutive edges, and the figure ``frame_accept_cycles`` (edges from the first
feature's acceptance to the end beat's acceptance) is 256. ``desc_ready`` is 0
after edge 0 of a frame and stays 0 until the frame's transform has been sent.
If the fourth transform beat is accepted at edge L, ``desc_ready`` is 1 again
after edge L + 1. The block therefore never holds more than one frame in
process, and an end beat can never arrive while the previous transform still
waits on ``xfm_ready``.

East port
=========

The transform of a frame is presented as four 64-bit beats. ``xfm_valid`` is 0
after every edge up to edge 65,535 of the frame and 1 after edge 65,536, so the
figure ``xfm_latency_cycles`` is exactly 65,536 whatever the frame held. Beat k
carries bits 64k + 63 to 64k of the transform word T, and ``xfm_last`` is 1 with
beat 3 only. While ``xfm_ready`` is 0, ``xfm_valid``, ``xfm_data`` and
``xfm_last`` hold. When a beat is accepted, the next beat is presented after
the same edge, and after the fourth beat ``xfm_valid`` is 0. A warp engine that
holds ``xfm_ready`` high takes the four beats on edges 65,537 to 65,540.

.. list-table:: Transform word T
   :header-rows: 1

   * - bits
     - field
   * - 24k + 23 to 24k, k = 0 to 8
     - mantissa of :math:`h_k`, 24-bit signed
   * - 223 to 216
     - exponent e, signed, so that :math:`h_k = m_k 2^e`
   * - 225 to 224
     - status: 0 estimate, 1 fallback, 2 no estimate
   * - 234 to 226
     - inlier count of the winning hypothesis over all matches
   * - 239 to 235
     - zero
   * - 255 to 240
     - frame number, the value of ``FRAME_COUNT`` before the frame's end beat

.. list-table:: Transform by status
   :header-rows: 1

   * - status
     - when
     - mantissas and exponent
     - inlier count
   * - estimate (0)
     - the refit solved its equations
     - refit result
     - scorer's count
   * - fallback (1)
     - fewer than four inliers, or a zero pivot in the refit
     - winning hypothesis: :math:`m_k` times 64, exponent of the hypothesis
       minus 6
     - scorer's count
   * - no estimate (2)
     - the winning hypothesis is degenerate, which includes a frame with no
       matches and the first frame after a core reset
     - identity: :math:`m_0 = m_4 = m_8 = 2^{22}`, others 0, exponent -22
     - 0

The transform is in centred coordinates as specified in the design
specification (section "Coordinates").

Registers
=========

The registers are 32 bits wide at word addresses and live in the ``core_clk``
domain. ``PADDR`` bits 1 and 0 are ignored. Bits not listed read 0, and writes
to them are ignored. ``PSTRB`` selects the bytes written in every writable
register. ``PPROT`` is ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C47_01xx
     - [31:16] 0x4C47, [15:8] version 1, [7:0] LANES
   * - 0x004
     - ``CTRL``
     - W
     - 0
     - [0] ``CLEAR``: writing 1 clears the sticky flags of ``STATUS``; reads 0
   * - 0x008
     - ``RATIO``
     - RW
     - 13
     - [3:0] ratio r of the match test 16 best < r second
   * - 0x00C
     - ``DIST_LIMIT``
     - RW
     - 64
     - [8:0] a match needs best distance < ``DIST_LIMIT``
   * - 0x010
     - ``INLIER_T``
     - RW
     - 48
     - [11:0] inlier threshold T, raw Q12.4 units
   * - 0x014
     - ``CENTRE_X``
     - RW
     - 30,720
     - [15:0] centre of the coordinate frame, raw units
   * - 0x018
     - ``CENTRE_Y``
     - RW
     - 17,280
     - [15:0] centre of the coordinate frame, raw units
   * - 0x01C
     - ``SEED``
     - RW
     - 0x1D87_2B41
     - [31:0] LFSR seed of the generator, read back as written. The
       generator uses 0xACE1_0001 for a seed of 0.
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x024
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] end beats accepted since the core reset, modulo 65,536
   * - 0x028
     - ``FEATURES``
     - RO
     - 0
     - [8:0] features of the last closed frame, [24:16] of the frame before
   * - 0x02C
     - ``MATCHES``
     - RO
     - 0
     - [8:0] matches of the frame whose transform was sent last
   * - 0x030
     - ``WINNER``
     - RO
     - 0
     - [5:0] winning hypothesis, [8] it is degenerate
   * - 0x034
     - ``INLIERS``
     - RO
     - 0
     - [8:0] scorer's inlier count of the winner
   * - 0x040 + 4k, k = 0 to 7
     - ``XFM0`` to ``XFM7``
     - RO
     - 0
     - T[32k + 31 : 32k] of the transform sent last

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - frame open
     - a start beat was accepted and the frame is not yet closed
   * - 1
     - processing
     - from the cycle after the end beat until the transform's fourth beat is
       accepted
   * - 2
     - previous frame valid
     - a frame has finished matching since the core reset
   * - 8
     - ``OVERFLOW``
     - sticky, a feature beyond the 256th was dropped
   * - 9
     - ``PROTOCOL``
     - sticky, a feature beat with no open frame or a start beat inside an
       open frame
   * - 10
     - ``OVERRUN``
     - sticky, a unit was still busy at the end of its slot (a design fault;
       the transform is sent on time but its content is not specified)
   * - 13 to 12
     - transform status
     - status field of the transform sent last

Every address not in the map (0x038, 0x03C and 0x060 to 0xFFC) completes with
``PSLVERR``, reads 0 and has no effect. A write to a read-only register is
ignored and completes without error.

Update times
------------

.. list-table::
   :header-rows: 1

   * - register
     - updated
   * - ``FRAME_COUNT``, ``FEATURES``, configuration snapshot
     - at edge 1 of a frame
   * - ``STATUS`` bit 0
     - set at the edge after a start beat is accepted, cleared at edge 1 of
       the frame
   * - ``STATUS`` bit 1
     - set at edge 1, cleared at edge L + 1 after the fourth beat (edge L)
   * - ``STATUS`` bit 2
     - set at the end of the first matching slot after a core reset
   * - ``MATCHES``, ``WINNER``, ``INLIERS``, ``XFM0`` to ``XFM7``, ``STATUS``
       bits 13 and 12
     - together at edge 65,535 of a frame, one edge before the first transform
       beat
   * - ``OVERFLOW``, ``PROTOCOL``
     - at the edge after the offending beat is accepted
   * - configuration registers
     - at the ``core_clk`` edge at which the bridge performs the write, before
       ``PREADY``

A frame uses only the configuration that was copied at its edge 1. A write
performed at edge 0 or earlier reaches it, and a write performed at edge 1 or
later applies from the next frame. Seen from APB, a write whose transfer
completed before the end beat's acceptance applies to that frame, a write whose
setup phase began after edge 0 applies to the next frame, and a write in
between may apply to either.

APB transfers
=============

The bridge is an APB4 completer with wait states. A transfer starts when
``PSEL`` is high and the bridge is idle; ``PENABLE`` is not needed to start it.
The request crosses to ``core_clk``, the access is performed there, and the
acknowledge crosses back. At the nominal clocks a transfer has three wait
states, or four when its setup phase directly follows the previous transfer.
The number depends on the phase of the two clocks and must not be relied on. Only one
transfer is in flight. A new one starts only after the acknowledge of the
previous one has returned low, which adds wait states to a transfer that
follows its predecessor closely.

While the core is in reset as seen from ``apb_clk``, a transfer completes with
no wait state, with ``PSLVERR`` high, read data 0 and no effect. The core reset
is seen in ``apb_clk`` from the moment ``core_rst_n`` falls until the second
rising edge of ``apb_clk`` after it rises. While the ``apb_clk`` period is at
least two ``core_clk`` periods, that is later than the core itself leaves
reset.

Resets
======

Each reset pin asserts its domain's reset as soon as it falls and releases it
on the second rising edge of the domain's clock after it rises. The two resets
are independent.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``core_rst_n`` alone
     - The frame in reception, the frame in process and a transform in
       transfer are abandoned, and no transform is sent for them. All
       registers return to their reset values, ``FRAME_COUNT`` restarts at 0,
       and the next frame has no previous frame (status "no estimate").
       ``desc_ready`` and ``xfm_valid`` are 0 from the moment the pin falls.
       The memories keep their words but are never read before they are
       written again.
   * - ``apb_rst_n`` alone
     - Only the bridge is reset. Registers, the frame in reception and the
       frame in process are unchanged, and the transform is sent at edge
       65,536 as usual. ``apb_pready`` is 0 from the moment the pin falls.

With ``scan_mode`` high the reset synchronizers are bypassed and each reset
follows its pin. ``desc_ready`` is then 1 at the first edge after
``core_rst_n`` rises, and an APB access whose setup phase follows the rise
completes normally.

Meeting requests
================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB access while the core is in reset
     - completes at once with ``PSLVERR``, read data 0, no effect
   * - APB transfer in flight when ``core_rst_n`` falls
     - ``PSLVERR`` rises at once and ``PREADY`` at the next ``apb_clk``
       edge, so the transfer completes on the edge after it. A transfer whose
       ``PREADY`` is already high completes on the next edge, with
       ``PSLVERR``. Its write may
       or may not have been performed before the reset, and is undone by the
       reset in either case. A request still pending when the core leaves
       reset is never performed, because the core side ignores the request
       line until it has seen it low after its own reset.
   * - APB transfer in flight when ``apb_rst_n`` falls
     - ends without a response. A write that the core had already sampled
       takes effect, otherwise it has none. If the master still presents the
       transfer after the reset, the bridge performs it again as a new one.
   * - first APB access after the core reset ends
     - completes with ``PSLVERR`` if its setup phase falls before the second
       ``apb_clk`` edge after ``core_rst_n`` rises, and normally after that
   * - first APB access after the APB reset ends
     - completes normally, after the acknowledge of any transfer cut off by
       the reset has returned low
   * - first west beat after the core reset ends
     - accepted at the first edge after the reset ends, since ``desc_ready``
       is 1 after that edge
   * - core reset while a beat is offered
     - ``desc_ready`` falls with the pin, so the beat is not accepted
   * - core reset while a transform beat waits on ``xfm_ready``
     - ``xfm_valid`` falls with the pin, so the beat is not accepted
   * - register write at the edge of the end-beat snapshot (edge 1)
     - the register takes the new value, the snapshot the old one, and the
       write applies from the next frame
   * - register read at the edge at which the core updates it
     - returns the value before the update (reads sample at the edge)
   * - ``CTRL.CLEAR`` at the edge at which a flag is set
     - the flag stays set
   * - reads of ``XFM0`` to ``XFM7`` across edge 65,535
     - separate transfers can mix two transforms; a read sequence that starts
       after ``STATUS`` bit 1 falls and ends before the next end beat sees one
       transform
   * - start beat inside an open frame
     - ``PROTOCOL`` set, the frame restarts with this beat as feature 0
   * - feature beat with no open frame
     - ``PROTOCOL`` set, the beat is dropped
   * - 257th and later features of a frame
     - accepted and dropped, ``OVERFLOW`` set, the frame keeps 256 features
   * - end beat while the previous transform waits on ``xfm_ready``
     - cannot occur, because ``desc_ready`` is 0 until the transform is sent
   * - end beat with no open frame
     - an empty frame; its transform has status "no estimate", and the
       following frame has no previous features
