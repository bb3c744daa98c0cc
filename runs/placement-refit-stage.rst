==========================================
Placement after the refit multiplier stage
==========================================

``make place`` at commit 3328676, which registers the refit multiplier's
carry-save pair so that the 58-bit carry-propagate add has a cycle of its
own, and shortens the refit's operand, matrix-entry and coordinate paths.
Synthesis gave 88,439 cells (12,306 um2 of cells). The core came to
281.12 x 140.94 um with a 34.95 um lane channel. ``check_place`` and
``check_floorplan`` passed.

The change did not improve the worst slack (``make triage``)::

   595 failing endpoints, worst -67.9 ps, total -7829 ps
   unit                      count    worst      total
   u_lane_array                416    -24.4      -4510
   u_scorer                     79    -41.1      -1384
   u_generator                  55    -39.4       -841
   u_regs                       18    -30.4       -467
   u_refit                      16    -67.9       -338
   u_frame_ctrl                 11    -27.8       -288

The refit's failing endpoints fell from 299 to 16, but its worst path is
now the 58-bit add alone, from the new pair registers to the product::

   u_refit/u_multiplier.final_sum[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   70.01
   u_refit/_25561_/Y (OA21x2_ASAP7_75t_SL)                            349.74
   u_refit/_25562_/Y (MAJx2_ASAP7_75t_SL)                             381.42
   ... 13 more levels, mostly MAJ, OA and AO cells
   u_refit/u_multiplier.product[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    844.11
   data required time                                                 776.25

A prefix adder of 58 bits needs about seven levels. The mapped one has 26,
almost all SLVT, so the structure and not the cell choice is at fault. The
flow maps adders to Kogge-Stone before ABC, and ABC's speed script then
recovers area on every path shorter than the unit's longest one, which
turns the prefix tree back into a carry chain. The same effect explains why
the unit timing script moved by tens of picoseconds between equal runs.

Next: give each wide adder its architecture after placement
(``SWAP_ARITH_OPERATORS`` with hierarchical OpenROAD), or hold the refit's
adders out of ABC's area recovery, and judge the result at placement. The
lane-array paths (query and reference registers fed from the descriptor
banks across the channel, -24.4 ps) and the scorer and generator paths that
appeared in this run (-41.1 and -39.4 ps) are the next group.
