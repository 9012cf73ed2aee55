Slice: timing-driven global placement
=====================================

The first slice netlist (183,198 cells, 22,130 flops) was placed with
``global_placement -timing_driven``. The placer reached its first timing
iteration at an overflow of 0.63 and then stayed in the resizer's rebuffering
pass::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 283, overflow: 0.634, keep resizer changes at: 0, HPWL: 1401436669
      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
   -------------------------------------------------------
           0 |     +0.0% |       0 |        0 |    184574

A stack sample showed ``rsz::Rebuffer::fullyRebuffer`` called from
``rsz::Resizer::findResizeSlacks`` for every driver. In the first attempt every
scan flop's SE pin was already on ``scan_en``, one net of 22,130 pins, and the
pass had not ended after 12 minutes. We moved the SE connection to the stitching
step after global placement. The pass then started on 139,815 pins and had not
printed a second line after 34 minutes, so the run was stopped. The top's own
63,000 cells behaved the same way (57,140 pins, no progress in 44 minutes).

Fix: both levels are placed for wire length (``GPL_TIMING_DRIVEN = 0``) and timing
is repaired right after stitching, with ``repair_design`` and ``repair_timing``
on the legal placement. That placement took 2 minutes for the slice and the
whole placement stage 12 minutes.

Not checked: whether a single timing iteration at a late overflow
(``-timing_driven_net_reweight_overflow``) finishes in useful time.
