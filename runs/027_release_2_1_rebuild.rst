==================================================================
027: Release 2.1 rebuilt from its commit
==================================================================

Release 2.2 is built on release 2.1's layouts, which ``make`` still builds
from the mainline. ``make release-rebuild RELEASE=2.1`` rebuilt release 2.1
from its own commit, 2f62b0b, in a clone of its own, and compared every
figure that run 024 recorded (commit 8986c9b) for its four sign-off
configurations: ``vgm_part_150``, ``vgm_part``, ``vgm_top_150`` and
``vgm_top``.

The target ran from main at commit 3b3d369 with the release's entry in
``scripts/releases.mk`` added (commit f5c2e88), with 8 threads
(``THREADS=8 SIGNOFF_JOBS=8``), beside the development runs of release 2.2
(run 026, 4 to 6 threads). That commit's ``make signoff`` passed 21 of 21
steps::

    PASS layout_vgm_part (41 s)
    PASS signoff_vgm_part_150 (578 s)
    PASS signoff_vgm_part_133 (576 s)
    PASS views_vgm_part (4 s)
    PASS layout_vgm_top (51 s)
    PASS signoff_vgm_top_150 (543 s)
    PASS signoff_vgm_top_133 (519 s)
    PASS release_vgm_part_150 (374 s)
    PASS release_vgm_top_150 (587 s)
    ...
    21 passed, 0 failed

The comparison ended as follows (``build/releases/2.1/compare.txt``)::

    verdicts: vgm_part_150: PASS, vgm_part: PASS, vgm_top_150: PASS, vgm_top: PASS
    66 recorded figures: 66 equal, 0 within 2%, 0 differ, 0 missing

Every figure was equal, so release 2.1 is rebuilt exactly from its commit.
The steps took 3,395 s in all, and run 024's whole ``make signoff`` 3,706 s.

Not checked here: the lock, since a clone under ``build/`` has no lock
folder beside it, and the hand-off views of release 2.1.
