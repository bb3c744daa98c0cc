The refit (``lg_refit``) fits a homography to all inliers of the winning
hypothesis by linear least squares. It re-reads every marked match from the
match RAM, accumulates the moment sums of the normal equations in exact
integers, and solves the equations by Gaussian elimination with partial
pivoting in 40-bit fixed point. It is the one sequenced unit of the block. A
state machine steps one pipelined multiplier, one restoring divider, a register
file of sums and a rotating matrix store through a fixed program, so the unit
is busy for exactly 12,080 cycles whatever the data.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - one-cycle pulse in the first cycle of the refit slot
   * - ``inlier_mask``
     - in
     - 256
     - bit s marks match slot s as an inlier; held for the whole slot
   * - ``inlier_count``
     - in
     - 9
     - scorer's inlier count; not used, the count is taken from the mask
   * - ``centre_x``, ``centre_y``
     - in
     - 16 each
     - centre of the coordinate frame from the configuration snapshot
   * - ``match_read``, ``match_addr``
     - out
     - 1, 8
     - match RAM read
   * - ``match_word``
     - in
     - 64
     - match RAM data, one cycle after the read
   * - ``busy``
     - out
     - 1
     - high from the cycle after ``start`` for 12,080 cycles
   * - ``solved``
     - out
     - 1
     - 1 for an estimate, 0 for the fallback
   * - ``h_mant``
     - out
     - 216
     - mantissa :math:`m_k` in bits 24k+23 to 24k
   * - ``h_exp``
     - out
     - 8
     - shared signed exponent

``solved``, ``h_mant`` and ``h_exp`` are valid from the cycle in which
``busy`` falls until the next ``start``. When ``solved`` is 0 the mantissas
and the exponent are zero.

Unknowns
--------

Each inlier gives a source point :math:`(x, y)` (reference, match word bits 31
to 0) and a destination :math:`(u, v)` (query, bits 63 to 32), centred as in
the Coordinates section. With :math:`h_8 = 1`, the equations
:math:`2^{14} X' = u W'` and :math:`2^{14} Y' = v W'` are linear in the
other eight coefficients. They are solved for the scaled unknowns

.. math::

   b = (h_0,\ h_1,\ 2^{14} h_2,\ h_3,\ h_4,\ 2^{14} h_5,\ 2^{-14} h_6,\ 2^{-14} h_7)

which turn every row into small integers:

.. math::

   (x,\ y,\ 1,\ 0,\ 0,\ 0,\ -ux,\ -uy) \cdot b = u, \qquad
   (0,\ 0,\ 0,\ x,\ y,\ 1,\ -vx,\ -vy) \cdot b = v

The scaling by powers of two is undone exactly when the output is formed, and
the output coefficients :math:`h_k` are those of the Coordinates section. For
frame-to-frame motion they lie within a few bits of each other: the linear
terms are near 1, a shift of 1,000 pixels gives :math:`h_2 \approx 1`, and a
yaw of 1 degree gives :math:`h_6` of about :math:`6 \cdot 10^{-3}`.

Moment sums
-----------

With :math:`q = u^2 + v^2`, the normal equations need the 23 sums below over
all inliers, and a 24th, :math:`\sum q`, which only sets the scale of the
right-hand side. Every sum is held exactly in a register of the width shown,
which covers 256 inliers with centred coordinates of magnitude below
:math:`2^{16}`.

.. list-table::
   :header-rows: 1

   * - index
     - sums
     - bits (signed)
   * - 0 to 2
     - :math:`\sum x^2`, :math:`\sum xy`, :math:`\sum y^2`
     - 41
   * - 3
     - :math:`\sum q`
     - 42
   * - 4 to 8
     - :math:`\sum x`, :math:`\sum y`, :math:`\sum 1`, :math:`\sum u`, :math:`\sum v`
     - 25, 25, 10, 25, 25
   * - 9 to 12
     - :math:`\sum ux`, :math:`\sum uy`, :math:`\sum vx`, :math:`\sum vy`
     - 41
   * - 13 to 18
     - :math:`\sum ux^2`, :math:`\sum uxy`, :math:`\sum uy^2`, :math:`\sum vx^2`, :math:`\sum vxy`, :math:`\sum vy^2`
     - 57
   * - 19, 20
     - :math:`\sum qx`, :math:`\sum qy`
     - 58
   * - 21 to 23
     - :math:`\sum qx^2`, :math:`\sum qxy`, :math:`\sum qy^2`
     - 74

The normal matrix :math:`N` (8 x 8) and right-hand side :math:`r` are then

.. math::

   N = \begin{pmatrix} A & 0 & -U \\ 0 & A & -V \\ -U^T & -V^T & Q \end{pmatrix},
   \quad
   A = \begin{pmatrix} \sum x^2 & \sum xy & \sum x \\ \sum xy & \sum y^2 & \sum y \\ \sum x & \sum y & \sum 1 \end{pmatrix},
   \quad
   U = \begin{pmatrix} \sum ux^2 & \sum uxy \\ \sum uxy & \sum uy^2 \\ \sum ux & \sum uy \end{pmatrix}

with :math:`V` formed like :math:`U` from :math:`v`,
:math:`Q = \begin{pmatrix} \sum qx^2 & \sum qxy \\ \sum qxy & \sum qy^2 \end{pmatrix}`
and :math:`r = (\sum ux, \sum uy, \sum u, \sum vx, \sum vy, \sum v, -\sum qx, -\sum qy)`.

The moment phase walks match slots 0 to 255 in order, 32 cycles a slot. For
an inlier slot the match word is read in cycle 0 while its mask bit is
looked up, registered in cycle 1, centred into registers in cycle 2, and 28
products are issued in cycles 3 to 30: the 20 distinct
products of the moments, the five linear terms multiplied by one, and one
more for each of :math:`\sum qx^2`, :math:`\sum qxy`, :math:`\sum qy^2`,
because :math:`q` is split into a 17-bit low and a 16-bit high part. Each
product is added into its sum in the sixth cycle after issue, and its sum is
read in the cycle before, so the program never issues two products for one
sum in adjacent cycles. Slots whose mask bit
is clear read nothing and issue nothing, except slot 0. Slot 0 always runs,
with its operands forced to zero when its bit is clear, and its first
addition into each sum loads instead of adds, so the sums need no separate
clear.

Equilibration
-------------

The matrix is scaled symmetrically by powers of two. For every column c
(the right-hand side counting as column 8), let :math:`L_c` be the bit length
of its diagonal sum (:math:`\sum x^2`, :math:`\sum y^2`, :math:`\sum 1`,
again for columns 3 to 5, :math:`\sum qx^2`, :math:`\sum qy^2`, and
:math:`\sum q` for column 8), and

.. math::

   s_c = \lfloor (37 - L_c) / 2 \rfloor

The stored entry is :math:`a_{rc} = \pm \lfloor S \cdot 2^{s_r + s_c} \rfloor`,
where :math:`S` is the sum of the entry and the sign is that of the table
above, applied after the shift. Because the augmented matrix
:math:`[N\ r]` is a Gram matrix, every entry is bounded by the geometric
mean of its two diagonals, so every stored magnitude is below
:math:`2^{37}` and every diagonal is at least :math:`2^{35}` unless its
sum is zero. The 40-bit words leave two bits of headroom for elimination.
The largest diagonal, shifted right by 24, is kept as the pivot threshold
:math:`\theta`.

Elimination
-----------

Rows are addressed through an order table, so a row exchange swaps two
3-bit entries. For k = 0 to 7:

1. The pivot is the entry of largest magnitude in column k among logical rows
   k to 7. On equal magnitudes the first row in logical order is kept. Its
   row is exchanged with row k in the order table.
2. If the pivot magnitude is below :math:`\theta` (that is, below about
   :math:`2^{-24}` of the largest diagonal), the system is singular.
3. For each row i below k, the factor
   :math:`f = \mathrm{trunc}(a_{ik} 2^{38} / a_{kk})` is formed by the divider.
   Partial pivoting keeps :math:`|f| \le 2^{38}`.
4. Each entry of row i from column k+1 to 8 becomes
   :math:`a_{ij} - \lfloor f a_{kj} / 2^{38} \rfloor`. The product is exact
   (79 bits) and the shift rounds toward minus infinity. A result outside the
   40-bit range sets the overflow flag and is stored wrapped. The accumulator
   is loaded with :math:`a_{ij} 2^{38} + 2^{38} - 1` and the three partial
   products are subtracted from it, so the result is bits 77 to 38 of the
   accumulator, with no subtractor after it.

Column k of the rows below is not cleared, because it is never read again.

Back substitution
-----------------

The solution :math:`y_k` of the scaled system is held with 32 fractional
bits, :math:`Y_k = y_k 2^{32}`. For k = 7 down to 0,

.. math::

   Y_k = \mathrm{trunc}\Big( \big(2^{32} a_{k8} - \sum_{j>k} a_{kj} Y_j\big) / a_{kk} \Big)

with the sum formed exactly in an 84-bit accumulator. :math:`Y_k` replaces the
diagonal entry :math:`a_{kk}`, which is no longer needed, so row k and the
row of :math:`Y_j` both show column j when the store turns to it. The
unknowns are :math:`b_k = Y_k 2^{s_k - s_8 - 32}`.

Division
--------

The divider is a restoring divider on magnitudes with the sign applied to the
quotient, so the quotient truncates toward zero. It takes the 84-bit
numerator and the 40-bit divisor in one cycle, forms their magnitudes in the
next, then develops one quotient bit a cycle for 39 cycles. The quotient magnitude must be below :math:`2^{39}`.
A numerator whose magnitude shifted right by 39 is not below the divisor
magnitude (a zero divisor included) sets the overflow flag.

Output scaling
--------------

With :math:`c = (0, 0, 14, 0, 0, 14, -14, -14)` the scaling of the unknowns,
coefficient k is :math:`h_k = Y_k 2^{e_k}` with
:math:`e_k = s_k - s_8 - 32 - c_k`, and :math:`h_8 = 1`. Let :math:`T` be the
largest of 1 and :math:`\mathrm{bitlen}(|Y_k|) + e_k` over the nonzero
:math:`Y_k`. Then

.. math::

   \mathit{exp} = T - 23, \qquad
   m_k = \mathrm{sign}(Y_k) \lfloor |Y_k| \, 2^{e_k - \mathit{exp}} \rfloor, \qquad
   m_8 = 2^{-\mathit{exp}}

so every :math:`|m_k| < 2^{23}`, the largest coefficient has 23 significant
bits, and :math:`h_8 = 1` is exact. An exponent above 0 (a coefficient of
:math:`2^{23}` or more) sets the overflow flag.

The result is solved when all of these hold: at least four inliers
(:math:`\sum 1 \ge 4`), no singular pivot, and no overflow in elimination,
division or output scaling. Otherwise ``solved`` is 0 and the frame
controller sends the winning hypothesis.

Microprogram
------------

The matrix store holds eight rows of nine 40-bit words. All rows turn together
by one column when rotated, so every row shows the same column at its head.
The program therefore reads and writes only heads, through two 8:1 read ports
(the pivot row and the row being updated) and one head write. Seeks are
rotations until the wanted column is at the head, and because every loop
bound is fixed, so is every seek.

.. list-table::
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - moment
     - 256 slots of 32 cycles
     - 8,192
   * - scales
     - pipeline drain, six diagonal sums, :math:`s_c`, inlier count
     - 11
   * - build
     - 9 columns of 8 entries (read, shift, negate, write) and one rotation
     - 108
   * - elimination
     - 8 pivot searches, 28 divisions of 41 cycles, 168 updates of 10 cycles, seeks
     - 3,015
   * - back substitution
     - 8 divisions of 42 cycles, 28 products of 3 cycles, drains, seeks
     - 640
   * - output
     - exponent pass and mantissa pass over the eight unknowns
     - 114
   * - total
     -
     - 12,080

The solve phases take 3,888 cycles. The unit finishes 720 cycles before
the end of its 12,800-cycle slot.

Datapath
--------

.. list-table::
   :header-rows: 1

   * - block
     - structure
   * - multiplier
     - 18 x 40 signed, four stages: operand registers, two carry-save trees
       of nine partial-product rows with a four-to-two reduction into one
       carry-save pair, the low 29 bits of the sum with their carry, and the
       high 29 bits
   * - accumulation
     - an addend register (the product shifted by 0, 17 or 34 bits, negated
       for a subtraction), then one 84-bit adder into a sum register or the
       accumulator
   * - sums
     - 24 registers of exact width (1,119 bits), one clock gate each, one 24:1
       read port into a 74-bit operand register, selected by a one-hot
       register that is decoded a cycle ahead
   * - matrix store
     - 8 x 9 x 40 bits, one gate for the rotating body and one for each row
       head; the two read ports are selected by registered row numbers
   * - divider
     - 40-bit remainder, 39-bit quotient shift register, 41-bit subtractor
   * - shifter
     - 74-bit arithmetic shifter for the entries and the mantissas
       (amounts -128 to 63, registered a cycle ahead), a register for the
       negated entry ahead of the head write, 74-bit bit-length encoder as a
       seven-level tree

Wider operands pass through the multiplier as 17-bit pieces: the low and middle
pieces unsigned, the top piece (bits 39 to 34) signed. A 40 x 40 product takes
three passes.

Every register group is behind its own clock gate. The control registers see
a clock from ``start`` to the end of ``busy`` (and during reset), so nothing
in the unit toggles while it is idle.

Accuracy
--------

The model tests fit synthetic scenes in raw units: rotations of 2 and 10
degrees, a shift of 200 pixels, a yaw of plus and minus 1 degree at a focal
length of 3,000 pixels, and a combination with a zoom of 1.02. The reference
points are drawn over the whole 16-bit coordinate range, which spans 107% of
the 3840 x 2160 frame in x and 190% in y, and the destinations are rounded to
raw units. The maps are compared at the four frame corners.

.. list-table:: Model tests
   :header-rows: 1

   * - case
     - bound at the corners
   * - 256 inliers, no noise, against the true map
     - 0.03 pixel
   * - 256 inliers, noise of 4 raw units (0.25 pixel), against the true map
     - 0.3 pixel

Against the exact rational solution of the same sums, the error depends on
the number of inliers, on how far they spread and on where they lie. The
survey draws the inliers over the whole of a box that spans the stated share
of the frame in x and in y, at a random place in the frame, with no noise and
with 2 raw units. In each of 20 draws (``scripts/accuracy_survey.py refit
--trials 1000`` with seeds 1 to 20) every scene of the model tests is fitted
1,000 times for each box and inlier count. Each entry below thus rests on
120,000 drawn fits, of which those reported as singular are left out.

The figures and bounds below hold for inliers spread in this way over the
whole of a box of the stated span. They do not hold for every set of that many
inliers that lies inside such a box. Inliers gathered in a smaller part of the
frame, above all away from its centre, can exceed them. For example, 64
inliers within a tenth of the frame's width and height at one of its corners
give up to 0.5 pixel, and 256 inliers in a strip across the frame a twentieth
of its height give up to 0.1 pixel (run record "Accuracy surveys", section
"Inliers in part of the frame"). A box of a tenth at the centre of the frame
gives 0.002 pixel.

With 4 to 6 inliers the error has a heavy tail and no useful bound exists.
The largest error of one draw differs from that of the next by orders of
magnitude. In the 20% x 100% box, for example, the largest errors seen are
about 2 x 10^8 pixels with 4 inliers, 5,850 pixels with 5 and 19.5 pixels
with 6, and in the whole frame 58,700 pixels with 4 inliers and 21 pixels
with 5. Eight inliers keep a tail in every box but the whole frame. A bound
is given below only where every draw stayed well within it.

.. list-table:: Corner error against the exact solution (pixel)
   :header-rows: 1

   * - span x, y
     - inliers
     - largest seen
     - bound
   * - 100%, 100%
     - 8, 16, 64 and 256
     - 0.003
     - 0.005
   * - 50%, 50%
     - 8
     - 0.077
     - none
   * - 50%, 50%
     - 16, 64 and 256
     - 0.003
     - 0.005
   * - 100%, 20%
     - 8
     - 0.26
     - none
   * - 100%, 20%
     - 16, 64 and 256
     - 0.003
     - 0.005
   * - 20%, 100%
     - 8
     - 0.50
     - none
   * - 20%, 100%
     - 16
     - 0.013
     - none
   * - 20%, 100%
     - 64 and 256
     - 0.003
     - 0.005

Over the inlier counts surveyed, and with the inliers spread over the whole of
the box, the fixed-point solution agrees with the exact least-squares solution
within 0.005 pixel at the corners from 16 inliers in the 100% x 100%, 50% x
50% and 100% x 20% boxes, from 8 over the whole frame and from 64 in the 20% x
100% box. The error comes from the 37-bit equilibrated matrix, which leaves
few significant bits when a few points spread thinly in one direction, or when
the points lie in a small area far from the centre. Four inliers fix the map
exactly, and four points near a line give a system that is nearly singular but
whose pivots stay above the threshold, so the error at the corners can reach
millions of pixels. The remaining error against the true map comes from the
rounding of the destinations and from the noise. A set of collinear points
gives a pivot of a few LSB against a threshold of several thousand and is
reported as singular.

Size and timing
---------------

The unit timing script (``scripts/unit_sta.sh refit lg_refit``) synthesizes
the unit with Yosys, Kogge-Stone adders and the flow's ABC speed script on the
ASAP7 LVT and RVT SS libraries, and times it with OpenSTA at 842 ps with
25 ps of uncertainty, a 5% late derate, an ideal clock and no wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before pipelining
     - pipelined
     - product add split
   * - cells
     - 18,229
     - 25,230
     - 24,842
   * - flip-flops
     - 5,222
     - 5,915
     - 5,809
   * - clock gates
     - 44
     - 51
     - 51
   * - worst slack
     - -748 ps
     - -42 ps
     - -4.8 ps
   * - total negative slack
     - -684 ns
     - -0.76 ns
     - -5.2 ps

The last column is from the run recorded in ``runs/placement-pipelining.rst``.
The unit still misses the clock by a few picoseconds. ABC maps the flattened
unit to one global delay and relaxes every shorter path to it, so the
remaining near-critical paths (the divider step, the 84-bit accumulation, the
sum of the two squares into q, the state machine and the operand magnitude)
end within a few picoseconds of each other, and which of them is worst
changes from one synthesis to the next. Each half of the split product add
is relaxed in the same way but ends 10 to 40 ps inside the clock.

The size is about 2.8 times the estimate of 9,000 cells in the plan. The
carry-save multiplier is larger than the array that Yosys builds from a plain
product, and the pipeline added about 600 flip-flops.

The matrix store and the sums are flip-flops because no SRAM is free in the
refit slot and the unit has no second memory port.
