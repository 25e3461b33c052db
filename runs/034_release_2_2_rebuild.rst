==================================================================
034: Release 2.2 rebuilt from its commit
==================================================================

Release 3.0 removes release 2.2's patch and ECO steps from main, so release
2.2 is now built only from its own commit. ``make release-rebuild
RELEASE=2.2`` rebuilt it from commit 01bd434 in a clone of its own and
compared every figure that run 028 recorded (commit 2ecc6d4) for its six
sign-off configurations: ``vgm_part_150``, ``vgm_part``, ``vgm_top_150``,
``vgm_top``, ``vgm_top_eco_150`` and ``vgm_top_eco``. Release 2.2's tree
links the partition's runs into its ECO folder, so the comparison script
now reads a report reached twice only once (commit fb1e924, with a case in
``make release-compare-cases``).

The target ran from a clone of main at commit fb7779c with the release's
entry and the comparison script of commit fb1e924, with 8 threads (``THREADS=8 SIGNOFF_JOBS=8``), beside
the clean release run of release 3.0 (run 033) and development runs, up to
24 threads in all. The release's ``make signoff`` passed 36 of 36 steps in
6,493 s::

    PASS layout_vgm_part (63 s)
    PASS signoff_vgm_part_150 (771 s)
    PASS signoff_vgm_part_133 (732 s)
    ...
    PASS eco_layout (56 s)
    PASS eco_signoff_150 (665 s)
    PASS eco_signoff_133 (673 s)
    PASS eco_release_150 (590 s)
    PASS eco_masks (11 s)
    ...
    36 passed, 0 failed

The comparison ended as follows (``build/releases/2.2/compare.txt``)::

    verdicts: vgm_part_150: PASS, vgm_part: PASS, vgm_top_150: PASS, vgm_top: PASS, vgm_top_eco_150: PASS, vgm_top_eco: PASS
    100 recorded figures: 100 equal, 0 within 2%, 0 differ, 0 missing

Every figure was equal, so release 2.2 is rebuilt exactly from its commit,
its ECO included. Not checked here: the lock (a clone under ``build/`` has
no lock folder beside it) and the hand-off views of release 2.2, which
``make release-handoff RELEASE=2.2`` collects from the rebuilt tree.
