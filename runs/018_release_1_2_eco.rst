==================================================================
018: Functional ECO of release 1.1, and release 1.2
==================================================================

Release 1.2 adds the CLIP register of saturation flags to every partition
and reads revision 2 in ID. It is made as a functional ECO on the routed
layouts of release 1.1: the RTL and flow scripts of release 1.1 stay as they
are, ``make`` still rebuilds and signs off release 1.1 from them, and the
change is a patch in ``eco/`` with a scripted stage on each level's routed
database. This run records the patch, the ECO stages, the figures before and
after, and the closing runs from a clean checkout of commit d57adec.

The patch
=========

``eco/clip.patch`` is a diff against the frozen files, which ``make
eco-source`` applies to a copy under ``build/eco/src/``. It changes:

- RTL: ``vgm_dot_product`` and ``vgm_fir`` give one saturation flag per
  gate on the edge that registers a limited value; ``vgm_part_cfg`` holds
  the four flags in CLIP (configuration word 0x701, write 1 to clear with
  byte 0's strobe, a set winning over a clear on the same edge) and reads
  them back; ``vgm_regs`` accepts offset 0x1C04 in every partition region
  and reads revision 2 in ID. No port of either level changes.
- Interface specification, sections 2.2, 3.4, 3.5 and 4.4, and the test
  section of the specification: the register, its timing against a write
  and a read, and the revision.
- Reference model and case generator: the flags and revision 2, a new case
  ``clip``, and CLIP reads at the end of the workload. The ID read that
  opens every case expects revision 2.
- Testbench: the workload's power window ends where its CLIP reads begin,
  and ``+window_only`` ends the workload there for the hand-off's activity
  run. Checks: reset value, each flag set by a saturating case in every
  partition, write 1 to clear by bit, a set and a clear on one edge, a read
  on the edge that sets a flag, 0x1C08 still SLVERR, ID revision 2, reset of
  one domain while a flag is set, and the workload's CLIP reads against the
  model. Each check was seen to fail on a copy of the RTL broken for it.

The findings of the review of the change are rows 22 to 29 of the
design review, each with the test that covers it.

The ECO stages
==============

``make eco-synth`` synthesizes the patched RTL with the release's synthesis
script. ``eco/cones.py`` then compares that netlist with the release's final
netlist register by register: a register of the new netlist whose name and
input cone match the release's stays, and for each new or changed register
it builds the cone from gates of the release netlist where a net computes
the same function (3 x 4,096 random patterns with a fixed seed, and
exhaustive comparison where the support is at most 24 inputs) and from new
gates only where none does. Gates left without loads are swept. The patch is
written as calls of the stage's Tcl procedures on named cells and nets
(``patch.tcl``).

The stage scripts ``eco/vgm_part.tcl`` and ``eco/vgm_top.tcl`` read the
release's ``final.odb`` and apply the patch, then: move an input of a new
cell to the nearest net of equal function; put new loads past a net's fanout
limit of 8 on a copy of its driver; clock each new flop from the leaf of the
nearest flop on the same clock; stitch each new flop into the shortest chain
of its clock after that chain's nearest flop; give each new cell room from
runs of fill cells, removing only the fill under it; place the new cells
with every other cell LOCKED; repair slew, load, wire length and setup on
the patch's own cells and nets only; destroy the wires of every net whose
pins changed or moved; and route them incrementally, repair antennas, fill
and write the views with the release's finish stage.

The patch and the layout change of each level are given in the following
table, from the change record (``6_eco_changes.txt``) and the sign-off
command's ``goals`` of the closing runs.

==========================================  ==================  ==================
Item                                        vgm_part            vgm_top
==========================================  ==================  ==================
Registers new / changed                     4 / 4               0 / 3
Cells of the patch (gates and flops)        63                  23
Of those, taken out again by repair         2                   0
Cells added by repair                       7                   4
Copies of a driver at its fanout limit      1                   0
Cells added, sign-off count (goal)          69 (150)            27 (50)
Cells removed (listed under ``except``)     20                  26
Cells resized, moved                        0, 0                0, 0
Nets routed again by the stage              157                 89
Nets rerouted, sign-off count               205                 161
Fill cells that gave way                    122                 47
Scan chain lengths, release 1.1             400, 400, 400, 401  604, 604, 604, 90
Scan chain lengths, release 1.2             402, 401, 401, 401  604, 604, 604, 90
==========================================  ==================  ==================

The sign-off command counts as rerouted every net whose wires differ from
the release's, which includes nets that the router moved aside while it
routed the released ones. The removed cells are the old read-back and
decode gates of ``u_cfg`` (partition) and of ``u_regs`` (top), which the
patch leaves without loads, and repair buffers on them. The clock tree keeps
its cells and places: the partition's four new flops are its only new sinks.

Figures before and after
========================

The setup and hold slack of each level's sign-off run, release 1.1 (the
rebuild of this run, equal to run 015) against release 1.2, is given in the
following tables in ns.

Setup:

=========  ======  ========  ========  ========  ========
Mode       Corner  Part 1.1  Part 1.2  Top 1.1   Top 1.2
=========  ======  ========  ========  ========  ========
func       slow    +0.716    +0.311    +0.437    +0.099
func       typ     +1.840    +1.786    +2.582    +2.583
func       fast    +2.354    +2.341    +2.911    +2.911
shift      slow    +17.370   +17.287   +16.720   +16.720
shift      typ     +18.322   +18.268   +19.234   +19.234
shift      fast    +18.836   +18.823   +20.646   +20.646
capture    slow    +0.716    +0.311    +0.437    +0.099
capture    typ     +1.840    +1.786    +2.377    +2.368
capture    fast    +2.354    +2.341    +2.911    +2.911
=========  ======  ========  ========  ========  ========

Hold, the same in all three modes:

=========  ========  ========  ========  ========
Corner     Part 1.1  Part 1.2  Top 1.1   Top 1.2
=========  ========  ========  ========  ========
slow       +0.331    +0.332    +0.340    +0.340
typ        +0.195    +0.195    +0.197    +0.197
fast       +0.097    +0.108    +0.113    +0.113
=========  ========  ========  ========  ========

In the partition the worst setup path after the ECO is a released path from
``u_cfg.addr[6]`` to a tap clock gate, through ``_13768_`` (nor4_1), whose
output the patch takes as an equal net for one input of ``eco_cone_3``; the
extra load and wire slowed that gate. In the top it is the AXI4-Lite
read-back select, the release's worst path too, which now runs from the
released decode through five gates of the patch and a repair buffer to
``u_regs.response_rdata[4]``. Both meet with the margins above.

The power and IR drop of the virus window, and the flat checks, are given in
the following table.

======================================  =====================  =====================
Figure                                  Release 1.1            Release 1.2
======================================  =====================  =====================
Partition power (virus window)          20.83 mW               20.91 mW
Partition's own IR drop (virus), VDD    1.34 mV (0.112%)       1.35 mV (0.112%)
Top power, partitions in                99.85 mW               100.17 mW
Top's own IR drop (virus), VDD          3.66 mV (0.305%)       3.67 mV (0.305%)
Flat IR drop, worst rail (1.25 x)       5.07 mV (0.423%)       5.08 mV (0.423%)
Flat setup / hold (own check)           +0.437 / +0.097 ns     +0.100 / +0.108 ns
Flat core-clock skew, partitions        0.308 ns               0.310 ns
Partition insertion delay, slow         1.220 ns               1.223 ns
Partition port skew                     0.135 ns               0.134 ns
Top capture-mode port skew              0.404 ns               0.401 ns
Partition cell area                     266,827 um2            267,506 um2
Top cell area                           231,185 um2            231,213 um2
Partition wire length                   1,072,379 um           1,090,075 um
Coverage, lines / branches (top)        100% / 99.58%          100% / 99.59%
Mutants caught, all / control (top)     93.3% / 100%           93.3% / 100%
Mutants caught, all / control (part)    96.7% / 90%            96.7% / 90%
======================================  =====================  =====================

The virus window is 417,437 to 433,789 ns in both releases. The flat
timing differs from the top's sign-off in the last digit only. The mutant
survivors are those of release 1.1: 2, 94 and 102 of the partition's draw
and, renumbered in the top's draw of the patched RTL, 19 and 30 (17 and 27
of release 1.1).

Closing runs
============

Commit d57adec was cloned into a fresh folder beside the working one, with
an empty build folder, an empty home folder and 8 threads, and run as for
release 1.1: ``make signoff``, then the sign-off command with ``--release``
on both ECO configurations, each with its own ``--out``, then ``make
handoff`` and the read-back of the views, and the bad-input cases.

``make signoff`` took 41 minutes (2,432 s) and ended as follows. The first
13 steps are release 1.1, as in run 015, and the rest release 1.2.

.. code-block:: text

   PASS layout_vgm_part (36 s)
   PASS signoff_vgm_part (554 s)
   PASS views_vgm_part (4 s)
   PASS layout_vgm_top (43 s)
   PASS signoff_vgm_top (492 s)
   PASS floorplan_vgm_part (1 s)
   PASS floorplan_vgm_top (2 s)
   PASS scan_shift (5 s)
   PASS reset_xcheck (1 s)
   PASS flat_timing (18 s)
   PASS flat_ir (15 s)
   PASS ir_maps (22 s)
   PASS worst_paths (4 s)
   PASS eco_layout_vgm_part (32 s)
   PASS eco_signoff_vgm_part (631 s)
   PASS eco_views_vgm_part (4 s)
   PASS eco_layout_vgm_top (26 s)
   PASS eco_signoff_vgm_top (479 s)
   PASS eco_grid (3 s)
   PASS eco_floorplan_vgm_part (1 s)
   PASS eco_floorplan_vgm_top (1 s)
   PASS eco_scan_shift (4 s)
   PASS eco_reset_xcheck (2 s)
   PASS eco_flat_timing (17 s)
   PASS eco_flat_ir (11 s)
   PASS eco_ir_maps (20 s)
   PASS eco_worst_paths (4 s)
   27 passed, 0 failed

The verdicts of the sign-off runs, the first four with ``--record``, were the
following.

.. code-block:: text

   SIGNOFF PASS vgm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS vgm_part-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vgm_top-eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS vgm_part-eco: 31 passed; not applicable: rebuilt, levels, faults    (--release)
   SIGNOFF PASS vgm_top-eco: 32 passed; not applicable: rebuilt, faults              (--release)

The final DEF files of both releases and both levels were byte for byte
those of the working build and of a first clone of commit ee940a5, so the
figures of this run are those of the tables above. The ``frozen`` check of
both ECO configurations passed its items against the release's routed DEF
(9 for the partition, 11 for the top), and ``eco_grid`` found the supply
nets and macros of both levels as released.

The release runs took 383 s and 572 s. The hand-off and the cases ended as
follows.

.. code-block:: text

   handoff exit 0 after 60 s, 46 views in build/handoff
   readback: 0 of 60 checks failed
   eco-check-grid-cases exit 0
   handoff-readback-cases exit 0
   flat-ir-cases exit 0 (ECO's tree)
   ir-maps-cases exit 0 (ECO's tree)
   check-floorplan-cases-vgm_part exit 0
   check-floorplan-cases-vgm_top exit 0
   handoff-activity-cases exit 2
   handoff-cases exit 0

``handoff-activity-cases``, run with the release tree's defaults, fed the
activity of release 1.2's hand-off to the netlists of release 1.1, so its
last case failed on other pins than the ones it looks for. The cases of a
hand-off belong on the tree of its views: ``make handoff-cases`` (commit
6a82397) runs the read-back and activity cases on release 1.2's, and
passed in the same clone.

The landing checks (``.ci/run``) on a fresh clone of commit 544b534, with an
empty home folder, passed 15 of 15 steps in 447 s, the function checks of
both ECO configurations (lock, design, testbench and mutants on the patched
copy, 146 s and 107 s) and the partition through placement among them.

A first clone of commit ee940a5 had passed ``make signoff`` (27 of 27) and
both release runs with the same layouts, and its hand-off stopped at the
activity's window (section below); commits 6754f57 and d57adec followed.

What failed on the way
======================

These failures were met while the ECO stages were written, in trial runs of
the working build, and each led to the change named.

==========================================  ==================================================
Failure                                     Change
==========================================  ==================================================
parasitics check of the partition partial:  the patch's new register names carry escaped
new flop names unescaped in the SPEF        brackets, as synthesis writes them
fanout: a released net took new loads past  new loads past the limit move to a copy of the
the limit of 8 (9 on ``_13805_/X``)         net's driver (``eco_split_fanout``)
placement: repair moved a released buffer   every released cell LOCKED and untouchable
(``cells_moved`` 1)                         during the repair
repair of the whole level took minutes      repair held to the patch's own cells and nets
and touched released nets
top stage stopped: an equal net that the    nets of removed cells are no longer a choice
patch had swept with its cells              (commit c75a679)
(``net7288``) was offered to a new input
own floorplan check, partition: chain       each new flop enters the shortest chain of its
lengths 400, 404, 400, 401                  clock; lengths 402, 401, 401, 401
own checks of the ECO's tree without the    the ECO's tree gets them (commit 48c8859)
partition views and chain reports
power window longer by the workload's CLIP  the window ends where the CLIP reads begin, at
reads (433,789 to 434,217 ns), top power    433,790 ns as in release 1.1 (commit 6e6a0ff)
99.85 to 99.48 mW
top's setup repair stopped at a released    the repair holds ``test_mode`` at 0, which every
path from ``test_mode``, which no sign-off  mode holds; with logic rebuilt the repair then
mode times (flow -0.080 ns)                 ended worse and took every step back, so it sizes
                                            and buffers only; sign-off slack 0.084 to 0.099
                                            ns (commit ee940a5)
hand-off of a first clean clone (commit     the testbench's ``+window_only`` ends the
ee940a5): the SAIF ran on to the end of     workload at the window's end, and the
the workload, 16,780 ns against a window    hand-off's activity run gives it (commits
of 16,352 ns                                6754f57 and d57adec)
IR maps: Matplotlib missing on a new        installed as the README says
machine
==========================================  ==================================================

Left unchecked
==============

Two probes ran on the top's GDS of release 1.2 from the clone of commit
ee940a5, whose final DEF files the clone of commit d57adec repeated byte for
byte, as on release 1.1 in run 015. The kit's antenna deck, changed so that
no diode counts as a driver, ran every rule in 670 s and wrote a report with
no marker. The deck check alone with the kit's extra rules, from a copy of
the ECO configuration of the top with ``extra_rules = true`` (``--only
drc``), passed its 3 items in 2,395 s.

Not checked or not changed by this run:

- The sign-off runs of release 1.1 in ``make signoff`` ran without the
  release bars, which run 015 applied to the same layouts; the final DEF
  files of release 1.1 were byte for byte those of the working build.
- The equivalence of the partition rests on 20,000 random cycles for 353 of
  its 5,712 compare points (the multiplier products of the dot product), as
  in release 1.1 (353 of 5,700).
- Metal density and fill stay with the chip, as in release 1.1.
- The routing overflow at the start of detailed routing is that of release
  1.1 (3 and 6 edges); the ECO's incremental route was not counted in edges.
- The cause of the difference between the layout flow's timing and
  sign-off's on the worst paths of both levels (0.5 ns and more) was not
  looked into.
- The ECO stages were run at 8 threads only, as the release.
