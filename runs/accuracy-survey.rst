================
Accuracy surveys
================

These surveys need no layout. They run the Python models of the generator
and the refit, against which the testbench checks the RTL bit for bit, over
random scenes of the specification's Accuracy sections. A survey
of one seed gives the largest corner error of one draw. The earlier figures
of these sections were the largest errors of the draw of seed 1 (0.64 pixel
for the generator, and the refit table of 20 fits of each scene), stated as
if they held for every scene, and later draws exceeded them.

Generator
=========

``python3 scripts/accuracy_survey.py generator --scenes 10000 --seed N`` for
N = 1 to 18, each scene in all 24 sample orders. The largest error of seed 8
is the scene at rotation 3.5 degrees, shift 90 pixels and yaw 0.70 degree
spanning 72% x 61% in the order (1, 0, 2, 3), at 0.680 pixel, and seed 18
gives 0.740 pixel at rotation 3.7 degrees, shift 16 pixels, yaw -0.64 degree
and the same span.

.. list-table:: Largest corner error of one draw of 10,000 scenes (pixel)
   :header-rows: 1

   * - seed
     - every order
     - orders along the edges
   * - 1
     - 0.636
     - 0.569
   * - 2
     - 0.654
     - 0.471
   * - 3
     - 0.642
     - 0.499
   * - 4
     - 0.553
     - 0.550
   * - 5
     - 0.602
     - 0.471
   * - 6
     - 0.648
     - 0.524
   * - 7
     - 0.579
     - 0.524
   * - 8
     - 0.680
     - 0.572
   * - 9
     - 0.674
     - 0.495
   * - 10
     - 0.630
     - 0.482
   * - 11
     - 0.633
     - 0.530
   * - 12
     - 0.609
     - 0.530
   * - 13
     - 0.657
     - 0.480
   * - 14
     - 0.610
     - 0.501
   * - 15
     - 0.596
     - 0.505
   * - 16
     - 0.600
     - 0.530
   * - 17
     - 0.599
     - 0.538
   * - 18
     - 0.740
     - 0.555

The largest error seen is 0.740 pixel in every order and 0.572 pixel along
the edges. Seventeen of the 18 draws stay below 0.69 pixel and one reaches
0.74, so the specification gives the figures as the largest seen and states
that they are no bound.

Refit
=====

``python3 scripts/accuracy_survey.py refit --trials 1000 --seed N`` for
N = 1 to 20. Each draw fits every one of the six scenes of the model tests
1,000 times for each box and inlier count, alternately with no noise and with
2 raw units, and compares the corners with the exact solution of the same
sums. Each entry gives the range, over the 20 draws, of the largest error of
one draw.

.. list-table:: Largest corner error of one draw against the exact solution (pixel)
   :header-rows: 1

   * - span x, y
     - 4 inliers
     - 5
     - 6
     - 8
     - 16
     - 64
     - 256
   * - 100%, 100%
     - 21.2 to 58,686
     - 0.094 to 21.3
     - 0.004 to 0.109
     - 0.002 to 0.003
     - 0.002 to 0.003
     - 0.002 to 0.003
     - 0.002 to 0.003
   * - 50%, 50%
     - 202.9 to 4,052,243
     - 0.593 to 16.2
     - 0.030 to 0.362
     - 0.002 to 0.077
     - 0.002 to 0.003
     - 0.002 to 0.003
     - 0.002 to 0.003
   * - 100%, 20%
     - 108.9 to 7,340,655
     - 1.16 to 1,386
     - 0.175 to 7.20
     - 0.008 to 0.262
     - 0.002 to 0.003
     - 0.002 to 0.003
     - 0.002 to 0.003
   * - 20%, 100%
     - 3,501 to 218,336,615
     - 5.54 to 5,850
     - 0.289 to 19.5
     - 0.016 to 0.500
     - 0.003 to 0.013
     - 0.002 to 0.002
     - 0.002 to 0.003

With 4 to 6 inliers the largest error of one draw spreads over one to five
orders of magnitude from draw to draw. With 8 inliers it spreads widely in
every box but the whole frame, and with 16 in the 20% x 100% box it ranges
from 0.003 to 0.013. The specification
gives no bound for these and gives 0.005 pixel, against 0.003 seen in every
draw, for the other entries. Inlier counts between those of the table were
not surveyed.

Inliers in part of the frame
============================

The boxes of the survey above are placed at random and the inliers spread over
the whole of each box. Smaller boxes were then drawn to see whether the bounds
hold for any set of that many inliers inside a box of the stated span. Each
command below ran for N = 1 to 4, and each entry gives the range over the four
seeds of the largest error of one draw.

- At the corner of the frame at raw (0, 0): ``python3
  scripts/accuracy_survey.py refit --seed N --trials 300 --place corner
  --span 0.1 0.1 --span 0.2 0.2 --counts 16 64 256`` with ``--scene`` for
  each scene but ``rotation_shift``.
- At the centre: the same with ``--place centre`` and every scene.
- In strips at random places: ``python3 scripts/accuracy_survey.py refit
  --seed N --trials 300 --span 1.0 0.05 --span 0.05 1.0 --counts 8 16 64
  256``.

.. list-table:: Largest corner error of one draw in smaller boxes (pixel)
   :header-rows: 1

   * - span x, y
     - place
     - 8 inliers
     - 16
     - 64
     - 256
   * - 10%, 10%
     - corner
     - not run
     - 1.26 to 3.19
     - 0.36 to 0.51
     - 0.26 to 0.36
   * - 20%, 20%
     - corner
     - not run
     - 0.057 to 0.092
     - 0.019 to 0.021
     - 0.012 to 0.014
   * - 10%, 10%
     - centre
     - not run
     - 0.002
     - 0.002
     - 0.002
   * - 20%, 20%
     - centre
     - not run
     - 0.002
     - 0.002
     - 0.002
   * - 100%, 5%
     - random
     - 0.30 to 0.69
     - 0.016 to 0.21
     - 0.012 to 0.051
     - 0.012 to 0.099
   * - 5%, 100%
     - random
     - 0.52 to 1.10
     - 0.15 to 0.21
     - 0.021 to 0.028
     - 0.019 to 0.024

The 2 degree rotation alone, with ``--trials 30 --scene rotation`` and the
same seeds, gives 0.21 to 0.49 pixel for 64 inliers in the 10% x 10% box at
the corner and at most 0.002 pixel at the centre.

Every one of these boxes lies inside a box of the survey above. At the corner
and in the strips the error exceeds the bound of 0.005 pixel many times over,
and more so as the box shrinks, while boxes of the same sizes at the centre
stay within it. The specification therefore gives its figures and bounds for inliers
spread over the whole of a box of the stated span, and names the corner box
as an example of inliers that exceed them.

Not run
=======

The surveys run the Python models alone. No random scene of them was run on
the RTL, and no survey covers motions or noise outside those of the Accuracy
sections. Boxes were placed at one corner and at the centre only. The
``rotation_shift`` scene was left out at the corner because its shift of 500
and -300 pixels maps the whole 10% x 10% box there outside the coordinate
range, where the survey keeps drawing points without end.
