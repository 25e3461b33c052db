==================================================================
023: Spare cell placement and decap cells before detailed routing
==================================================================

Release 2.0's layouts (run 022) were built again with spare cell groups and
decap cells, on release 2.0's RTL, outline and pins. The runs below decided
how the spares are placed and whether decap cells can replace part of the
plain fill. They were made on the mainline between commits 3c047be and
9d3430a with the changes not yet committed, the partition with 8 threads
and the top with 4 to 6. The overflow counts are the gcell edges over
capacity after the global route's repairs, where detailed routing starts.

Spare placement
===============

The first placement let the legalizer settle each group at its site. The
sites came from a farthest-point start over every logic cell, and nine of
the sixteen groups went to the south edge of the SRAM band, to serve the
channel cells inside it. The farthest cell was then 442 um from a group.
The sites are now chosen over the cells outside the SRAM area only, which
serves them within 210 um, while the channel cells are reached from below
the band within 583 um.

The partition's global route then overflowed on 14 edges, against 10 in
release 2.0. A clearance of 40 um between the groups and the SRAM area gave
12 edges and a reach of 404 um, so it was dropped. With each spare placed on
free sites of the legal placement, so that no other cell moved, the count
was 21. The same flow without spares gave 10 edges, equal to release 2.0.
No spare lay within 10 um of an overflowed edge in any of these runs. Each
change to the legal placement moved the count through the clock tree and
the repairs, and the spares' sites did not. The edges lay at the same two
places in every run, as in the following table.

=================================  ==================  ==================
Place                              Edges, release 2.0  Edges, these runs
=================================  ==================  ==================
SE corner of the SRAM band, the    7                   8 to 13
corridor at x 777 to 835 um,
y 453 to 504 um
mouth of the pin channel, the      3                   4 to 8
corridor at x 784 to 914 um,
y 712 to 749 um
=================================  ==================  ==================

At both places the wires of the band (the read data below bank 2, and the
shadow registers' wires leaving the channel) turn into the corridor, whose
vertical tracks carry the input bus. Two placement blockages with a
density limit of 30% now cover the corridor's first 60 um beside each
corner (``corner_width``, ``corner_density``), so that fewer cells and pins
sit where the wires turn. Without spares the count fell to 5, and with the
spares on free sites it stayed at 5 (2 at the corner, 3 at the mouth), as
in the following table. The spares are placed so.

=================================  ========  ==============  ===============
Partition run                      Overflow  Reach outside   Reach inside
                                             the SRAM area   the SRAM area
=================================  ========  ==============  ===============
release 2.0 (run 022)              10        \-              \-
groups legalized at their sites    14        210 um          583 um
groups 40 um clear of the area     12        404 um          802 um
groups on free sites               21        207 um          583 um
no groups                          10        \-              \-
no groups, low-density corners     5         \-              \-
groups on free sites, low-density  5         221 um          583 um
corners
=================================  ========  ==============  ===============

The top's groups were placed on free sites from the start. Its global route
overflowed on 11 edges against 16 in release 2.0. Of release 2.0's edges, 12
lay in the north strip over partition 2 (x 4,759 to 4,788 um) and 4 at the
north end of the SRAM row. In this run 4 lay in the strip and 7 at the SRAM
row (x 2,750 to 3,031 um, y 785 to 799 um), none within 10 um of a spare.

Spare flops were left without the keep attribute, because the tree builder
stops on a kept flop. Their clock input is tied, and the tree built without
them. The placement stage's check of the constraints lists their clock pins
as unclocked, and that listing now leaves out the spares by name.

Decap cells
===========

Release 2.0 holds plain fill, because decap cells placed into the routed
layout broke the Metal1 spacing rule (M1.b). Here they were placed after
global routing and its repairs and ahead of detailed routing, as fixed
cells on free sites, with their supplies connected at once. In the
partition, 582 cells (6,826 um2) took the utilization from 53.2% to 53.9%.
The router finished with no violation, and the partition's sign-off at
150 MHz (run with ``--only logic,layout,timing,decks``) passed DRC with the
kit's deck and its extra rules::

    PASS  drc          3 of 3 items passed, 726 s
    PASS  lvs          10 of 10 items passed, 348 s
    PASS  slack        45 of 45 items passed, 130 s
    figures: ... power_mw=24.151 period_ns=6.666 setup_slack_ns=0.18189 hold_slack_ns=0.067678

The decap cells are kept. That run ranked the bins by the power of the
modules' named cells alone. Synthesis names gates afresh and only registers
keep their module's name, so the ranking now takes the power of all logic
in a bin and uses the registers to tell which module's area a bin is. The
count became 590 cells (6,824 um2), with the overflow and the timing
unchanged.

The capacitance of each decap cell was measured with the kit's transistor
models at the typical corner (``make decap-cap``)::

    cell                capacitance_fF  (mos_tt, 1.2 V, 25 C, 1 MHz)
    ----------------------------------
    sg13g2_decap_8               35.47
    sg13g2_decap_4               17.92

The measurement fails on a fill cell, which holds no capacitance
(``make decap-cap-cases``).

Not checked here
================

The top's decap cells and spares were not signed off in these runs. Its
flow reads setup up to 0.4 ns worse than sign-off, because the flow's
constraints leave ``test_mode`` free (its worst path starts there). Both
levels are signed off in the clean run of release 2.1 (run 024).
