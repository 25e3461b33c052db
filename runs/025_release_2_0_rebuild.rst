==================================================================
025: Release 2.0 rebuilt from its commit
==================================================================

Release 2.1 changed the layouts of both levels, so release 2.0 is no longer
built from the mainline. ``make release-rebuild RELEASE=2.0`` rebuilt it
from its own commit, b1fe0b5, and compared every figure that run 022
recorded (commit db04067) for its four sign-off configurations:
``vgm_part_150``, ``vgm_part``, ``vgm_top_150`` and ``vgm_top``.

From release 2.0 on, ``make signoff`` also runs both 150 MHz configurations
once more with the release bars, under the same names. The comparison takes
only the recorded runs and leaves out those in ``release_*`` folders, which
would otherwise give two reports of one name (commit 3c047be). Its result
on run 022's own build folder was 66 of 66 figures equal before the rebuild.

The target ran from main at commit 3c047be with 4 threads
(``THREADS=4 SIGNOFF_JOBS=4``), beside the layouts of release 2.1 and its
clean run (run 024, 8 threads). That commit's ``make signoff`` passed 19
of 19 steps::

    PASS layout_vgm_part (52 s)
    PASS signoff_vgm_part_150 (1049 s)
    PASS signoff_vgm_part_133 (1034 s)
    PASS views_vgm_part (5 s)
    PASS layout_vgm_top (57 s)
    PASS signoff_vgm_top_150 (910 s)
    PASS signoff_vgm_top_133 (853 s)
    PASS release_vgm_part_150 (631 s)
    PASS release_vgm_top_150 (845 s)
    ...
    19 passed, 0 failed

The comparison ended as follows (``build/releases/2.0/compare.txt``)::

    verdicts: vgm_part_150: PASS, vgm_part: PASS, vgm_top_150: PASS, vgm_top: PASS
    66 recorded figures: 66 equal, 0 within 2%, 0 differ, 0 missing

Every figure was equal, so release 2.0 is rebuilt exactly from its commit
at this thread count. The steps took 5,519 s in all, against 3,682 s in run
022 with 8 threads on an otherwise idle machine.

Not checked here: the lock, since a clone under ``build/`` has no lock
folder beside it, and the hand-off views of release 2.0.
