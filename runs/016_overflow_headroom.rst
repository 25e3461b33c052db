=====================================================================
016: Routing headroom at the hot spots and what zero overflow needs
=====================================================================

Run 015 left 3 gcell edges over the adjusted capacity at the start of
detailed routing in the partition and 6 in the top, each 1 track over, where
the aim is none. This run measured how much room the routes of both levels
have at the flow's reserves, tried four layout changes and three ways of
routing again, and ran a second global router on the same placement. Every
figure comes from scratch copies
of commit ec5e2d8 (RTL 546b808, outlines as frozen), 4 threads each, with the
databases of run 015 or layouts drawn anew from that commit with the change
named. No layout change was taken, so release 1.1 (ec5e2d8, run 015) stands.

How the router ends
===================

On the partition's database after the clock tree, the first routes
overflowed 5,419 tracks on 3,703 gcell edges. The router's rounds brought
the edges short of physical tracks to none at 14 edges over the adjusted
capacity, and three more rounds ended at 6 edges of 1 track each, 3 on
Metal2 and 3 on Metal3. Over the whole die the routes then used 25.7% of the
adjusted capacity of Metal2, 36.4% of Metal3, 22.0% of Metal4 and 19.8% of
Metal5. The edges left over are the points where the rounds stopped, not
the fullest part of the die, and they move with the placement (3 to 9 edges
over the placer's seeds 1 to 4 in run 015).

Headroom
========

The full routes of the partition's database after the clock tree were
judged again with every layer's reserve raised by 0.05 (the same routes,
counted against 5% less capacity). The router fills congested areas up to
the capacity that it is given, so such a count shows where the routes are
packed, not how much room the design needs: on the repaired database, 0.01
more already put 425 edges over. The second column is the same count on
seed 1 of the west routing channel of the attempts below, whose band ends
at x = 806 um.

=========================================  ============  ======================
Area                                       Partition     Partition with a west
                                                         routing channel
=========================================  ============  ======================
pin channel, west of x = 792 um            390           150
corridor beside the band, x 792 to 900 um  451           418
read band of bank 2, y 400 to 476 um       204           136
corridor east of x = 900 um                95            101
west of the band, x below 21.6 um          \-            106
elsewhere                                  101           68
total                                      1,241         979
=========================================  ============  ======================

The top, on the routes of its repaired database (a full route of it left 4
edges over), had 4,354 edges within 5%: along the whole north strip, and in
the centre region in the back gaps between wave banks 1 and 2 and between 3
and 4, and less in the pin channels.

The reserves were then made physical on the partition's database after the
clock tree: narrow blockages closed a share of every layer's tracks, with no
reserve left in the router. At the flow's shares (0.50, 0.50, 0.15 and 0.15 on Metal2 to Metal5) the
design routed, and the routes counted against the flow's reserves had 178
edges over, since some blockages fell on tracks that the grid already
closes. At 0.05 more on each layer the global route failed with congestion,
as it did at 0.10 more. The blockages do not close exactly the tracks that
the reserves take, but the partition's wires need nearly all of the adjusted
capacity somewhere, and the packed areas of the table are at the east end of
the SRAM band.

What crosses the east end of the band
=====================================

Every wire between the pin channel and the logic below or beside the band
passes the band's east end, since the SRAMs close Metal2 to Metal4 over the
band and signals may not use TopMetal1. On the routed partition of run 015,
through any buffers on the way:

========================================  ===========================  =====
Driver                                    Loads                        Nets
========================================  ===========================  =====
shadow registers, pin channel             corridor (active set)        107
read registers of banks 0 and 1, channel  corridor (read-back select)  73
shadow registers, pin channel             logic below the band         18
read registers of bank 2, read band       corridor (read-back select)  22
========================================  ===========================  =====

The read-back select takes 64 bits of each bank and returns 32, so the
select in the corridor draws about 40 more wires out of the channel than a
select beside the read registers of banks 0 and 1 would.

Attempts
========

Each attempt was judged at the route stage's global route, on seed 1 unless
seeds are named. The committed layout of seed 1 gives 6 edges on the full
route and 3 after the repairs.

=================================================  ===================  ====================================================
Attempt                                            Edges after repair   Reading
=================================================  ===================  ====================================================
placement aimed at 90% of the routing capacity     4                    no fewer; the count moved as with another seed
in congested areas (routability target 0.9)
the same at 80%                                    7                    as above
a routing channel west of the band: the band       7 and 3, seeds 1     the pin channel's share fell (table above), but the
moved 14.4 um east, the margin and those rows      and 2                corridor beside the band stayed as full, and the
left without cells and open to signal wires                             west column overflowed too
the same with 21.6 um, the corridor's minimum      \-                   the floorplan stopped: the 200 north pins did not
lowered to 190 um                                                       fit between x = 827.28 and 1,016.48 um
rail stacks at every other TopMetal1 pair (the     3, 5, 7 and 11,      no fewer than with every pair (3, 6, 8 and
other pairs joined by the Metal5 straps alone),    seeds 1 to 4         9 in run 015)
half the stack pads on Metal3
reserve of each edge over capacity held as a       4, 10, 12, 7, 7, 5,  each full route moves the edges elsewhere; no
blockage and the whole design routed again, 8      8, 8                 convergence
rounds, the held edges kept (full route only)
blockages on the edges over capacity inside an     6 (full route only)  an incremental route moves only nets that change
incremental session
routes made at reserves 0.20 higher, judged at     4 (full route only)  fewer, not none
the flow's
=================================================  ===================  ====================================================

Two changes went beyond the frozen RTL, in scratch copies only, with the
outline held at 1,027.68 um (fewer registers would otherwise narrow it to
1,016.16 um and the corridor to 207.3 um):

- Read registers of 32 bits, loaded with the half of the SRAM word that the
  access names, so that only the bank select stays in the corridor: 3, 7, 7
  and 3 edges after the repairs on seeds 1 to 4. The edges stayed at the
  band's east end.
- The same with the west routing channel of 14.4 um: 1, 4, 1 and 1, and
  seed 1 started the repairs from a full route with none. The edges left
  lie in the corridor's first gcells, x 806 to 828 um, beside the halo of
  the moved band, where a TopMetal1 strap's rail stacks stand (VSS, x = 822 um),
  and at x 871 um.

Neither RTL change was verified beyond synthesis, and neither reached zero.

In the top, the back gaps were widened from 40 to 80 um, which the centre
region has room for (the SRAM row 120 um wider, still centred). Seeds 1 to 3
then left 56, 71 and 78 edges after the repairs, against 6 for seed 1 as
committed: the wider gaps' rows took more cells, the packed areas moved to
the gap between wave banks 3 and 4 (x 2,900 to 3,100 um, y 600 to 800 um),
and the strip above ``u_part2`` overflowed too (x 4,400 to 4,800 um). A
full route of the top's repaired database as committed left 4 edges, so
routing the repairs' nets again from scratch does not reach zero either.

A second router
===============

OpenROAD's global router was run on the partition's repaired placement of
run 015 (its DEF after global route), with the same layers, tracks and
reserves, on 4 threads. After 50 rounds every net but one met the adjusted
capacity. The one was ``clk_core``, with 23 edges over on a path straight
across bank 0 from the clock pin on the north edge, where the flow's router
takes the north margin instead. With the non-default rule taken off
``clk_core`` in that router's copy, the same 23 edges remained. A full route
of the same database by the
flow's router left 9 edges over, 12 tracks. OpenROAD's router counted
563,855 tracks of capacity against 601,752 and a demand of 150,675 against
147,936, so it did not meet the reserves by counting more room: it
negotiates the routes down to the adjusted capacity, where the flow's
router stops once every edge has physical tracks.

On the top's repaired placement it had not met the adjusted capacity after
50 rounds (about 28 minutes), and began another 50 with the non-default
rules of four clock nets dropped. It was stopped there, after 30 minutes.

What is left
============

Zero overflow at the start of detailed routing is not reached at either
level, and the layout is as in run 015. The measurements above put the cause
in two parts:

- At the frozen RTL and outlines, the partition's wires need nearly all of
  the adjusted capacity at the east end of its SRAM band, where every wire
  between the pin channel and the logic passes. The top's routes are packed
  along the north strip and in the back gaps. No placement drawn in runs 015
  and 016 reached zero at either level.
- The flow's router ends its rounds once every edge fits its physical
  tracks, and leaves those edges as they stand. A router that negotiates to
  the adjusted capacity cleared them in the partition, apart from the clock
  input, but did not converge at the top.

Two ways remain open for the partition, neither made in this run:

- Global routes from a router that negotiates to the adjusted capacity,
  handed to detailed routing as guides. Its clock input and the antenna
  repair on the global routes are then to be solved.
- Fewer wires past the band's east end together with a second way round
  the band: the read registers of 32 bits and the west routing channel
  left 1 to 4 edges. That needs the RTL change verified and signed off,
  and the corridor's first gcells still overflow.

The top's strip and back gaps need a change of their own in either case.
On the routed top of run 015, 82 nets join cells of the back gap between
wave banks 1 and 2 to the logic above the SRAM row, and 128 those of the
gap between banks 3 and 4. At the edges over capacity there, the cells are
gates of the AXI4-Lite read-back select (``u_regs`` captures and
``u_wave_reader`` words), which the placer put in the gaps between their
inputs in the pin channels on either side.
