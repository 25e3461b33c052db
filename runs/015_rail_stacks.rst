=====================================================================
015: Rail via stacks and the overflow at detailed routing
=====================================================================

Runs 013 and 014 started detailed routing with 24 gcell edges over the
adjusted capacity in the partition and 23 in the top, each 1 or 2 tracks
over, where the aim is none. This run looked for the cause in the layouts of
run 014 and in placements drawn anew, changed the grids of both levels and
the route stages (commits 5c8a71b and ec5e2d8), and then signed both levels
off again from a clean checkout of commit ec5e2d8. The RTL stayed at 546b808
and the outlines as frozen.

How the count behaves
=====================

The global router stops its rounds once no gcell edge needs more wires than
it has free tracks. Edges over the adjusted capacity are then left as they
stand, so the count is what remains at that point, and it follows the
placement closely. Neither 200 nor 1,000 rounds, nor a higher effort, changed
it on the run 014 partition (21 edges before the repairs). With the Metal2
and Metal3 reserves cut from 0.50 to 0.30 it still left 6 edges. Only with
no reserve at all did it end at 0, and the tightest area was then 115% of
what the router counts as fillable by detailed routing. The reserves
therefore stay as they are, and settings were compared over placements drawn
with the placer's seeds 1 to 4 or 5. Seed 1 is the flow's.

The incremental route that follows the repairs aims only at the overflow
that the full route left. In the top it stopped at 11 edges after a full
route of 3.

Rail via stacks
===============

Every rail meets a TopMetal1 strap at a via stack, every 20.16 um in x at
both levels. The stacks took the strap's full 3 um width on Metal2, Metal3
and Metal4, seven cuts a layer, so each strap closed about six tracks of
Metal2 and of Metal4 over the whole height of the rows. In the partition's
corridor, where every north-south wire passes on those two layers, a gcell
under a strap had 10 vertical tracks in the global route against 19 beside
it. Of the 21 edges over capacity before the repairs, removing the
corridor's stacks in a scratch copy left 5, and removing all of them 1, so
the stacks were the largest cause.

The stacks now hold two cuts a layer (``rail_stack_columns`` in the settings
of each level). Metal2 of the partition has 202,693 tracks in the router's
count instead of 183,997, and Metal4 202,633 instead of 183,937, 10% more
each. Stacks of one cut gave 15% more.
The overflow after the repairs for each placement drawn is given in the
following table, with the IR drop of each level's own sign-off run at the
virus power (``signoff run --only power,ir`` on the layouts of seed 1).

================  ====================  ====================  ==============  ==============
Rail stacks       Partition, seeds 1-4  Top, seeds 1-5        Partition IR    Top IR
================  ====================  ====================  ==============  ==============
7 cuts (run 014)  24, 17, 22, 22        23, 9, 50, -, -       0.048%          0.269%
2 cuts            3, 6, 8, 9            11, 3, 13, 21, 12     0.11%           0.29%
1 cut             5, 5, 2, 10           3, 4, 1, 5, 23        0.21%           0.54%
================  ====================  ====================  ==============  ==============

The top's counts are from its global route stage before the passes of the
next section, with the partition views of run 014. With one cut the top's
own drop rose to 0.54% of its 0.64%, worst at x = 3,013 um, y = 726 um in the
back gap between wave banks 3 and 4, whose rails meet a single strap each.
Two cuts keep both levels well inside their shares, 0.11% of 0.96% and
0.29% of 0.64%, and were taken at both levels.

Incremental passes after the repairs
====================================

After the incremental route that closes the repairs, the route stages now
run empty incremental sessions for as long as the count of edges over
capacity falls. Each reroutes the nets around those edges. On the top of
commit 5c8a71b, with the partition's views of run 014, they took the count
from 11 to 2 in four passes, and the slack did not move. In the partition
the first pass left the 3 edges as they were.

What is left
============

Detailed routing of the layouts of this run starts with the edges in the
following table. All have free tracks, and both levels routed with no
violation.

=========  ==========================  =========================================================
Level      Edges over capacity         Where
=========  ==========================  =========================================================
vgm_part   6 full route, 3 after       SRAM band, south-east corner of bank 2 (x 792 to 799 um,
           repair and 1 pass           y 468 to 497 um) and bank 1's north-east corner at the
                                       pin channel's east end (x 785 to 792 um, y 742 to 749 um)
vgm_top    2 full route, 8 after       back gap between wave banks 1 and 2 (x 2,592 to 2,628
           repair, 6 after 2 passes    um, y 547 to 561 um) and between banks 3 and 4 (x 3,024
                                       um), north strip above ``u_part1``'s pins (x 2,081 um)
=========  ==========================  =========================================================

In the partition every edge left over the four placements lies at one of
the two corners of the SRAM band in the table. At the south-east corner
bank 2's write bus comes down from the configuration registers in the
corridor and its read-back registers' outputs go up to them. At the channel's
east end the shadow registers' outputs leave the channel for the active
registers and the datapath below. The nets through both in the congestion
reports are these buses and the buffers that repair put on them. In the top
the outputs of the word register and the buffers of the repairs cross the
SRAM row upward through the back gaps.

The aim of no edge over capacity is therefore not met at either level. A
change that reaches it has to take wires away from the band's corners and
the back gaps, such as a narrower configuration read-back of bank 2, which
is an RTL change and was not made.

Attempts made and dropped
=========================

These attempts were made and dropped, each judged at global route on seed 1
unless seeds are named, some on the settings of run 014 and the others with
stacks of one or two cuts.

============================================  ======================  ==============================================
Attempt                                       Edges after repair      Reading
============================================  ======================  ==============================================
partition: TopMetal1 straps shifted 6.84 um   27 (21 before)          the edges stayed at the band's corners
so that one lies in the band's east halo
partition: cells in the corridor beside the   949 before repair, or   the cells moved into the pin channel, which
band held to 30, 40 or 50% density            the route failed        then had 670 to 773 nets for 457 tracks
partition: dot product cone (4,106 cells)     placement failed        a region closes its area to every other cell,
in a region below the band                                            which then needed 130% of the rest
partition: band halo 15 um in x               4 to 16, seeds 1-4      worse than 10 um
partition: band moved 0.32 um so that its     5 to 11, seeds 1-4      worse
east edge lies on a gcell boundary
partition: SRAM grid without its x halo       5, 5, 2, 10             no change
partition: reserve by region, so that the     51 and 40 before        a region's reserve comes on top of the
halos without cells get less (0.15 more over  repair                  layer's and does not make up the same
the halos; or 0.15 for the layer and 0.35                             capacity, so no region can get less
over the whole die)
partition: 200 or 1,000 rounds, higher        21 (before repair)      the router ends its rounds as before
effort, no early end
partition: nets routed without timing         14, and 20 with two     follows the placement
weights                                       cuts
top: nets of the congested edges              6                       no net was routed again
reconnected inside an incremental session
============================================  ======================  ==============================================

Closing runs
============

Commit ec5e2d8 was cloned into a fresh folder beside the working one, with
an empty build folder and 8 threads, and run as in run 014. ``make signoff``
took 32 minutes and ended as follows.

.. code-block:: text

   PASS layout_vgm_part (60 s)
   PASS signoff_vgm_part (891 s)
   PASS views_vgm_part (5 s)
   PASS layout_vgm_top (65 s)
   PASS signoff_vgm_top (790 s)
   PASS floorplan_vgm_part (1 s)
   PASS floorplan_vgm_top (1 s)
   PASS scan_shift (6 s)
   PASS reset_xcheck (2 s)
   PASS flat_timing (27 s)
   PASS flat_ir (20 s)
   PASS ir_maps (29 s)
   PASS worst_paths (6 s)
   13 passed, 0 failed

The verdicts of the sign-off runs, the first two with ``--record``, were the
following.

.. code-block:: text

   SIGNOFF PASS vgm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS vgm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS vgm_top: 31 passed; not applicable: frozen, rebuilt, faults              (--release)

The figures against run 014 are given in the following table.

======================================  =====================  =====================
Figure                                  Run 014                Run 015
======================================  =====================  =====================
Overflow after repair, part / top       24 / 23 edges          3 / 6 edges
Partition setup / hold, worst mode      +0.737 / +0.072 ns     +0.716 / +0.097 ns
Top setup / hold, worst mode            +0.563 / +0.112 ns     +0.437 / +0.113 ns
Flat setup / hold                       +0.562 / +0.072 ns     +0.437 / +0.097 ns
Flat core-clock skew, partitions        0.185 ns               0.308 ns
Top capture-mode port skew              0.428 ns               0.404 ns
Partition insertion delay, slow         1.33 ns                1.22 ns
Partition port skew                     0.077 ns               0.135 ns
Flat IR drop, worst rail (1.25 x)       4.43 mV (0.369%)       5.07 mV (0.423%)
Top's own IR drop (virus)               0.269%                 0.305%
Partition's own IR drop (virus)         0.048%                 0.112%
Partition power (virus window)          20.8 mW                20.8 mW
Partition utilization                   53.6%                  53.6%
Top cell area                           226,361 um2            231,185 um2
======================================  =====================  =====================

The top's worst setup path is still the AXI4-Lite read-back select
(``u_regs.state`` to ``u_regs.response_rdata``), which moved with the
placement, and its worst hold is still at the reset synchronizer stages
(``make worst-paths``). The flat skew over the partitions grew with the
partition's own tree, whose skew over its registers is 0.194 ns against
0.137 ns in run 014, and stays under the limit of 0.6 ns.

The hand-off and the cases ended as follows.

.. code-block:: text

   handoff exit 0 after 127 s, 46 views in build/handoff
   readback: 0 of 60 checks failed
   flat-ir-cases exit 0
   ir-maps-cases exit 0
   handoff-readback-cases exit 0
   handoff-activity-cases exit 0
   check-floorplan-cases-vgm_part exit 0
   check-floorplan-cases-vgm_top exit 0

Two probes followed on the top's GDS of the hand-off, as in run 014. The
kit's antenna deck, changed so that no diode counts as a driver, ran every
rule in 15 minutes and wrote a report with no marker. The deck check alone
with the kit's extra rules, from a copy of the top's configuration with
``extra_rules = true`` (``--only drc``), passed its 3 items in 1,812 s.

The maps ``doc/images/ir_*.png`` and the picture of the routed top were
replaced by those of this run. The DAC pin tables did not change. Nothing in
``signoff/pending`` was open, and nothing is. Release 1.1 is commit ec5e2d8.
