==================================================================
031: Release 2.1 rebuilt from its commit, again
==================================================================

Release 3.0 changes the RTL that main builds, so release 2.1 is now only
reachable from its own commit. ``make release-rebuild RELEASE=2.1`` rebuilt
release 2.1 from commit 2f62b0b in a clone of its own and compared every
figure that run 024 recorded (commit 8986c9b) for ``vgm_part_150``,
``vgm_part``, ``vgm_top_150`` and ``vgm_top``.

The target ran from a clone of main at commit fb7779c, with 8 threads
(``THREADS=8 SIGNOFF_JOBS=8``), beside the development runs of release 3.0
(up to 16 threads in all). The release's ``make signoff`` passed 21 of 21
steps in 4,156 s (68 minutes with the clone)::

    PASS layout_vgm_part (43 s)
    PASS signoff_vgm_part_150 (650 s)
    PASS signoff_vgm_part_133 (744 s)
    PASS views_vgm_part (7 s)
    PASS layout_vgm_top (60 s)
    PASS signoff_vgm_top_150 (685 s)
    PASS signoff_vgm_top_133 (545 s)
    PASS release_vgm_part_150 (458 s)
    PASS release_vgm_top_150 (853 s)
    ...
    21 passed, 0 failed

The comparison ended as follows (``build/releases/2.1/compare.txt``)::

    verdicts: vgm_part_150: PASS, vgm_part: PASS, vgm_top_150: PASS, vgm_top: PASS
    66 recorded figures: 66 equal, 0 within 2%, 0 differ, 0 missing

Every figure was equal, as in run 027, so release 2.1 is still rebuilt
exactly from its commit with the tools of this machine.

Not checked here: the lock (a clone under ``build/`` has no lock folder
beside it) and the hand-off views of release 2.1.
