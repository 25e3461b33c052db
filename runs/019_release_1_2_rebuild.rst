==================================================================
019: Release 1.2 rebuilt from its commit
==================================================================

The sources of release 1.2 are now the mainline. At commit cb623de the CLIP
patch was folded into the RTL, the reference model, the cases, the testbench
and the interface specification, and the ECO stages, the patch and the ECO
sign-off configurations left main, because they patch the routed database of
release 1.1. The sign-off command's lock, design and bench checks passed on
the folded sources at the 150 MHz period of 6.666 ns at that commit: lock 3
of 3, design 14 of 14 and bench 16 of 16 items, with
``bench_sample_interval_cycles`` = 2 and ``bench_latency_cycles`` = 16.
Since main now builds the 150 MHz grade, release 1.2 is no longer built from
main, and this run rebuilt it from its own commit.

The rebuild
===========

``make release-rebuild RELEASE=1.2`` clones the repository with ``git clone
--no-local`` into a fresh ``build/releases/1.2/src``, checks out commit
d57adec, links the clone's ``build`` to an empty ``build/releases/1.2/build``
and runs that commit's own ``make signoff`` there, with its log kept as
``build/releases/1.2/signoff.log``. The release's scripts write ``build/`` by
name rather than through BUILD, so the link gives the clone its own build.
The target then compares the figures of each sign-off run of the rebuild
(``report.json``) with the rows that the release's run committed to the
sign-off record. It fails where a figure differs by more than the record's
tolerance of 2% (2% of the period for a slack), or where a recorded figure is
missing. The commits of each release and of its record are given in the
following table.

=======  ========  ===========  ====  ===============================================
Release  Commit    Record at    Run   Rows compared
=======  ========  ===========  ====  ===============================================
1.0      b3742db   5e3da1d      014   vgm_part, vgm_top
1.1      ec5e2d8   928217b      015   vgm_part, vgm_top
1.2      d57adec   85a2003      018   vgm_part, vgm_top, vgm_part-eco, vgm_top-eco
=======  ========  ===========  ====  ===============================================

The target was run once, for release 1.2, from main at commit 1478d34 with
4 threads, because other runs shared the machine:

.. code-block:: text

   THREADS=4 SIGNOFF_JOBS=4 make release-rebuild RELEASE=1.2

It ended with exit status 0 after 3,268 s. ``make signoff`` of commit d57adec
passed 27 of 27 steps in 3,267 s (54 minutes), against 2,432 s at 8 threads in
run 018. The four sign-off runs took most of it.

.. code-block:: text

   PASS layout_vgm_part (37 s)
   PASS signoff_vgm_part (810 s)
   PASS views_vgm_part (3 s)
   PASS layout_vgm_top (46 s)
   PASS signoff_vgm_top (622 s)
   ...
   PASS eco_layout_vgm_part (24 s)
   PASS eco_signoff_vgm_part (823 s)
   PASS eco_views_vgm_part (4 s)
   PASS eco_layout_vgm_top (31 s)
   PASS eco_signoff_vgm_top (757 s)
   ...
   27 passed, 0 failed

Each of the other 17 steps took 1 to 19 s. The verdicts of the four sign-off
runs were the following.

.. code-block:: text

   SIGNOFF PASS vgm_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vgm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS vgm_part-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS vgm_top-eco: 30 passed; not applicable: lock, rebuilt, faults, record

Each run passed one check fewer than in run 018, the lock. The sign-off
command finds the project's lock beside the project's folder, and the clone
in the build folder has none beside it. The lock of today is the mainline's,
with the 150 MHz limits and the folded testbench and cases, so the files of
commit d57adec would not match it either (10 of the lock's 27 files differ
from the release's, and 5 are not in the release).

Figures
=======

The main figures of the rebuild against those of run 018 are given in the
following table. Slacks are the worst over the modes, setup at the slow
corner and hold at the fast one.

===================================  ==========  ==========  ==========  ==========
Figure                               1.1, 018    1.1, 019    1.2, 018    1.2, 019
===================================  ==========  ==========  ==========  ==========
Partition setup slack (ns)           +0.716      +0.716      +0.311      +0.311
Partition hold slack (ns)            +0.097      +0.097      +0.108      +0.108
Top setup slack (ns)                 +0.437      +0.437      +0.099      +0.099
Top hold slack (ns)                  +0.113      +0.113      +0.113      +0.113
Flat setup slack (ns)                +0.437      +0.437      +0.100      +0.100
Flat hold slack (ns)                 +0.097      +0.097      +0.108      +0.108
Partition power, virus (mW)          20.83       20.83       20.91       20.91
Top power, partitions in (mW)        99.85       99.85       100.17      100.17
Partition's own IR drop, VDD (mV)    1.34        1.342       1.35        1.345
Top's own IR drop, VDD (mV)          3.66        3.662       3.67        3.666
Flat IR drop, worst rail (mV)        5.07        5.07        5.08        5.08
Partition cells at synthesis         15,033      15,033      15,059      15,059
Top's cells at synthesis             4,681       4,681       4,681       4,681
Partition cell area (um2)            266,827     266,827     267,506     267,506
Top cell area (um2)                  231,185     231,185     231,213     231,213
Cells added, partition / top         \-          \-          69 / 27     69 / 27
===================================  ==========  ==========  ==========  ==========

Run 018 gives the IR drop to two decimals, 1.345 mV rounded up. The setup
and hold slack of every mode and corner of the four runs, 72 figures, equal
the tables of run 018 to the picosecond, and so do coverage, mutants, cells
removed and nets rerouted.

All 66 rows of the four runs in the sign-off record at commit 85a2003 were
equal in the rebuild at the record's precision, so none came near the
tolerance. The comparison ended as follows (``build/releases/1.2/compare.txt``).

.. code-block:: text

   verdicts: vgm_part: PASS, vgm_top: PASS, vgm_part-eco: PASS, vgm_top-eco: PASS
   66 recorded figures: 66 equal, 0 within 2%, 0 differ, 0 missing

The final DEF files of the top and of both ECO levels were byte for byte
those of the working build. The working build's partition had been rebuilt
from the mainline during this run, so its DEF was not compared.

The comparison was seen to fail once on a bad input. ``make
release-compare-cases`` gives it a partition report whose setup slack is
0.2 ns below the record of run 015, beyond 2% of the 7.518 ns period, and
expects the failure.

.. code-block:: text

   vgm_part      setup_slack_ns                      0.715697        0.515697  DIFFERS
   16 recorded figures: 15 equal, 0 within 2%, 1 differ, 0 missing

Left unchecked
==============

- The lock check was not applicable in the rebuild, as given above.
- The release bars (``--release``) on both ECO configurations, the hand-off,
  its read-back and the bad-input cases of run 018 were not run again.
- Releases 1.0 and 1.1 were not rebuilt. The target takes them, with the
  records of runs 014 and 015.
- Only the rows of the sign-off record are compared by the target. The other
  figures of the table above were read off the rebuild's reports.
- The deck check with the kit's extra rules and the antenna probe of run 018
  were not repeated.
