==================================================================
038: Release 3.0 rebuilt from its commit
==================================================================

Release 3.1 changes the flow, so release 3.0 is now built only from its own
commit. ``make release-rebuild RELEASE=3.0`` rebuilt it from commit 97c932d
in a clone of its own and compared every figure that run 033 recorded
(commit 6a29844) for its five sign-off configurations: ``vgm_part_150``,
``vgm_part``, ``vgm_top_150``, ``vgm_top`` and ``vgm_top_w512``. Release
3.0's ``make signoff`` fails one step by its record (the derivative's spare
reach), so the target now runs the comparison after it, and fails unless
the failed steps are exactly those that the record lists
(``scripts/release_steps.py``, seen to fail on a log with another failed
step and on one cut short, in ``make release-compare-cases``).

The target ran from main at commit 62d59f4, with 8 threads (``THREADS=8
SIGNOFF_JOBS=8``), beside the development layouts and ``--only`` sign-off
runs of run 037 (up to 14 threads in all). The release's ``make signoff``
took 5,673 s and ended as follows::

    PASS signoff_vgm_part_150 (804 s)
    PASS signoff_vgm_part_133 (735 s)
    PASS signoff_vgm_top_150 (642 s)
    PASS signoff_vgm_top_133 (595 s)
    PASS signoff_vgm_top_w512 (756 s)
    PASS release_vgm_part_150 (459 s)
    PASS release_vgm_top_150 (604 s)
    PASS release_vgm_top_w512 (709 s)
    ...
    FAIL spares (10 s)
    ...
    30 passed, 1 failed: spares
    release_steps: 30 passed, failed only spares as recorded

The comparison ended as follows (``build/releases/3.0/compare.txt``)::

    verdicts: vgm_part_150: PASS, vgm_part: PASS, vgm_top_150: PASS, vgm_top: PASS, vgm_top_w512: PASS
    83 recorded figures: 83 equal, 0 within 2%, 0 differ, 0 missing

Every figure was equal, and the spare step failed on the same item and
figure as in runs 033 and 035 (reach inside the SRAM area 1,343.5 um), so
release 3.0 is rebuilt exactly from its commit. Not checked here: the lock
(a clone under ``build/`` has no lock folder beside it) and the hand-off
views of release 3.0, which ``make release-handoff RELEASE=3.0`` would
collect.
