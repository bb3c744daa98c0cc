=============
Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, for failures in normal operation, at limits, on errors and on mode
changes, and against the budgets. A second reading of the plan added cases
S1 to S3, and cases P1 and P2 are faults of the plan that showed only in
the hand-off of release 1.0. Each row gives the failing case, its severity, the fix that the
specification took (or the reason for none), and the test or run that covers
it. A test named here is in the repository; where a row says "open", the
test does not pass yet or does not exist yet, and the reason is given.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's models of three macros OR a write into the old word, and
       ``fakeram7_64x256`` has none. A third frame written over the first
       one's bank reads back the OR of both frames, and so does the match
       RAM from the second frame on.
     - high
     - Plain-write models of all four macros in ``tb/ram/``, used by every
       simulation and named in the sign-off configuration.
     - Bench run ``test=frames`` (three or more frames of different content,
       every transform compared with the model).
   * - R2
     - In raw Q12.4 units the translation takes the shared exponent and a
       1 degree yaw truncates the perspective terms to zero.
     - high
     - Centred coordinates with the homogeneous coordinate :math:`2^{14}`
       in the generator, scorer and refit.
     - ``tests/test_generator_model.py`` and ``tests/test_refit_model.py``
       (accuracy at the frame corners for shifts, rotations and a 1 degree
       yaw).
   * - R3
     - Four collinear samples pass a denominator test and give H = 0, which
       marks every match as an inlier.
     - high
     - Degenerate when any triple of either quad is collinear; W' = 0 is
       never an inlier; degenerate hypotheses rank last; a pivot below
       :math:`2^{-24}` of the largest diagonal counts as zero.
     - Generator and scorer unit tests, the refit unit test with a singular
       system, and bench run ``test=degenerate`` (seed 0, every match on one line).
   * - R4
     - An APB reset held across an end beat leaves a snapshot handshake
       unanswered, and the seed is loaded before the snapshot arrives.
     - medium
     - Registers live in the core domain; the snapshot at the end beat is
       local; every setting of frame N comes from that snapshot.
     - Bench runs ``test=resets`` and ``test=apb``.
   * - R5
     - Gating a lane as soon as its query becomes invalid freezes the last
       references in the popcount stages.
     - medium
     - A valid bit travels with the reference and each stage's gate follows
       it.
     - Lane-array unit test (``scripts/unit_test.sh lane_array``) with 200
       and 128 features at 6, 8 and 12 lanes; it also counts every gated
       clock's edges.
   * - R6
     - Marking streams inliers faster than the refit can take them, with no
       storage left.
     - medium
     - Marking writes a 256-bit inlier mask; the refit re-reads the match RAM
       in its own phase.
     - Bench run ``test=workload`` (256 features in both frames, every
       match an inlier) and the refit unit test.
   * - R7
     - A 43 um lane channel holds 57 to 65% of cells beside two 525-pin macro
       edges.
     - medium
     - The floorplan script sizes the channel from the synthesized lane-array
       area for about 55% local density.
     - Floorplan check in CI (``scripts/check_floorplan.py``) and the
       placement records in ``runs/`` (channel density 0.48 in run 1).
   * - R8
     - A handshake output from a synchronously reset flop stays high on the
       first edge after the reset pin falls.
     - medium
     - Every handshake output is gated by its domain's synchronized reset,
       which asserts asynchronously.
     - Bench runs ``test=resets`` and ``test=apb``.
   * - R9
     - An empty frame or a zero seed makes every hypothesis degenerate, and
       hypothesis 0 would be sent as a fallback.
     - medium
     - Nonzero seed reset value, a zero seed replaced by a constant, and a
       degenerate winner sends the identity with "no estimate".
     - Bench runs ``test=degenerate`` (0, 1, 3 and 4 features, seed 0) and
       ``test=frames`` (255, 200 and 257 features).
   * - R10
     - A limit of 8,192 matching cycles fails at 6 and 7 lanes, and the
       accept figure was undefined.
     - medium
     - 256 x ceil(256/LANES) reference reads; ``frame_accept_cycles`` counts
       from the first feature's handshake to the end beat's.
     - Lane-array unit test (reference read count), and the figures
       ``frame_accept_cycles`` and ``xfm_latency_cycles`` of bench run
       ``test=workload``.
   * - R11
     - A ceiling of 100,000 cells admits 150,000 cells.
     - medium
     - None: the ceiling is twice the estimate because synthesis settings
       move the count by half. LANES is chosen after trial synthesis.
     - Trial synthesis record in ``runs/``: 95,134 cells at eight lanes,
       89,036 at six. The count stays open in ``signoff/pending``.
   * - S1
     - Scorer equations without the :math:`2^{14}` coordinate reject a
       perfect inlier of a 10-pixel shift.
     - high
     - The projection is :math:`X' = h_0 x + h_1 y + 2^{14} h_2` (and so on)
       and the test is :math:`|2^{14} X' - u W'| \le T |W'|`.
     - Scorer unit test and bench run ``test=workload``, whose full-load
       frame is an exact 10-pixel shift.
   * - S2
     - A unit whose clock gate closes in the same edge as the reset reaches
       the frame controller keeps its state through the reset.
     - medium
     - Every gate that feeds reset registers has the synchronized reset in
       its enable; each unit derives its gate enable from its own state.
     - ``make gate-check``: a SAT proof for every clock gate in front of
       registers reset by ``rst`` that its enable is high while ``rst`` is,
       with a patched copy that must fail. Also bench run ``test=resets``
       (core reset during the refit phase); zero-delay simulation cannot
       show the skew itself.
   * - S3
     - An APB write in flight when the core reset asserts can hang, or
       return PSLVERR and still take effect.
     - medium
     - The core reset is synchronized into ``apb_clk`` with asynchronous
       assertion; accesses during it end at once with PSLVERR, and so does
       an answer that was waiting when the reset arrived; the core ignores a
       request until it has seen it low after its own reset.
     - Bench run ``test=resets`` (seven timings of the reset against a
       write) and the control unit test (29 offsets).
   * - P1
     - The plan feeds each SRAM from the M9 straps over it and stops the
       core grid's M8 at every macro. A 256x32 bank then hangs on one M9
       strap of each supply, and with the supplies fed at a regular bump
       grid alone ``u_coord_bank0`` drops 12.9% on ``VSS`` (release 1.0's
       grid, sign-off's ir check), so release 1.0 needed six sites over
       SRAMs that no bump map can build.
     - high
     - The core grid's M8 runs on over every SRAM, and each SRAM has M5
       pairs across its M4 supply bars, sparse M6 pairs and M7 pairs that
       meet every M8 strap. The IR check is fed at the regular 43.2 um bump
       grid only.
     - Sign-off's grid, ir and drc checks on run 20's final database, fed
       at the regular bump sites alone (1.44% ``VDD``, 1.20% ``VSS``,
       ``runs/eco-clock-rules.rst``). The floorplan check fails a supply
       strap on M3 to M7 outside an SRAM.
   * - P2
     - The plan leaves output drivers to timing-driven placement, which put
       ``xfm_valid``'s driver 44.7 um from its pin, and the timing models
       leave that wire out, so the models' arcs are up to 13.6 ps early at
       FF. ``desc_ready``'s pin lay in front of bank 0, with no row beside
       it.
     - medium
     - Every output's buffer is fixed beside its pin before global
       placement, ``desc_ready``'s pin moves to the rows south of bank 0,
       and the view check compares every port's arcs.
     - The floorplan check (every output buffer fixed and within 4 um of
       its pin, with a bad-input case) and ``make views-check`` on run 20's
       final database: 0 of 1,661 arcs beyond the tolerance at SS and at FF,
       clock-to-output arcs at most 1.22 ps early
       (``runs/eco-clock-rules.rst``).
