=========================================
011: make signoff from a clean checkout
=========================================

``make signoff`` was run in a fresh clone of commit c210227, with an empty
build folder and 8 threads. It built both levels from the RTL to GDS, ran
the sign-off command on the partition and then on the top, and ran the
project's own checks. It took 37 minutes and ended as follows.

.. code-block:: text

   PASS layout_vgm_part (82 s)
   PASS layout_vgm_top (70 s)
   PASS signoff_vgm_part (1051 s)
   PASS signoff_vgm_top (961 s)
   PASS floorplan_vgm_part (2 s)
   PASS floorplan_vgm_top (1 s)
   PASS scan_shift (8 s)
   PASS reset_xcheck (4 s)
   PASS flat_timing (33 s)
   PASS flat_ir (18 s)
   10 passed, 0 failed

Both sign-off runs ended in SIGNOFF PASS, with the figures of run 008. The
final DEF files of both levels are identical to those of runs 008 and 009,
byte for byte, so the layouts rebuild exactly at a fixed thread count. The
GDS files differ only in the time stamps that the stream writer puts in.

The clone stood outside the working folder, where the sign-off command
found no locked limits to compare, so its lock item was not applicable in
this run. The lock was compared in the runs of 008 and 012.
