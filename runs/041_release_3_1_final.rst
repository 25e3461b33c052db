==================================================================
041: Release 3.1 from a clean checkout, every step passed
==================================================================

``make signoff`` ran from a fresh clone of commit 7f557e8, which writes
down the two timing differences that run 040 found, with an empty build
folder, an empty home folder and 8 threads, beside the deck probe of
``vgm_top``. It took 5,368 s and ended as follows::

    PASS signoff_vgm_part_150 (583 s)
    PASS signoff_vgm_part_133 (641 s)
    PASS signoff_vgm_top_150 (605 s)
    PASS signoff_vgm_top_133 (636 s)
    PASS signoff_vgm_top_w512 (710 s)
    PASS release_vgm_part_150 (409 s)
    PASS release_vgm_top_150 (602 s)
    PASS release_vgm_top_w512 (706 s)
    PASS spares (10 s)
    PASS correlation_part_150 (5 s)
    PASS correlation_part_133 (5 s)
    PASS correlation_top_150 (6 s)
    PASS correlation_top_133 (6 s)
    PASS correlation_w512 (5 s)
    ...
    36 passed, 0 failed

All eight sign-off runs ended in SIGNOFF PASS, the three with the release
bars included. The final DEFs of the partition and both tops are
byte-identical to run 040's, and the sign-off record that the run wrote
(``runs/signoff.csv``, 24 rows changed against release 3.0's) equals run
040's in every figure, so the figures, the hand-off, the read-back and the
bad-input cases of run 040 stand for this commit. The record is committed
from this run. Release 3.1 is commit 7f557e8.
