==================================================================
030: Floorplan of the 512-word derivative
==================================================================

``vgm_top_w512`` takes six RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34
um) in place of the 256-word waveform SRAMs and a RM_IHPSG13_1P_256x48
segment table, at 133 MHz. These runs decided its outline and the
arrangement of its centre region. All ran with 8 threads on the RTL of
commit e6477fb, and overflow is counted in gcell edges over the adjusted
capacity after the global-route stage's repair, as in the run table.

Base outline first
==================

The specification (section 7.2) asks for an arrangement inside the base
outline of 5,910 um first, taken only with no overflow. The six SRAMs stand
R90 in facing pairs with 120 um pin channels and 40 um back gaps, a row of
1,588 um in the 1,639.68 um centre region, and the table turns R0 into the
north-east corner of the region under the strip, its pins facing south into
the logic. Spare groups are left out, since the box round all SRAMs, which
keeps them out, covers the whole region. The first trial, from scratch
copies of the floorplan and placement scripts, gave::

    trial route after placement:   1 gcell edge over the adjusted capacity
    global route, after repair:   16 edges (13 at the north end of the SRAM
                                   row, 2 in the strip over partition 2, 1 at
                                   a pin channel mouth)
    setup at global route +0.435 ns, hold +0.299 / +0.100 ns (slow / fast)

The trial is now a make target of its own (``make
trial-base-outline-vgm_top_w512``, folder ``build/vgm_top_w512_base``). With
the placement and clock stages as they stand at commit 575ddc2 it gives 11
edges at the full route and 8 after repair (4 at the mouth of the middle
pin channel, 4 in the strip), each 1 track over, with setup +0.455 ns and
hold +0.104 ns at global route. The picture is
``doc/images/vgm_top_w512_base_trial.png``. The two layouts differ from
placement on, because the placement stages now give the SRAM clock pins
their lead, which the first trial did not. Neither is free of overflow, so
the base outline is not taken.

Widened outline
===============

The row of ``vgm_top``'s arrangement is 6 x 191.34 + 118.78 + 4 x 120 + 3 x
40 = 1,866.82 um, and with the halos on the site grid the centre region is
1,877.28 um. The floorplan log reads::

    floorplan: die 6148.00 x 1182.00 um, area 7266936 um2, ratio 5.20:1
    floorplan: centre region x 2135.04 to 4012.32 (1877.28 um), margins 20.16 and 20.80 um

Partitions 2 and 3 move east to x 4,042.08 and 5,099.52, with 29.76 um
channels. The taps stand at 0.1 to 0.9 of the width: x 614.80, 1,844.40,
3,074.00, 4,303.60 and 5,533.20 um, VDD at y 598.50 and VSS at y 583.50.

With the table at the east end, as in ``vgm_top``, 92 edges overflowed after
repair, at the mouth of the middle pin channel and in the back gap east of
it. The top's read-back and sequencer logic gathers under the north pins at
the die's middle (x 3,074), and there a 191 um waveform SRAM stood right
under it, so every wire between the channels and that logic used one
channel or one gap. 204 nets through the channel's overflowed edges join
its own cells to the logic above. The arrangements tried were as follows.

==================================================  ========  ===================
Arrangement                                         Overflow  Where
==================================================  ========  ===================
Table at the east end (``vgm_top``'s)               92        middle channel, gap
Table paired with bank 2 in the middle              35        table's corners
Same, 30% density at the table's north corners      28        same
Table between two pin channels                      31        above the table
Same, channels beside the table 140 um              14        above table, strip
Same, each SRAM's output cells in its half channel  11        \-
==================================================  ========  ===================

The table, 596 um tall against 784, stands in the middle of the row between
two 140 um pin channels, which leaves a way up 360 um wide under the logic.
Each SRAM's output registers are held in its half of the pin channel, which
also shortened the data outputs' wires (first cell 57 um from its pin on
average, against 78 um with one region for a pair).

Cells at the row ends were legalized into the south band beside the region
(23 cells, keep-out check failed). Hard blockages over the south band for
150 um beside each end of the region keep them out.

Read path
=========

The read path from the 512x64 SRAMs (clock to output 6.42 to 6.73 ns at
slow) missed by 0.056 ns at placement, because the SRAM clock pins get their
lead only in the tree stage. The placement stages now give those pins the
lead as a clock latency (-0.650 ns). After the tree, repair slowed the net
that one SRAM's clock buffer taps, and the lead fell to 0.446 ns. The clock
stage therefore checks each SRAM's lead after repair and moves its tap one
tree net up while the lead is under 0.65 ns against the registers' mean or
0.55 ns against the earliest register that takes its word.

=====================  ====================  ===================  ===============
Stage                  Read path (slow)      SRAM lead (least)    Clock-pin slew
=====================  ====================  ===================  ===============
Placement              +0.460 ns             -0.650 ns set        \-
Tree, before repair    -0.051 ns             \-                   \-
Clock stage            +0.302 ns             0.731 ns             0.107 ns
Global route           +0.349 ns             0.828 ns             0.074 ns
Final (layout tool)    +0.292 ns             0.783 ns             0.106 ns
Sign-off, func slow    +0.352 ns             \-                   \-
=====================  ====================  ===================  ===============

The sign-off figure is from ``--only slack,electrical`` on the development
layout with one spare group for the wave reader, before commit 1f30621. The
path is bank 3 to ``u_top.u_wave_reader.word[196]``. No
multicycle path is taken.

Spare reach
===========

The spare check held the derivative to ``vgm_top``'s reach limits and
failed inside the SRAM area. Three placements of the wave reader's groups
were tried; the groups move to the middle of the cells they serve, which
lies above the middle of the row.

==================  ======================  ======================
Wave reader groups  Reach inside SRAM area  Reach outside
==================  ======================  ======================
1 (``vgm_top``'s)   1,581.4 um              1,628.8 um
2 (taken)           1,343.5 um              1,624.7 um
3                   1,345.4 um              1,632.6 um
==================  ======================  ======================

The limit is 1,200 um inside and 1,700 um outside. The farthest cells sit
at the south end of the east channels, about 800 um below the row top,
which no group outside the SRAM area reaches within 1,200 um on a row of
1,867 um. The miss stands open with two groups, the best figure.

Open at the start of detailed routing: 20 edges over capacity, 12 above the
table and 8 in the strip over partition 2's input pins, each 1 track over
with free tracks beside it. Detailed routing ended with 0 violations and 0
antenna violations. Two more tries (a 50% density limit above the table,
219 edges; output regions ending at their own SRAM's top, 27 edges) were
worse and not taken.
