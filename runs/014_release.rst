=============================================
014: Closing runs and release 1.0
=============================================

Commit b3742db was cloned into a fresh folder beside the working one, with an
empty build folder and 8 threads, and run as the release: ``make signoff``,
then the sign-off command with ``--release`` on the partition and on the
top, then ``make handoff`` and the read-back of the top's views, and the
bad-input cases of the project's checks. The clone stood where the sign-off
command finds the locked limits, so its lock item was judged.

``make signoff`` took 45 minutes and ended as follows.

.. code-block:: text

   PASS layout_vgm_part (60 s)
   PASS signoff_vgm_part (1338 s)
   PASS views_vgm_part (12 s)
   PASS layout_vgm_top (77 s)
   PASS signoff_vgm_top (1101 s)
   PASS floorplan_vgm_part (1 s)
   PASS floorplan_vgm_top (2 s)
   PASS scan_shift (7 s)
   PASS reset_xcheck (3 s)
   PASS flat_timing (35 s)
   PASS flat_ir (27 s)
   PASS ir_maps (34 s)
   PASS worst_paths (6 s)
   13 passed, 0 failed

The verdicts of the sign-off runs, the first two with ``--record``, were the
following.

.. code-block:: text

   SIGNOFF PASS vgm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS vgm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS vgm_top: 31 passed; not applicable: frozen, rebuilt, faults              (--release)

The final DEF files of both levels are identical, byte for byte, to those of
the working build of run 013, and so are the IR maps and the picture of the
routed top. The figures are those of run 013 and are given in the following
table against run 012.

======================================  =====================  =====================
Figure                                  Run 012                Run 014
======================================  =====================  =====================
Partition setup / hold, worst mode      +0.435 / +0.071 ns     +0.737 / +0.072 ns
Top setup / hold, worst mode            +0.609 / +0.112 ns     +0.563 / +0.112 ns
Flat setup / hold                       +0.583 / +0.071 ns     +0.562 / +0.072 ns
Flat core-clock skew, partitions        0.331 ns               0.185 ns
Top capture-mode port skew              0.440 ns               0.428 ns
Flat IR drop, worst rail (1.25 x)       5.71 mV (0.475%)       4.43 mV (0.369%)
Top's own IR drop (virus)               0.355%                 0.269%
Partition's own IR drop (virus)         0.050%                 0.048%
Partition power (virus window)          21.7 mW                20.8 mW
Partition utilization                   53.8%                  53.6%
Overflow after repair, part / top       347 / 47 edges         24 / 23 edges
Mutants, top all / control              28/30, 20/20           28/30, 20/20
Mutants, partition all / control        29/30, 18/20           29/30, 18/20
Coverage, top lines / branches          100% / 99.6%           100% / 99.6%
======================================  =====================  =====================

The hand-off and the cases ended as follows.

.. code-block:: text

   handoff exit 0 after 145 s, 46 views in build/handoff
   readback: 0 of 60 checks failed
   flat-ir-cases exit 0
   ir-maps-cases exit 0
   handoff-readback-cases exit 0
   handoff-activity-cases exit 0
   check-floorplan-cases-vgm_part exit 0
   check-floorplan-cases-vgm_top exit 0

Each case target passes only when its check fails on the bad input for the
reason that the input must cause. The activity files cover 417,437 to
433,789 ns of the workload run, and OpenROAD's ``read_saif`` annotated every
cell pin of both final layouts from them. The read-back found the top's
abstract, GDS, netlist, models of both modes, parasitics and constraints as
the integration notes give them. The release bars took 9 minutes on the
partition and 17 on the top, and the whole run 76 minutes.

Two probes followed on the release GDS of the top. The deck check alone with
the kit's extra rules, from a copy of the top's configuration with
``extra_rules = true`` (``--only drc``), passed its 3 items in 2,013 s. The
kit's antenna deck, changed so that no diode counts as a driver (the
stricter copy of run 012), ran every rule in 18 minutes and wrote a report
with no marker.

Nothing in ``signoff/pending`` was open, and nothing is. The release is
commit b3742db. What it leaves open is listed in the README.
