======================================================================
017: Layers, reroutes and the top's read-back capture at the hot spots
======================================================================

Run 016 left the aim of no gcell edge over the adjusted capacity at the
start of detailed routing unmet at both levels (3 edges in the partition and
6 in the top in run 015, each 1 track over). This run tried eight further
ways on the partition's routes, measured a narrower read-back capture at the
top with five changes to the north strip on top of it, and ran a second
global router on both levels with more rounds. Every figure comes from scratch copies of
commit 92cf602 (layout as ec5e2d8, RTL 546b808, outlines as frozen), with 4
threads each. No change was taken, so release 1.1 (ec5e2d8, run 015) stands.

Partition
=========

Each attempt started from the partition's database after the clock tree of
run 015 and was judged on a full global route, and, where the table says so,
on incremental passes after it. The flow's full route of that database
leaves 6 edges, and the route stage's repairs and passes bring them to 3.
Every attempt is given in the following table.

=================================================  =============  =========================================
Attempt                                            Edges          Reading
=================================================  =============  =========================================
the 384 nets of the coefficient store's shadow     8              no fewer
and read registers given Metal4 to Metal5          (full route)
the same nets given Metal3 to Metal5               7              no fewer
clock nets on Metal3 to Metal5                     3              on layouts drawn anew with it, 13, 10,
                                                                  13 and 10 after the repairs (seeds 1 to
                                                                  4, against 3, 6, 8 and 9 as committed)
clock nets on Metal4 to Metal5                     47             much worse
routes made at reserves raised by 0.02, 0.05,      7, 3, 3, 1,    never none, and not in step with the
0.08, 0.10, 0.12, 0.15 and 0.20 on every layer,    311, 7, 4      raise
then 4 incremental passes at the flow's reserves
one cell of each net through an edge over          3, after 3     15 nets were routed again in the first
capacity moved by one site inside an               rounds         round, and 3 edges stayed
incremental session, so that the net is routed
again
each edge over capacity closed by blockages down   9, after 8     the held gcells grew from 12 to 1,116,
to its adjusted share, the nets through it moved   rounds         and the edges around them filled in
as above, the blockages then removed                              turn
tracks of every layer coarsened so that the        0 on the       the coarse tracks meet the grid's straps
router's physical tracks equal the adjusted        coarse         and via stacks otherwise than the flow's
capacity, reserves 0, then judged at the flow's    tracks, 52     tracks, so they do not stand for the
tracks and reserves                                and 248 at     reserves (52 with 0.96 um on Metal2 and
                                                   the flow's     0.84 um on Metal3, 248 with 1.029 and
                                                                  0.90 um)
=================================================  =============  =========================================

Where an attempt left a few edges, they lie in the gcells along the east
edge of the SRAM band (x 784.8 to 806.4 um), at bank 1's north-east corner
at the pin channel's mouth (y 734 to 770 um) or at bank 2's south-east
corner (y 432 to 497 um), as in runs 015 and 016. The wires between the
pin channel and the logic below the band turn there, in the halo beside
the band, which has no rows and the most free tracks. Where an attempt left
many more, they spread into the corridor beside the band.

Top
===

The top was drawn anew from commit 92cf602 to the route stage's global
route, with the placer's seeds as named, judged after the repairs and the
passes that follow them. The capture change is an RTL change in a scratch
copy only: each waveform bank's read-back capture register holds the 32 bits
of the half that the access names instead of all 64, and the lane select
takes one of six words instead of twelve. It was synthesized and laid out,
not verified. The results are given in the following table.

===================================================  ==================  =============================
Layout                                               Edges, seeds 1-4    Setup WNS at global route (ns)
===================================================  ==================  =============================
as committed                                         6, 9, 18, 4         +0.226, +0.736, +0.558, +0.296
32-bit captures                                      5, 3, 2, 2          +0.395, +0.205, +0.245, +0.491
32-bit captures, 9 band rows in the strip            6, 37, 3, \-        +0.391, +0.712, +0.430, \-
32-bit captures, broadcast stage density 0.45        4, 9, 8, \-         +0.307, +0.639, +0.238, \-
32-bit captures, band at the top of the strip        5, 2, 4, \-         +0.284, +0.576, +0.659, \-
32-bit captures, rail stacks at every other          6, 1, 1, 2          +0.614, +0.364, +0.349, +0.387
TopMetal1 pair in the strip's band
the same with the other half of the pairs            7, 6, 1, 1          +0.475, +0.240, +0.383, +0.638
32-bit captures, rail stacks at one pair in three    1, 3, 2, 2          +0.405, +0.525, +0.254, +0.753
in the strip's band
===================================================  ==================  =============================

Seed 1 as committed is run 015, whose edges lie halfway up the back gaps
(y 547 to 576 um) and in the strip. With 32-bit captures no edge was left
there in the back gaps on any seed. With the captures alone, two edges
stayed in the north strip's band of rows on every seed, at the east end of ``u_part1``'s input pins
(x 2,059 to 2,088 um) or above ``u_part2`` (x 4,457 and 4,759 um). Seeds 1
and 2 kept three and one at the top of the SRAM row (y 792 to 806 um), in
the back gap between wave banks 3 and 4 and at the mouth of the pin channel
of banks 2 and 3. The capture's half select stands behind the SRAMs'
clock to output, which the RTL's comment there avoids, but setup at the
global route moved with the seed either way.

At x = 2,081 um the strip's band holds the configuration registers of
``u_bcast1``, which the placer drew to the east end of their region, next
to their sources in the centre region, and the repair buffers of the
forward nets that ``u_bcast0`` and ``u_bcast1`` share. The 40 nets through
the two edges there, on seed 1 with 32-bit captures, are these nets and
their buffers, nets from ``u_part0`` and ``u_part1`` to the read-back logic
of the centre region, two clock nets of the band and a tie. The edges lie
beside the TopMetal1 pair at x = 2,066 and 2,087 um, whose rail via stacks
close tracks of Metal2 to Metal4 at every rail of the band. Seed 4 as
committed left all 4 of its edges in the strip, at x = 2,081 and 4,759 um.
Fewer band rows, a lower stage density or the band moved to the top of the
strip (59 um above the partitions, with the buses below it) moved the
edges, and every seed still left 2 or more. With the rail stacks left out
at every other TopMetal1 pair in the band (142 of the band's 290 straps),
seeds 2 and 4 left no edge in the strip, and seeds 1 and 3 left 4 and 1
there. With the other half of the pairs, or with stacks at only one pair
in three, every seed left 1 to 7 edges. The edges left then lay in the
strip and in and at the top of the back gap between wave banks 3 and 4.
The IR drop of these grids was not measured.

A second router
===============

OpenROAD's global router was run again, with the same layers, tracks and
reserves, on 4 threads, now with up to 300 rounds. On the partition's
repaired placement of run 015 it ended after 38 s with 17 edges over
capacity, all of them ``clk_core``'s path straight down across bank 0
(x 475 to 490 um, y 893 to 1,008 um), where no vertical track is free. The
flow's detailed router took that router's guides for every net and routed
the partition with no violation, and its antenna cure left none, so such
guides can serve the detailed router. On the top's repaired placement it had 5,637
edges over after 25 rounds and 5,752 after 50, all in the centre region:
5,528 over the SRAMs themselves, which it crossed as it crossed bank 0 with
``clk_core``, 190 in the back gaps, 34 in the pin channels, and none in the
north strip. It then dropped the non-default rules of four clock nets and
began its rounds again, and was stopped there, after 35 minutes.

Result
======

Zero overflow at the start of detailed routing is not reached at either
level, and the layout is as in run 015. In the partition, the edges left
stay at the band's two east corners, and the best figures remain those of
run 016 (1 to 4 edges with 32-bit read registers, an RTL change, and a
routing channel west of the band). In the top, the narrower
read-back capture clears the back gaps but not the north strip. With the
strip's height frozen, what remains for the top is fewer wires in the band
of rows at the near partitions' pins, which is a change to the broadcast
stages, or global routes from a router that negotiates down to the
adjusted capacity. OpenROAD's router left no edge in the strip but
thousands over the centre region's SRAMs, and the flow's router leaves its
few in the strip.
