The generator (``lg_generator``) draws 64 samples of four matches each and
turns every sample into a homography from the previous frame to the current
one. Hypothesis h is written to word h of the hypothesis RAM, in order, with
the degenerate flag set when the sample cannot define a map. The work is the
same for every frame: 64 hypotheses of 64 cycles, whatever the match count.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``start``
     - in
     - 1
     - one-cycle pulse, loads the seed and the match count
   * - ``seed``
     - in
     - 32
     - LFSR seed from the frame's snapshot
   * - ``match_count``
     - in
     - 9
     - matches in the match RAM, 0 to 256
   * - ``centre_x``, ``centre_y``
     - in
     - 16
     - centre in raw Q12.4 units
   * - ``match_read``, ``match_addr``
     - out
     - 1, 8
     - match RAM read, one per sample point
   * - ``match_word``
     - in
     - 64
     - match RAM data, one cycle after the read
   * - ``hyp_we``, ``hyp_addr``, ``hyp_wdata``
     - out
     - 1, 6, 256
     - hypothesis RAM write
   * - ``busy``
     - out
     - 1
     - high from the cycle after ``start`` until the last write

``seed`` and ``match_count`` are sampled with ``start``. ``centre_x`` and
``centre_y`` must be held for the whole run, which the snapshot does.

Sample draws
------------

The LFSR is a 32-bit Galois register shifting right with the mask
``0x80200003``, the polynomial :math:`x^{32} + x^{22} + x^2 + x + 1`, which is
primitive, so every nonzero state recurs only after :math:`2^{32} - 1` steps.
At ``start`` it is loaded with ``seed``, or with ``SEED_ZERO_SUBSTITUTE``
(``0xACE10001``) when the seed is zero.

A draw advances the LFSR by 16 steps at once and takes bits 15 to 0 of the new
state as r. The sample index is :math:`\lfloor r \cdot n / 2^{16} \rfloor`,
where n is the match count, so it is always below n (and 0 when n is 0).
Hypothesis h uses draws 4h to 4h+3 in that order, which makes point k of the
sample match :math:`i_k`. The 256 draws of a frame are therefore fixed by the
seed and the count alone.

Each point is read from the match RAM. The source corner :math:`p_k` is the
reference position (bits 31 to 0 of the match word) and the destination corner
:math:`q_k` the query position (bits 63 to 32), both centred as in
"Coordinates".

Homography
----------

For each quad the generator forms Heckbert's square-to-quad map, which takes
the corners (0,0), (1,0), (1,1), (0,1) of the unit square to
:math:`p_0 \ldots p_3`, scaled by its denominator so that it needs no
division. With :math:`a_k = p_k - p_2`, :math:`e = p_0 - p_1`,
:math:`f = p_0 - p_3` and :math:`u \times v = u_x v_y - u_y v_x`:

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - magnitude bits
   * - ``den``
     - :math:`a_1 \times a_3`, triple (1, 2, 3)
     - 35
   * - :math:`T_a`
     - :math:`a_0 \times a_3 = G + den`, triple (2, 0, 3)
     - 35
   * - :math:`T_b`
     - :math:`a_1 \times a_0 = H + den`, triple (2, 1, 0)
     - 35
   * - :math:`T_c`
     - :math:`e \times f`, triple (0, 1, 3)
     - 35
   * - G, H
     - :math:`e \times a_3`, :math:`a_1 \times f`
     - 35
   * - A, B, C
     - :math:`T_a x_1 - C`, :math:`T_b x_3 - C`, :math:`den \cdot x_0`
     - 52, 52, 51
   * - D, E, F
     - :math:`T_a y_1 - F`, :math:`T_b y_3 - F`, :math:`den \cdot y_0`
     - 52, 52, 51

These are Heckbert's terms: :math:`A = (x_1 - x_0)\,den + G x_1` and so on,
with :math:`G = s_x dy_2 - dx_2 s_y` and :math:`H = dx_1 s_y - s_x dy_1`. The
map is

.. math::

   M = \begin{pmatrix} A & B & C \\ D & E & F \\
       2^{14} G & 2^{14} H & 2^{14} den \end{pmatrix}

so that :math:`M (s, t, 1)^T` is proportional to :math:`(x, y, 2^{14})`. A
corner difference needs 17 bits of magnitude and a centred coordinate 16, so
every value above is exact in a 54-bit accumulator.

The hypothesis is :math:`H = N(N(M_q) \cdot N(\mathrm{adj}\,N(M_p)))`, where
:math:`N` is the normalization of "Number formats" to 18-bit mantissas,
:math:`M_p` is the source map and :math:`M_q` the destination map. It maps
:math:`(x, y, 2^{14})` of the previous frame to :math:`(X', Y', W')` of the
current one. An adjugate entry has at most 35 bits of magnitude and a product
entry 36. The exponent written to the RAM is the shift of the last
normalization (0 to 19). Only the ratios of the mantissas are used downstream.

Every value is normalized on its own as it leaves the accumulator and is
stored as a sign, a 17-bit magnitude :math:`|v| \gg t_v` and its shift
:math:`t_v = \max(0, L_v - 17)`, where :math:`L_v` is its bit length. The
shared shift of a matrix is the largest :math:`t_v`, and a mantissa is read as
:math:`(|v| \gg t_v) \gg (s - t_v)`. Because truncating shifts compose, this
equals :math:`|v| \gg s` exactly, and nine full-width values need not be held.
The product matrix is converted to two's-complement mantissas in place before
it is written.

Degenerate samples
------------------

A hypothesis is degenerate when the match count is below 4, when two of its
four indices are equal, or when any of :math:`den`, :math:`T_a`, :math:`T_b`,
:math:`T_c` is zero in either quad. These four cross products are the four
triples of the quad, tested in exact integers before any normalization, so
three collinear corners and four collinear corners are both caught. A
degenerate hypothesis is still computed and written, with all mantissas and
the exponent zero and bit 168 set.

Schedule
--------

One multiply-accumulate pass a cycle forms
:math:`acc \pm a_0 b_0 \cdot 2^{18 j_0} \pm a_1 b_1 \cdot 2^{18 j_1}`, where
the :math:`a` operands are 18-bit and the :math:`b` operands 17-bit
magnitudes, and a 35-bit cross product enters as a low and a high 18-bit
chunk (:math:`j = 0, 1`). Operands are kept in sign and magnitude, so the
signs only steer the accumulator. A negative term is added inverted, and its
ones are added as a short extra row.

The schedule is decoded from the cycle counter one cycle before a pass enters
the operand stage, and the decoded selects are registered.

.. list-table:: Pipeline
   :header-rows: 1

   * - stage
     - work
   * - 0
     - operand selection, corner differences, mantissa read
   * - 1
     - two 18 x 17 products, each reduced to a carry-save pair
   * - 2
     - 54-bit carry-save accumulate of the products
   * - 3
     - sum of the pair and its magnitude
   * - 4
     - zero test, cross products and sample indices stored, match read,
       shift of the value (leading-one search)
   * - 5
     - mantissa shifted and stored

The magnitude is taken without a second carry chain: the sum and the sum
less one are formed side by side, and a negative sum is the inverse of the
second. A stored value can be read by a pass decoded six cycles after its
own.

.. list-table:: Passes of one 64-cycle period (decode cycle)
   :header-rows: 1

   * - cycles
     - passes
   * - 0 to 5
     - source cross products :math:`den, T_a, T_b, T_c, G, H`
   * - 6 to 15
     - source entries C, A, B, F, D, E (A, B, D, E in two passes), and
       :math:`2^{14} den` stored without a pass
   * - 16 to 31
     - the same for the destination quad
   * - 32 to 40
     - adjugate, one entry a pass
   * - 41 to 44
     - four draws for the next hypothesis, match reads at cycles 46 to 49
   * - 45
     - none
   * - 46 to 63
     - product, one entry in two passes
   * - 6 to 14, 7 to 15
     - conversion of the previous hypothesis (read and shift, then negate
       and write back)
   * - 16
     - write of the previous hypothesis

The adjugate can start as soon as the source entries are stored, and is
placed after the destination quad. The product must wait six cycles after
the last adjugate pass, which is the one idle cycle and the four draws. The
samples for hypothesis h+1 are read while hypothesis h is in its product.
After ``start`` the generator runs the draws and reads of hypothesis 0
(cycles 41 to 63 of a first period), then 64 computing periods, then the
conversion and write of hypothesis 63. Hypothesis h is written 104 + 64h
cycles after ``start`` and ``busy`` is high for 4,136 cycles, within the
4,352-cycle slot.

Clock gating
------------

The sequencer registers (with reset) are behind a gate enabled by ``busy``,
``start`` or ``rst``, and the pipeline behind one enabled by ``busy`` or
``start``. Each stored value (the three cross products, the four match words
and indices, and the nine entries of each of the four matrices) has its own
gate opened only in its write cycle. With ``busy`` low no register of the
generator is clocked.

Accuracy
--------

The scenes are four exact samples spanning 60% to 90% of a 3840 x 2160
frame in x and in y, under rotations up to 10 degrees, shifts up to 500
pixels and a yaw up to 1 degree at a focal length of 3,000 pixels. The LFSR
draws the four samples in any order, and the order changes the rounding.

The error of the hypothesis at the frame corners against the exact
four-point map has no proven bound, and the figures given here are the
largest errors seen. In 18 draws of 10,000 random scenes each, every scene in
all 24 orders (``scripts/accuracy_survey.py generator --scenes 10000`` with
seeds 1 to 18), the largest error is 0.74 pixel, and 0.57 pixel in the eight
orders that walk the quad along its edges. The largest error of a single draw
ranges from 0.55 to 0.74 pixel over the seeds, so a further draw can exceed
both figures. The model tests check 0.5 pixel on 120 of these scenes, two
rectangles under 60 motions, drawn along the edges. Most of the error comes
from the adjugate, whose entries differ by up to four times in magnitude
because the quad spans more raw units than :math:`2^{14}`.

Size
----

Synthesized alone by ``scripts/unit_sta.sh`` (Yosys with Kogge-Stone adders
and the flow's ABC speed script, ASAP7 LVT and RVT SS libraries), the
generator is 14,131 cells and 1,905 um2, of which 2,022 are flip-flops and 49
clock gates. The multiply-accumulate unit (``lg_gen_mac``) is about 5,900 of
these cells. The same script reports 82 ps of setup slack at 842 ps, with
25 ps uncertainty and a 5% late derate, an ideal clock and no wires.

Matrix entries and corners are selected by one-hot registers, so a read is a
shallow AND-OR with no index decode. One multiplier cannot replace the two,
because 63 of the 64 cycles of a period carry a pass of two products.
