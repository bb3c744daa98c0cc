The scorer (``lg_scorer``) ranks the 64 hypotheses of a frame by successive
halving and marks the inliers of the one that remains. It projects one match
with one hypothesis per cycle in exact integer arithmetic, scores the
hypotheses on blocks of 32 matches, drops the lower-scoring half after each
block, and applies the winner to every match slot to form a 256-bit inlier
mask. The amount of work is the same for every frame.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - one-cycle pulse that begins a run
   * - ``match_count``
     - in
     - 9
     - number of matches in the match RAM, 0 to 256
   * - ``inlier_t``
     - in
     - 12
     - inlier threshold T in raw units
   * - ``centre_x``, ``centre_y``
     - in
     - 16
     - centre subtracted from every coordinate
   * - ``match_read``, ``match_addr``
     - out
     - 1, 8
     - match RAM read
   * - ``match_word``
     - in
     - 64
     - match RAM data, in the cycle after the read
   * - ``hyp_read``, ``hyp_addr``
     - out
     - 1, 6
     - hypothesis RAM read
   * - ``hyp_word``
     - in
     - 256
     - hypothesis RAM data, in the cycle after the read
   * - ``busy``
     - out
     - 1
     - high from the cycle after ``start`` until the results are valid
   * - ``winner``
     - out
     - 6
     - index of the winning hypothesis
   * - ``winner_degenerate``
     - out
     - 1
     - degenerate flag of the winner
   * - ``inlier_mask``
     - out
     - 256
     - bit j set when match j is an inlier of the winner
   * - ``inlier_count``
     - out
     - 9
     - number of bits set in ``inlier_mask``

The results are valid from the cycle in which ``busy`` falls until the next
``start``. ``match_count``, ``inlier_t``, ``centre_x`` and ``centre_y`` are
registered at ``start`` and used for the whole run, so they may change while
``busy`` is high. The unit also has ``clk``, ``rst`` and ``scan_en``.

Inlier test
-----------

A match word gives the source (x, y) from the reference position and the
destination (u, v) from the query position, each centred as described in the
section "Coordinates". The hypothesis mantissas :math:`m_0 \ldots m_8` are used
directly, because the shared exponent only scales the map. The exponent field
is ignored.

.. math::

   X' = m_0 x + m_1 y + 2^{14} m_2, \quad
   Y' = m_3 x + m_4 y + 2^{14} m_5, \quad
   W' = m_6 x + m_7 y + 2^{14} m_8

A match is an inlier of a hypothesis when the hypothesis is not degenerate,
:math:`W' \ne 0`, and

.. math::

   |2^{14} X' - u W'| \le T |W'| \quad \text{and} \quad |2^{14} Y' - v W'| \le T |W'|

The test with :math:`W' = 0` is excluded because a hypothesis with
:math:`H = 0` would otherwise accept every match with :math:`0 \le 0`. A
degenerate hypothesis has no inliers, so a degenerate winner gives an empty
mask and a count of zero.

Every quantity is computed exactly. The widths follow from the extreme inputs
(coordinates of 0 and 65,535 with either centre, mantissas of :math:`-2^{17}`
and :math:`2^{17}-1`, T = 4,095).

.. list-table::
   :header-rows: 1

   * - quantity
     - largest magnitude
     - width (signed)
   * - x, y, u, v
     - 65,535
     - 17
   * - :math:`X', Y', W'`
     - about :math:`2^{34}+2^{31}`
     - 36
   * - :math:`T |W'|`
     - below :math:`2^{47}`
     - 48 (unsigned)
   * - :math:`2^{14} X' - u W'` and the sums with :math:`\pm T|W'|`
     - below :math:`2^{51}`
     - 52

In hardware the two bounds become two sign tests on each axis. With the
residual :math:`R = 2^{14} X' - u W'` and the bound :math:`B = T|W'|`, the
axis passes when :math:`R + B` is not negative and :math:`R - B - 1` is
negative. B is held as two carry-save rows, so :math:`R - B - 1` is R plus
both rows inverted plus one, and the one takes bit 0 of a carry row, which is
always zero. :math:`|W'|` is formed as
:math:`(W' \oplus s) + s` with s the sign of :math:`W'`, and the term
:math:`T s` enters the bound as one more partial-product row.

Pipeline
--------

The projector (``lg_projector``) accepts one match a cycle. Products use
radix-4 Booth rows (``lg_booth_encode``, ``lg_booth_rows``) summed in
carry-save trees of full adders (``lg_csa_tree``), so the only
carry-propagate adders are the centring subtractions, the one for
:math:`W'`, and the four sign computations of stages 6 and 7, each split
into a low part of 20 bits and a high part of 32 bits. Cycle 0 is the cycle
of the match RAM read.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
     - registered
   * - read
     - 0
     - match RAM read at the slot's address
     -
   * - 1
     - 1
     - match word taken as read
     - match word (64)
   * - 2
     - 2
     - centring subtractions
     - x, y, -u, -v (4 x 17)
   * - 3
     - 3
     - Booth rows of :math:`m_k x` and :math:`m_k y`, trees of 21 rows:
       :math:`X'` and :math:`Y'` to four rows modulo :math:`2^{38}`,
       :math:`W'` to two rows
     - 8 x 38, 2 x 36
   * - 4
     - 4
     - :math:`X'` and :math:`Y'` to two rows, :math:`W'` added
     - 4 x 38, 36
   * - 5
     - 5
     - Booth rows of :math:`-u W'`, :math:`-v W'` and :math:`T|W'|`, trees of
       12, 12 and 9 rows to two rows each, :math:`W' = 0` flag
     - 6 x 52
   * - 6
     - 6
     - :math:`R + B` and :math:`R - B - 1` for each axis to two rows, carry out
       of their low 20 bits
     - 4 x (2 x 32 + 1)
   * - 7
     - 7
     - sign bits from the high 32 bits, degenerate and :math:`W' = 0` applied
     - inlier bit
   * - output
     - 8
     - score accumulated or mask shifted
     -

:math:`X'` and :math:`Y'` stay in carry-save form until they join the
residual trees, where they sit 14 bits up. Rows in carry-save form cannot be
sign-extended one by one, so these trees work modulo :math:`2^{38}`, which is
exact modulo :math:`2^{52}` after the shift.

The hypothesis word is read with the second match of each hypothesis, and its
multiplying mantissas (:math:`m_0, m_1, m_3, m_4, m_6, m_7`) are Booth
encoded into the hypothesis register as it is loaded in cycle 2. The register
changes exactly when the hypothesis's first match enters stage 3. The Booth
digits of T are loaded with it. The match word is registered before the
centring because the macro's clock-to-output time leaves too little of the
cycle for a 17-bit subtraction.

Block schedule
--------------

Block b covers match slots 32b to 32b + 31. Block 0 scores all 64
hypotheses, and block b scores the :math:`64 / 2^b` survivors of the block
before, in increasing index order, each on its 32 slots in turn. Slots at or
beyond ``match_count`` are not read and count no inlier, so blocks beyond the
match count leave every score unchanged. The next hypothesis to score is the
lowest set bit of a pending mask, which is loaded with the survivors at the
start of each block and loses one bit per hypothesis. After six blocks one
hypothesis remains. The marking pass then applies it to all 256 slots.

The schedule does not depend on the data.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - scoring reads, :math:`32 \times (64 + 32 + 16 + 8 + 4 + 2)`
     - 4,032
   * - pipeline drain and key write after each block, :math:`6 \times 9`
     - 54
   * - ranking after each block, :math:`6 \times 44`
     - 264
   * - marking reads
     - 256
   * - pipeline drain after marking
     - 8
   * - total, ``busy`` high
     - 4,614

``busy`` rises in the cycle after ``start`` and is high for 4,614 cycles,
against 5,000 allowed in the scoring slot of 5,120 cycles. The hypothesis RAM
is read 127 times (once per scored hypothesis and block, and once for the
winner). The match RAM is read once per slot below ``match_count``.

Ranking
-------

Each hypothesis has an 8-bit key: zero for a degenerate hypothesis, and its
cumulative score plus one otherwise. The cumulative score is the number of
inliers over the blocks scored so far, at most 192. The key is extended by
the inverted 6-bit index into a 14-bit rank key, which is unique, so a larger
rank key is better and ties in score keep the lower index. A degenerate
hypothesis ranks below every valid one, and among degenerate hypotheses the
lower index ranks first.

The survivors after block b are the :math:`32 / 2^b` members of the
:math:`64 / 2^b` candidates with the largest rank keys. ``lg_rank`` selects
them exactly by radix selection, most significant bit first. It keeps a
candidate set R, a kept set K and a needed count n, starting with R the
candidates, K empty and n half their number. For each bit, let O be the
members of R with the bit set. When :math:`|O| \ge n`, R becomes O.
Otherwise O is added to K, n decreases by :math:`|O|` and O is removed
from R. Because n only falls by a count smaller than itself, it never
reaches zero, and after the last bit R holds exactly one member, which is
added to K.

A bit takes three cycles. The bit of every key is selected and masked with R
and counted in eight groups of eight, the eight counts are added, and R, K
and n are updated. A ranking takes :math:`3 \times 14 + 2 = 44` cycles with
its start and finish. K is a register of ``lg_rank`` and holds the survivors
until the next ranking, which takes them as its candidates. The sets are 64-bit masks indexed by hypothesis, so the
hardware is one 64-bit population count, one 7-bit comparison and a 14-to-1
bit selection per hypothesis.

The keys are held in 64 registers of 8 bits, each behind its own clock gate.
The key of a hypothesis is written once per block, one cycle after its last
match leaves the pipeline. In block 0 the written value starts from one. The
key of the next hypothesis is read one cycle ahead, which is safe because a
key is written only after its own last match.

Marking
-------

The marking pass streams all 256 slots through the pipeline with the winner.
The inlier bit of each slot is shifted into bit 255 of ``inlier_mask``, so
slot j reaches bit j after the 256th shift, and ``inlier_count`` is
incremented with it, which equals the population count of the mask. Slots at
or beyond ``match_count`` give zero. ``winner_degenerate`` is the degenerate
flag of the hypothesis word read for the marking pass.

Clock gating and reset
----------------------

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - control
     - ``rst``, ``start`` or ``busy``
     - sequence state, pipeline tags, key accumulation, results
   * - survivors
     - ``start``, end of a ranking, or a hypothesis picked for scoring
     - pending mask
   * - key, one per hypothesis
     - write of that hypothesis's key
     - key
   * - rank
     - ``rst``, ranking start, running or done
     - ranking state
   * - pipeline
     - a valid match in stages 1 to 7
     - match word, centred coordinates, trees, adders, inlier bit
   * - hypothesis
     - hypothesis load
     - Booth digits, offsets, degenerate flag, T
   * - mask
     - a valid result of the marking pass
     - ``inlier_mask``

With no run in progress every gate is closed. ``busy``, the sequence state
that drives the RAM addresses, the valid bits of the pipeline tags and of the
key write, the ranking state, ``winner``, ``winner_degenerate`` and
``inlier_count`` have a synchronous reset. A reset
during a run stops it, and the next ``start`` begins a complete run. The
inlier mask has no reset and is undefined until the first marking pass.

Size
----

Synthesis of ``lg_scorer`` alone with Yosys (``read_slang``, a Han-Carlson
map for the carry-propagate adders, and ABC with the flow's speed script) on
the ASAP7 RVT SS libraries gives the figures below. They are
estimates before placement, without the flow's gate sizing and repair, and
the slack is reported by OpenSTA with ideal clocks and 25 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells, speed mapping (as the flow runs it)
     - 24,240
   * - cells, area mapping
     - 20,661
   * - flip-flops
     - 2,783
   * - clock gates
     - 70
   * - area, speed mapping
     - 3,519 um2
   * - worst setup slack at 842 ps
     - -95 ps (stages 3, 4 and 6)

The size is about 1.7 times the 14,000 cells estimated for the scorer. Every
cycle takes six 18 x 17 products, two 17 x 36 products and one 13 x 36
product, about 1,900 partial-product bits after Booth recoding, and a
full-adder bit maps to about three cells. About 1,600 flip-flops are in the
projector, and the rest hold the keys, the pending mask, the ranking state,
the inlier mask and the sequence. The worst paths are the carry-save tree of
:math:`W'`, its adder, and the low carry of stage 6. They are left to the
flow's repair, and one more stage between the four-to-two compression and
the carry of stage 6 is the next step if the repair falls short.
