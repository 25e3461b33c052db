================================================================
044: Input hold, spare reach and the density boxes of both tops
================================================================

The three own checks that release 3.2 missed (run 043) were worked on the
development build, 8 threads, with the RTL and the partition of release
3.2. Each layout of a top takes about a minute, so every change was judged
on a full layout, and the ones kept were signed off there before the
release run.

Input hold in flat timing
=========================

The flat timer reads the same constraints as sign-off, but its port
reference is the mean clock arrival over every register, the partitions'
included. The references of run 043's layouts at fast, from the timing
correlation's reference table and the flat reports::

    vgm_top       flow u_regs.wave_enable[5]      1.018 ns   flat u_part0/...active_rows[132]  0.896 ns
    vgm_top_w512  flow ...g_program[0].field[7]   1.196 ns   flat u_part1/...vector[76]        1.025 ns

The flow had repaired input hold against the first column, so the flat
timing found 0.122 and 0.171 ns less. Before each hold repair the flow now
sets the minimum input delay of the ``clk_core`` inputs (``trigger``,
``rst_core_n``, ``scan_in[0]`` to ``scan_in[18]``) to minus a lead of
0.20 ns on ``vgm_top`` and 0.25 ns on the derivative. The ``axi_aclk``
registers are all the top's own, so that reference is the same in both
timers and the AXI4-Lite inputs keep theirs. A first layout led every
input, the AXI4-Lite inputs too, which need no lead.

Spare reach
===========

A broadcast stage's group now serves the DAC port buffers of its
partition as well. The first layout with that rule left the group where it
was, because the spare placement dropped every cell inside a keep-out from
the points that place a group, and the DAC band was one. It holds no group,
but its cells now place them. ``vgm_top``'s reach outside the SRAM area
fell from 1,745.8 um (``hold10135``) to 1,265.4 um.

Density boxes
=============

With the lead and the spare rule, global routing left 11 gcell edges over
capacity on ``vgm_top``, all at the mouths of the pin channels, and 11 to 18
on the derivative, with spare groups next to overflowed edges. A box at
40% over the top 30 um of ``vgm_top``'s row brought it to 3. On the
derivative, every box tried around the table moved the overflow to its
edge, and the cell counts showed why::

    box over the table's corners   3_1_global  654 cells    3_place  0 cells
    vgm_top's mouth band                                    3_place  0 cells
    partition's corridor boxes                              3_place  0 cells

Global placement honours a box's density, and the legalizer takes the box
as a hard blockage and moves every cell in it out to its edges. The boxes
are now removed after global placement, before the first legalization.
The partition keeps its boxes, since its layout is release 3.1's. The
derivative's layouts are given in the following table, each a full layout
with everything else as kept.

===  ==========================================================  ==========  =========================
Try  Derivative's change                                         Overflow    Spare clearance
===  ==========================================================  ==========  =========================
c    none (box 60 um either side of the table's top)             11 edges    5 spares within 10 um
d    box 120 um                                                  9           2 within 10 um
e    box from 60 um below the table to the row top, and a        35          failed
     band over the row's top
f    box 120 um, third wave-reader group at the table's top      17          failed
     plus 60 um
g    box 120 um, third group 60 um above the row                 12          passed
h    box 60 um, and a box over the slot up to the row top        32          failed
i    box up to the row top                                       55          failed
k    box ending at the table's top                               60          failed
l    groups allowed in the box (legality check failed)           \-          \-
m    two wave-reader groups                                      16          failed
n    third group at the row top                                  16          passed
p    try g, boxes removed before legalization                    4           2 within 10 um
q    box 60 um, third group back above the table, boxes          4           3 within 10 um,
     removed before legalization                                             ``u_bcast2``'s group
r    try q, broadcast regions sized for 50% instead of 60%       1           passed
===  ==========================================================  ==========  =========================

The north strip had overflowed at x 4,701 um in run 043 as well, at the
west edge of ``u_bcast2``'s region, where that stage's clock and the strip's
wires enter. The new spare rule moved that stage's group there. Sized for
50% of its rows, each region widens by about 100 um, and the edge clears.

Result
======

The layouts kept (commits 272a63a to d3e161d) gave the following figures
on the development build.

==================================  ====================  ====================
Figure                              ``vgm_top``, 150 MHz  ``vgm_top_w512``
==================================  ====================  ====================
Sign-off                            PASS                  PASS but the record,
                                                          whose figures moved
Setup / hold (ns)                   +0.131 / +0.110       +0.145 / +0.110
Cell area (um2)                     228,195               228,204
Virus power (mW)                    114.62                103.71
Flat setup / hold (ns)              +0.182 / +0.068       +0.371 / +0.068
Flat skew across partitions (ns)    0.481                 0.378
Spare reach outside / inside (um)   1,305.5 / 1,026.4     1,322.9 / 997.3
Overflow at detailed routing        3 edges               1 edge
==================================  ====================  ====================

The flat hold of +0.068 ns at fast is a path inside a partition, as in
release 3.1. The scan shift, four-state reset, flat IR, floorplan and
drop-in checks passed on both tops.

The timing correlation of ``vgm_top`` at 150 MHz then failed three scan
hops inside ``u_bcast2`` at slow by 0.110 to 0.112 ns::

    FAIL  slow hold  u_bcast2.return_ready$_DFF_P_/SCD    +0.321  +0.432  +0.111

Their launch branch passes ``clkbuf_4_2_0_clk_core``, which the flow times
at 0.584 ns against sign-off's 0.521 ns, and their capture branch leaves
the tree before it at ``clkbuf_4_3_0_clk_core`` (0.278 against 0.323 ns).
The written difference for this stage's scan hops (commit 7ca306e) names
them, in place of run 042's entry for ``vec_data[92]``.

The power of ``vgm_top`` stands 0.10 mW under its goal of 114.72 mW. A
release run started on commit 425913d, before the density boxes were
found, was stopped after a few seconds.
