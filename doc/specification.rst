===============================================
Virtual-Gate Matrix Synthesizer: Specification
===============================================

1. Design
=========

The virtual-gate matrix synthesizer turns stored virtual-gate waveforms into
eight physical gate samples for a quantum-dot array. A segment sequencer plays
segments of a waveform memory whose words each hold four sample times of an
8-channel virtual vector. The vector is sent to four identical partitions. Each
partition forms two physical gates as the dot product of the vector with a
coefficient row, adds an offset and applies FIR predistortion. The coefficient
set changes at segment boundaries, on the same sample in all partitions.

The block is built in IHP SG13G2 as a top level holding four hardened copies
of one partition (``vgm_part``). Release 3.0 makes two products from one RTL.
``vgm_top`` has a waveform memory of 256 words. It is the 150 MHz speed grade
of release 1.2, with the same timing in cycles, outline, pins and pin order,
built at 150 MHz and signed off on the same layout at 133 MHz as well.
``vgm_top_w512`` has a waveform memory of 512 words and a segment table whose
START and LENGTH have a ninth bit. It has the ports, pin sides and pin order
of ``vgm_top`` on a wider outline, and runs at 133 MHz only. Both tops carry
CTRL.FALLING and ID revision 3 in their RTL, and both hold the same hardened
partition, which sees no difference between them. The main figures are given
in the following table.

==========================  ================================  ================================
Item                        ``vgm_top``                       ``vgm_top_w512``
==========================  ================================  ================================
Core clock                  150 MHz (6.666 ns) at slow,       133 MHz (7.518 ns) only
                            1.08 V, 125 C, and the 133 MHz
                            grade (7.518 ns) on the same
                            layout
AXI4-Lite clock             75 MHz (66.5 MHz), the core       66.5 MHz, the core clock
                            clock divided by 2                divided by 2
Gates                       8, two per partition, 16-bit      8, 16-bit samples at 66.5 MS/s
                            samples at 75 MS/s (66.5 MS/s)
Waveform memory             256 words of 384 bits             512 words of 384 bits
Waveform read rate          one word every 8 core cycles      one word every 8 core cycles
Latency                     16 cycles from a word's read to   16 cycles (planned)
                            its last sample (release 2.2,
                            run 028)
SRAMs                       19 (7 in the top, 3 in each       19 (7 in the top, 3 in each
                            partition)                        partition)
Outline                     5,910 x 1,182 um (5:1), between   1,182 um high, about 6,147 um
                            the DAC interface (south) and     wide (planned), at most
                            the control processor (north)     6,300 um
==========================  ================================  ================================

The ports, registers and timing seen from outside are given in the interface
specification. This document gives the structure, floorplan, clocking and power
plan, with the sizes and margins derived.

2. Units
========

The top level contains the units in the following table. Each is one module.

======================  ============================================================
Module                  Function
======================  ============================================================
``vgm_axi_slave``       AXI4-Lite slave on ``axi_aclk``, one transfer at a time
``vgm_regs``            control registers, address decode, memory arbitration
``vgm_sequencer``       trigger, segment table read-ahead, repeats, loops, preload
                        and swap control
``vgm_wave_reader``     six waveform SRAMs, 384-bit word register, sample-time select
``vgm_broadcast``       one matched register stage per partition in the north strip
``vgm_sram_256x64``     wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
``vgm_sram_256x32``     wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
``vgm_sram_512x64``     wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
``vgm_sram_256x48``     wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist
``vgm_clock_gate``      wrapper of the scan-enabled clock gate sg13g2_slgcp_1
``vgm_reset_sync``      reset synchronizer with ``test_mode`` bypass
======================  ============================================================

``vgm_top`` takes the parameter ``WAVE_WORDS``, the number of waveform words,
256 by default. ``vgm_top_w512`` has the ports of ``vgm_top`` and holds one
instance of it, ``u_top``, with ``WAVE_WORDS`` set to 512, so every instance
path of the derivative begins with ``u_top.``. The depth is set in that one
place. The units derive their address widths from it, and it selects the
wrappers: ``vgm_sram_256x64`` and ``vgm_sram_256x32`` for 256 words,
``vgm_sram_512x64`` and ``vgm_sram_256x48`` for 512.

The partition contains the units in the following table.

======================  ============================================================
Module                  Function
======================  ============================================================
``vgm_part_cfg``        configuration slave, FIR tap registers, coefficient access
``vgm_coef_store``      three coefficient SRAMs, shadow and active set registers
``vgm_dot_product``     eight shared 12 x 10 multipliers, adder tree, offset,
                        rounding and saturation
``vgm_fir``             FIR of each gate with ``FIR_TAPS`` shared 16 x 16
                        multipliers, rounding and saturation
======================  ============================================================

The multipliers compute gate 0 on one cycle and gate 1 on the next, so every
partition output carries a sample every cycle with the gate tag alternating.
``FIR_TAPS`` (2 to 6) is the sizing parameter and stands in the package
``vgm_pkg``, so the partition is instantiated without parameters.

3. Sample pipeline
==================

Cycles are counted from the core clock edge at which the waveform SRAMs take
the read address (edge 0). The registers of sample time 0, gate 0 are given in
the following table.

=====  =======================================================  ===============
Edge   Register                                                 Placed in
=====  =======================================================  ===============
0      waveform SRAM address                                    centre region
1      384-bit word register at the SRAM pins                   centre region
2      broadcast stage, after the 4:1 sample-time select        north strip
3      partition input register                                 partition
4      products of gate 0, with the gate's offset beside them   partition
5      adder tree with offset                                   partition
6      final add with saturation                                partition
7      FIR products                                             partition
8      FIR sum                                                  partition
9      output register, driving the port                        partition
=====  =======================================================  ===============

Gate 1 follows one cycle after gate 0, and sample time k follows 2k cycles
after sample time 0, so the worst sample (time 3, gate 1) leaves at edge 16,
one cycle inside the limit of 17. The next word is read at edge 8, with no gap
at segment boundaries.

Every partition has exactly one broadcast stage, and the stages of the near
partitions capture the same wires as those of the far ones, so all four see
the vector and the swap flag on the same cycle. The swap flag runs one cycle
ahead of the vector that it marks. It is in the broadcast stage at edge 1 and
in the partition at edge 2, and every active row and offset register loads
from the shadow at edge 3. The last vector of the old segment has then taken
its gate 1 values at edge 3, and the first vector of the new segment takes its
gate 0 values at edge 4.

A preload reads the three coefficient SRAMs of every partition into 192 shadow
bits within 6 cycles of ``set_load``. A segment lasts at least 8 cycles, so the
preload of the next segment, issued after each swap, completes before the next
swap. A start reads the first entry and preloads its set before the first word
is read, which fixes the trigger-to-sample delay at 20 or 21 cycles.

The pipeline is the same on both tops, since the 512-word SRAM is also read
in one cycle (section 4).

4. Memories
===========

The SRAMs are listed in the following table, with the macros of
``vgm_top_w512`` in parentheses where they differ. All have one port, so each
has one owner with priority, and AXI4-Lite accesses take the free cycles.

===================  ==================================  =====  ==========================
Instance             Macro                               Count  Owner with priority
===================  ==================================  =====  ==========================
waveform             RM_IHPSG13_1P_256x64_c2_bm_bist     6      reader, a read per 8 cycles
                     (RM_IHPSG13_1P_512x64_c2_bm_bist)
segment table        RM_IHPSG13_1P_256x32_c2_bm_bist     1      sequencer, a read per 8
                     (RM_IHPSG13_1P_256x48_c2_bm_bist)          cycles at most
coefficients         RM_IHPSG13_1P_256x64_c2_bm_bist     3 per  preload, a read per 8
                                                         part.  cycles at most
===================  ==================================  =====  ==========================

The outlines are 784.48 x 118.78 um for the 256x64 macro, 784.48 x 191.34 um
for the 512x64 macro and 596.48 x 118.78 um for the 256x48 macro. In the
256x48 segment table, bits 31 to 0 hold the entry's word, bit 32 START[8]
under the bit mask of byte 0 and bit 33 LENGTH[8] under that of byte 1. Bits
47 to 34 are unused.

The read path of the SRAMs sets the clock. Their clock-to-output at slow is
up to 5.46 ns for the 256x64 and 256x32 macros, 5.57 ns for the 256x48 and
6.73 ns for the 512x64 (kit's timing views), so every SRAM output goes
straight to a register at the pins. Their
inputs need up to about 1 ns of hold at slow, so the pin channels leave room
for delay cells. Writes use the bit mask, so byte strobes need no
read-modify-write. A_DLY is tied high, as the SRAM datasheet asks.

The budget of the read path at 150 MHz is given in the following table
(slow corner, 5% late derate on the SRAM and the cells, registers clocked at
their mean arrival).

==============================================  ==============
Item                                            Time (ns)
==============================================  ==============
period                                          6.666
setup uncertainty                               -0.225
scan flip-flop setup at the register            -0.36
SRAM clock to output, 5.15 to 5.46 x 1.05       -5.41 to -5.73
output wire and one gate to the register        -0.3
OCV on the SRAM's own clock branch              -0.05
left without an early SRAM clock                0.00 to +0.32
SRAM clock ahead of the registers (partition)   +0.45
left with it                                    +0.43 to +0.77
==============================================  ==============

Without the early clock the read path has at most a few tenths of a
nanosecond at 150 MHz and none at the SRAM's slowest output, before the skew
of the registers within their tree, so the clock tree takes every SRAM's
clock pin ahead of the registers' mean arrival, as section 9 gives. The SRAM inputs lose the same time on setup, of which their
address, data and enable paths have over 4 ns to spare, and gain it on hold,
which takes most of the delay cells out of the pin channels. The outputs
keep their hold, because the SRAM's clock-to-output at fast (at least 1.84
ns, from the kit's view at -55 C) is several times the lead at fast.

The 512-word SRAM is slower. Its clock to output at slow is 6.42 ns at the
kit's smallest input slew and load and up to 6.73 ns over its table. These
figures come from the kit's timing view, for which no datasheet is at hand.
The read still takes one cycle. An AXI4-Lite access is granted in the cycle
after a reader read, so a read of two cycles would load the word register
with the AXI4-Lite word or a mix of both, and scan capture would time it as
a one-cycle path regardless. No multicycle path is taken, and the capture mode is
timed with no exception on the SRAM output paths. The budget of the read
path of ``vgm_top_w512`` at 133 MHz is given in the following table, on the
terms of the 150 MHz table and with the top's clock lead of section 9. It is
planned.

==============================================  ==============
Item                                            Time (ns)
==============================================  ==============
period                                          7.518
setup uncertainty                               -0.225
scan flip-flop setup at the register            -0.36
SRAM clock to output, 6.42 to 6.73 x 1.05       -6.74 to -7.07
output wire and one gate to the register        -0.3
OCV on the SRAM's own clock branch              -0.05
left without an early SRAM clock                -0.48 to -0.16
SRAM clock ahead of the registers (top)         +0.65
left with it                                    +0.17 to +0.49
==============================================  ==============

The path closes only with the early clock. The word register and the
AXI4-Lite capture registers stand at the SRAM pins, the SRAM clock pins lead
by the top's 0.65 ns, the clock slew at the SRAM pins is at most 0.19 ns and
the SRAM outputs drive light loads. The last two keep the clock to output in
the lower part of its table. About 0.3 ns is left at the middle of the table
(6.58 ns) and 0.17 ns at its top. The 256x48
segment table feeds the entry register at its pins, as the 256x32 does.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks of each mode are given in the following table for both grades.
``axi_aclk`` is divided by 2 from ``clk_core`` outside the block, so the two
are synchronous and are timed together, and no transfer between them is
synchronized. The layout of ``vgm_top`` is built for the 150 MHz grade, and
every mode file of the constraints has a 133 MHz twin that differs only in
its periods. ``vgm_top_w512`` is built and signed off with the 133 MHz
periods alone.

==============  ==================  ==========  ==================
Clock           func                shift       capture
==============  ==================  ==========  ==================
``clk_core``    6.666 (7.518) ns    40 ns       6.666 (7.518) ns
``axi_aclk``    13.332 (15.036) ns  40 ns       13.332 (15.036) ns
==============  ==================  ==========  ==================

Setup uncertainty is 225 ps and hold uncertainty 50 ps on every clock, and
derates are 5% early and late. At the ports ``axi_aclk`` rises between 0 and 0.5
ns after the matching ``clk_core`` edge, because the clock controller's divider
adds its clock-to-output delay (0.15 ns fast to 0.35 ns slow). Every mode
models this window as source latency on ``axi_aclk`` (early 0, late 0.5 ns),
and the integration notes state it as a requirement on the chip.

5.2 Resets
----------

``rst_core_n`` and ``axi_aresetn`` are synchronized on both edges into their
own domains, ``axi_aresetn`` by two plain flip-flops and ``rst_core_n`` by
three, and every register clears synchronously from the synchronized reset.
The AXI4-Lite slave takes the core reset from the second of the three stages,
and on release from the third, so it stops accepting transfers one core edge
before the core registers clear and starts again only when they have left
reset. The assertion of a reset therefore moves SRAM pins
and signals into the other domain only on clock edges, within their timed hold
windows. The partition reset ``rst_n`` is one more synchronizer stage in each
broadcast stage, so every partition enters and leaves reset on the same cycle.
These stages are not scan flops. In the test modes a ``test_mode`` bypass after
them gives every register the reset port itself, so shifting never resets a
partition.

Either reset clears the handover between the two domains on both sides. The
behaviour of each reset alone and the minimum lengths are given in the
interface specification, section 2.2. The longest round trip between the
domains is a partition register read of about 12 core cycles, and the minimum
lengths (24 core cycles, 12 AXI4-Lite cycles) cover it twice.

5.3 Modes
---------

The modes are set by case analysis on two ports, as in the following table.

==========  =============  ===========  ==========================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  ==========================
func        0              0            functional
shift       1              1            25 MHz
capture     1              0            functional (at speed)
==========  =============  ===========  ==========================

6. Port budgets
===============

The top's budgets are the specification's and are given in the following
table. They count from the mean arrival of the clock at the port registers.
Every port is driven by sg13g2_buf_4 and loaded with 20 fF.

================  ==========  ==========  =====================================
Ports             Clock       Delay       Share of the period, 150 (133) MHz
================  ==========  ==========  =====================================
``dac*``          clk_core    3.4 ns out  51% (45%)
``trigger``       clk_core    3.8 ns in   57% (50%)
``s_axi_*``       axi_aclk    6.0 ns      45% (40%), inputs and outputs
================  ==========  ==========  =====================================

The neighbours' timing in nanoseconds does not change with this block's
grade, so the delays are the same in both grades. ``vgm_top_w512`` has the
same budgets, with the shares of the 133 MHz grade.

The partition's budgets are derived from the top's. Its inputs come from the
broadcast registers directly above its north edge, and its outputs go either
to the merge register in the north strip (``cfg_*``) or to the ``dac*`` ports
on the south edge below its output pins. Each budget allows for the top's own
path outside the partition and for up to 0.6 ns of skew between the top's
registers and the partition's, as in the following table (slow corner, every
minimum 0). The paths outside the partition do not change with the grade, so
the budgets are the same in both, and the time left inside is given at
150 MHz (133 MHz in parentheses).

======================  =======  ==================================================  ===============
Ports                   Budget   Outside the partition                               Left inside
======================  =======  ==================================================  ===============
``vec_*``, ``set_*``,   3.0 ns   broadcast register clock-to-output 0.6, wire from   3.44 (4.29) ns
``cfg_*`` inputs                 the strip 0.3, skew 0.6
``cfg_rdata``,          3.0 ns   up to 2.4 mm of repeated strip wire to the merge    3.44 (4.29) ns
``cfg_ready``                    register 1.0, OR 0.2, setup 0.36, skew 0.6
``out_*``               4.2 ns   the top's 3.4 ns, port buffer and about 45 um of    2.24 (3.09) ns
                                 wire 0.2, skew 0.6
``rst_n``, ``scan_*``   4.0 ns   in the test modes the top port through two bypass   2.44 (3.29) ns
                        (20 ns   multiplexers: the top's test budget 1.5 (16 in
                        shift)   shift), 2.4 mm of repeated wire 1.0, multiplexers
                                 0.4, skew 0.6
======================  =======  ==================================================  ===============

The top's test ports (``scan_*``, ``test_mode`` and the resets in the test
modes) have 1.5 ns in func and capture and 16 ns in shift. The functional
ports keep their budgets in shift.

At a top timed with its partitions' views, the mean arrival is taken over
the top's own registers, and in flat timing over every register. Most
``clk_core`` registers lie in the partitions, whose clock arrives earlier,
so the flat reference of ``clk_core`` lies 0.12 ns (``vgm_top``) and
0.17 ns (``vgm_top_w512``) ahead at fast. The layout therefore repairs the
hold of the top's ``clk_core`` inputs against a reference 0.20 ns
(``vgm_top``) and 0.25 ns (``vgm_top_w512``) earlier, so that an input held
until the clock edge meets hold at either reference. Every ``axi_aclk``
register is the top's own, and the AXI4-Lite inputs need no such lead.

7. Floorplan
============

7.1 ``vgm_top``
---------------

The outline is long and narrow at 5:1. It lies between the DAC interface bank
on the south edge and the control processor on the north edge, and the chip
fixes its height. The height is the sum of the core margin (18.90 um), a band
of five cell rows along the south edge (18.90 um), a gap of 4.20 um, the
partition (1,020 um) and the north strip (120 um), which gives 1,182 um and a
width of 5,910 um. The regions from west to east are given in the following
table, as built from the first synthesis on.

=================  ====================  ===============================================
Region             x (um)                Contents
=================  ====================  ===============================================
partition 0        20.16 to 1,047.84     ``u_part0`` (gates 0 and 1)
partition 1        1,077.60 to 2,105.28  ``u_part1`` (gates 2 and 3)
centre region      2,135.04 to 3,774.72  7 SRAMs, reader, sequencer, registers, AXI4-Lite
partition 2        3,804.48 to 4,832.16  ``u_part2`` (gates 4 and 5)
partition 3        4,861.92 to 5,889.60  ``u_part3`` (gates 6 and 7)
north strip        whole width           broadcast stages, bus repeaters, clock trunk
                   (y 1,062 to 1,182)
south band         whole width           DAC port buffers, below the partitions'
                   (y 18.90 to 37.80)    output pins
=================  ====================  ===============================================

The partitions stand at y = 42 um. The south band exists because every port
needs a buffer of the top between it and the partition pin that drives it.
Without rows there, a DAC buffer landed about 1 mm away and overloaded the
partition's output pin.

Channels between neighbours are 29.76 um (62 Metal4 tracks), within the 30 um
allowed. All four partitions are placed R0, so
their pin order and timing are the same. The partition core is sized as its
cell area plus 279,541 um2 of SRAM, divided by 0.54, and its edge margin lies
outside it. The top's buses run in the north strip, so no top-level signal
crosses a partition. About 210 wires run each way on Metal3 and Metal5, so the
strip is 120 um high with its cell rows in a band of about 40 um, which keeps
the bus near 55% of the tracks left after the global-route adjustments.

In the partition the three SRAMs form a band along the north edge. Two face
each other across a shared pin channel that holds their shadow registers, and
the third faces south toward the datapath. The pin channel is 150 um high,
because every wire between the channel and the datapath leaves it at its east
end, where 100 um overflowed the global routes. The 7.20 um margin between the
band and the west edge carries no signal wires, so the channel's wires cannot
take it as a detour round the band. A corridor of 218.8 um beside the band
carries the input bus to the datapath. Where the read data below the band
and the wires leaving the channel turn into the corridor, beside the band's
south-east corner and the channel's mouth, the corridor's first 60 um are
kept free of cells, which halved the gcell edges over capacity at the start
of detailed routing (run 023). The boxes there cap the density at 30% for
global placement and stay through legalization, which takes them as hard
blockages and so leaves them empty. The multipliers sit in the
middle of the lower part, the FIR and output registers toward the south edge,
and the output pins at the middle of the south edge. In the centre region the
seven SRAMs are turned R90 and stand in a row of facing pairs with pin channels,
the word register sits at their pins, and the logic lies between them and the
north strip. The wires of every channel and gap turn at the top of the row,
so cells within 30 um of it are held to a density of 40%. A box that caps
the density at a top serves global placement and is then removed, because
the legalizer takes it as a hard blockage and would move every cell out of
it to its edges.

7.2 ``vgm_top_w512``
--------------------

The chip fixes the height of 1,182 um and the pin sides, so the derivative
keeps the south band, the north strip, the partitions' place in y and the
pin order of ``vgm_top``. Only the centre region widens, by what the larger
waveform SRAMs need. In the arrangement of section 7.1 the seven SRAMs stand
R90 in facing pairs, with pin channels of 120 um, gaps of 40 um back to back
and halos of 5 um. The row is then

  6 x 191.34 + 118.78 + 4 x 120 + 3 x 40 = 1,867 um

and with its halos the region needs about 1,877 um against 1,640 um in
``vgm_top``. The outline grows by the same 237 um to about 6,147 um, or to
about 6,220 um if the segment table's place in the row is kept at the width
of a waveform SRAM. The limit is 6,300 um, a die area of 7,446,600 um2 at the
fixed height. These widths are planned.

Another arrangement of the seven SRAMs within the centre region of
``vgm_top``, in the base outline of 5,910 um, is tried first. It is taken
only if the router reports no overflow at the end of global routing, with
overflow counted as gcell edges over their adjusted capacity, the measure
of the runs of ``vgm_top``. Otherwise the wider outline is built.
Partitions 2 and 3 move east by the growth of the centre region, R0 as
before, and the channels between neighbours stay at most 30 um.

In the derivative the segment table stands in the middle of the row,
between two pin channels of 140 um, and the space above the table is the
widest way between the row and the logic. Cells within 60 um of the
table's top, over the table and both channels, are held to a density of
30%. The broadcast stages' regions in the north strip are sized for 50% of
their rows, against 60% in ``vgm_top``.

The five supply taps of each rail stand on the centre line at 0.1, 0.3,
0.5, 0.7 and 0.9 of the width, and the grid keeps the IR limits of
``vgm_top`` (section 8). Spare and decap cells are placed by the rules of
section 11, as in ``vgm_top``.

8. Power grid and IR drop
=========================

The partition grid has Metal1 rails, Metal5 straps over the logic and over the
SRAMs (crossing their Metal4 supply pins) and TopMetal1 straps, which are the
partition's supply pins. The rail grid keeps 18 um from each SRAM, 2 um
less than the rows do, so that the last rail under the band gets its via
stacks. Each via stack from a rail to TopMetal1 holds two cuts on every
layer. A stack as wide as the 3 um strap closes about six tracks of Metal2
and of Metal4 at every rail under the strap, and left a gcell of the
partition's corridor under a strap 10 vertical tracks of 19 in the global
route. The top's rail stacks are the same. The top grid has TopMetal2 straps along the length
over the whole block and TopMetal1 straps in the regions that belong to the
top. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
side for over 50 um. TopMetal2 straps are 10 um wide in VSS and VDD pairs 5 um apart, at a
pitch of 51.15 um. The pitch is chosen so that one pair lies on the long
centre line and another crosses the south band, which has no other path to
the taps. Supply enters at five taps per rail on the pair on the centre line
(y = 591 um). In ``vgm_top`` each tap stands near the middle of a region.
In ``vgm_top_w512`` the taps stand at fixed fractions of its width W, and
their positions in um follow from the width of its floorplan. The taps of
both tops are given in the following table.

=====  ===============  ===================  ====================  ==========  ==========
Tap    Region           ``vgm_top`` x (um)   ``vgm_top_w512`` x    VDD y (um)  VSS y (um)
=====  ===============  ===================  ====================  ==========  ==========
1      u_part0          534.00               0.1 W                 598.50      583.50
2      u_part1          1,591.44             0.3 W                 598.50      583.50
3      centre           2,954.88             0.5 W                 598.50      583.50
4      u_part2          4,318.32             0.7 W                 598.50      583.50
5      u_part3          5,375.76             0.9 W                 598.50      583.50
=====  ===============  ===================  ====================  ==========  ==========

The flat IR solve of each top (section 12) feeds the grid from the taps of
that top.

The limit is 2% of the supply (24 mV) at 1.25 times power-virus power. It is
shared as 1.2% inside the partition and 0.8% in the top grid. Static drop
scales with current, so the sign-off limits at the virus power are 0.96% for
the partition and 0.64% for the top. The virus power is that of the workload
run at 150 MHz, at most 12.8% (7.518 / 6.666) above that at 133 MHz, so the
150 MHz figures bound both grades of ``vgm_top``. ``vgm_top_w512`` runs at
133 MHz only, so its virus power is that of its own workload run at
133 MHz. The drops of the two levels add, and a partition's TopMetal1
carries current from the centre line to the far rows of the partition,
which neither level's own run sees in full. The 2% limit is
therefore checked by one flat solve from the five taps, with the partition's
TopMetal1 and every instance current in. A 3 um TopMetal1 strap 549 um long is
about 183 squares, or about 3.8 ohm at 0.021 ohm a square, so each milliampere
drawn evenly along it adds about 1.9 mV.

The south band lies below the partitions, so its rails have no path through
them. The top's TopMetal1 straps cross the band's rails at the core pitch of
40.32 um, with via stacks to every rail, and join the TopMetal2 pair over the
band. That pair runs the whole length and is joined to the pair on the centre
line by the top's TopMetal1 straps of the centre region and by the channel
pairs below.

The north strip lies above the partitions, so its rails have no path through
them either. Each of the four channels between regions holds a TopMetal1 pair
(10 um straps 3 um apart) from the south band to the north strip, joined to
every TopMetal2 strap that it crosses and to no rail, so that the strip and
the band are fed from the centre line at each channel. Without the pairs the
strip was fed through its own TopMetal2 straps from the centre region alone,
and its east end dropped 5.7 mV of the flat solve against 2.4 mV over the
centre region (run 013). Via stacks from the pairs down to the rails would
take 10 um of every routing layer at each rail of the strip, where the bus
runs, so the pairs reach the rails only through the TopMetal2 straps and the
top's own TopMetal1 straps. The power virus is the testbench's workload run.

9. Clock tree
=============

``clk_core`` enters at the middle of the north edge. The top tree is a balanced
trunk in the north strip to each partition's clock pin (the middle of its north
edge) and to the centre region, and the near partitions get delay matched to
the far ones. Core-clock skew over the registers of all four partitions is at
most 0.6 ns, measured flat. The ``axi_aclk`` tree serves only the centre region
and is built to the core tree's insertion delay there.

Every SRAM takes its clock ahead of the registers of its level, as section 4
derives. Once the tree is built, each SRAM's clock pin is moved from its leaf
net to a buffer of its own beside the pin, fed from the deepest net of the tree
above it that the clock reaches early enough. The lead over the mean arrival of
the level's registers at slow is at least 0.45 ns in the partition and 0.65
ns in the top, whose tree is deeper. SRAMs are not registers, so the lead does
not count in the core-clock skew, and the partition's timing views carry it
inside. The lead halves at fast, where the SRAM's clock-to-output still covers
the hold of every register that it feeds.

10. Test
========

Every flip-flop except the reset synchronizer stages is a scan flop. Each
partition has 4 chains and the top 4 (3 on ``clk_core`` and 1 on
``axi_aclk``), so no chain mixes clocks. Chains are stitched by location after
the first global placement, and no chain ends on a synchronizer's first stage.
Clock gates are the scan-enabled cell with the test enable on ``scan_en``, and
``scan_en`` gets a buffer tree. ``test_mode`` bypasses the reset
synchronizers.

11. Spare cells and decap cells
===============================

11.1 Spare cells
----------------

Each level carries groups of spare cells, so that a fault found after
tapeout can be mended in the metal layers alone. A group holds one cell of
each kind in the following table, chosen from the fixes that this function
can need, and one tie cell. It covers 166 um2.

==================  =====================  ====================================================
Kind                Cell                   Fix
==================  =====================  ====================================================
``inv``             ``sg13g2_inv_2``       polarity of an enable, a select or a flag
``nand2``           ``sg13g2_nand2_1``     a decode term or an enable gated by one more signal
``nor2``            ``sg13g2_nor2_1``      the same with active-low inputs
``aoi21``           ``sg13g2_a21oi_1``     a term added to a decode or an enable in one stage
``oai21``           ``sg13g2_o21ai_1``     the same in product-of-sums form
``mux2``            ``sg13g2_mux2_1``      a datapath bit, a bypass or a read-back select
``xor2``            ``sg13g2_xor2_1``      a flipped bit, a sign or a compare
``flop``            ``sg13g2_sdfrbpq_1``   a register bit or a pipeline stage, with the reset
                                           and scan input of every register of both levels
``buf``             ``sg13g2_buf_8``       a long ECO net, or a slew restored on one
``tie``             ``sg13g2_tielo``       the tie of every input of the group
==================  =====================  ====================================================

A partition holds 16 groups (160 cells, about 1% of its 15,288 synthesized
cells and 0.26% of its core). The top holds 7, one beside the sequencer, the
wave reader, the AXI4-Lite slave with its registers and each of the four
broadcast stages, which lie over 500 um apart (70 cells, about 1.5% of its
4,669 synthesized cells).

The groups are placed once the placement is legal, and no other cell moves
for them. The core is cut into bins of 20 um. A group may sit in a bin that
lies on rows, is at most 45% filled and lies outside the SRAM area, the box
round all SRAMs of the level with their halos, which holds the SRAM channels
and gaps. At the top it must also lie outside the south band of DAC port
buffers. The sites are chosen to keep the farthest logic cell outside the
SRAM area close to a group. A first set comes from a farthest-point start,
and each group then moves to the free bin nearest the Manhattan middle of
the cells that it serves. Each cell of a group takes the free sites nearest
its group's site. At the top each part of the logic gets its own groups,
and the group of a broadcast stage also serves the DAC port buffers of its
partition in the south band.

Every input of a group is tied to the group's tie cell, and every output is
left open. Gates and ties are kept from repair and removal. Spare flops are
not, because a kept flop stops the clock tree builder. Their clock input is
tied low, so no tree reaches them, and they are placed after the chains are
stitched, so no chain holds them. Their reset input is tied low as well,
which holds their output at 0. The floorplan and scan check counts them
apart by name. Instances are named ``part_spare_gNN_KIND`` and
``top_spare_gNN_KIND``, the tie net ``..._tie_lo``, so that an ECO script
finds a level's spares by the pattern ``part_spare_*`` or ``top_spare_*``.
``make handoff`` writes the spare table of each level from its final layout.

The reach of the groups is the Manhattan distance from the centre of a logic
cell to the middle of the nearest group. Its limits are given in the
following table. Cells inside the SRAM area are reached from outside it, and
the partition's channel cells lie up to about 580 um from the nearest group,
below the SRAM band. At the top the port buffers and repeaters along the
partitions' edges lie far from the top's own logic.

==========  =====================  ====================
Level       Outside the SRAM area  Inside the SRAM area
==========  =====================  ====================
partition   230 um                 600 um
top         1,700 um               1,200 um
==========  =====================  ====================

No spare may lie within 10 um of a gcell edge that is over capacity at the
start of detailed routing. ``make check-spares`` checks the groups, their
ties and open outputs, the reach and that clearance on the final layout of
each level.

The groups of ``vgm_top_w512`` are held to the same reach limits. Its wave
reader takes three groups inside the SRAM row, at the south ends of the two
pin channels beside the segment table and in the free area above the table,
because groups above the wider row left the cells at the south ends of its
outer channels beyond reach. Its other groups follow the rule of
``vgm_top``. The reach figures of the derivative are those that the spare
check reports on its final layout.

11.2 Decap cells
----------------

Decap cells are placed after global routing and its repairs, ahead of
detailed routing, and their supply pins are connected at once. The router
then sees their Metal1, which breaks the Metal1 spacing rule (M1.b) when the
cells are placed into a routed layout. They take free sites, so no other
cell moves. The capacitance between the rails of each cell, from the kit's
transistor models at the typical corner, is given in the following table
(``make decap-cap``, run 023).

==================  ========  ==============
Cell                Area      Capacitance
==================  ========  ==============
``sg13g2_decap_8``  12.7 um2  35.5 fF
``sg13g2_decap_4``  7.3 um2   17.9 fF
==================  ========  ==============

The core is cut into bins of 40 um, each ranked by the power of its logic
with every input switching at an activity of 0.5, an estimate of the power
virus ahead of sign-off. Bins that hold registers of the multipliers and
the FIR come first in the partition, those of the wave reader, the
sequencer and the broadcast stages at the top. Gates lose their module's
name in synthesis while registers keep it, so the registers mark the area of
a module. A bin takes decap cells in at most a quarter of its free area. The
partition takes as many as bring its utilization to 53.9%, under the limit
of 54%. The top's own logic draws about 18 mW of the virus power against
24.45 mW in a partition, so it gets 5,000 um2, about the partition's decap
area in that ratio. ``make decap-report`` gives each region's decap
capacitance beside its virus current from the sign-off run.

12. Verification
================

The reference model in ``model/`` computes the outputs of the interface
specification bit for bit and writes the expected streams of the generated
cases. The cases are generated for each top at its depth, and those of
``vgm_top_w512`` carry the suffix ``_w512`` (``playback_w512``). The
self-checking testbench replays them at the top level and checks
the rest of the interface from the specification. Its runs are given in the
following table.

======================  ============================================================
Run                     Checks
======================  ============================================================
``workload``            the power virus, sample interval and latency figures, equal
                        sample edges in all four partitions, CLIP of every
                        partition at the end
``playback``            segments, repeats, loops, zero fields, wrap past the last
                        word (255, or 511 on ``vgm_top_w512``)
``swap``                a boundary at every word with distinct sets (review 1)
``first_set``           the first segment's preload after reset and on a restart
                        (review 2)
``gain``                identity set and a diagonal of 1.0989 (review 3), ID
                        revision 3, and each CLIP flag of every partition set,
                        kept and cleared, at the limits, by the offset alone,
                        over writes of other words and over each reset (reviews
                        27, 29)
``fir_settle``          FIR settling after a run and history kept between runs
                        (review 11), and a CLIP clear and read swept over the
                        edge at which a flag sets, in both phases (reviews 24 to
                        26)
``axi_owners``          AXI4-Lite traffic against every owner of every SRAM
``reset_core``          the core reset alone in every cycle of a transfer (reviews
                        5, 10), and every tap back at its reset value after a
                        reset that follows a write to it
``reset_axi``           the AXI4-Lite reset alone in every cycle of a transfer
``reset_both``          both resets from a random start state
``trigger``             trigger timing and spread, ARM, START, STOP, IGNORED
``random``              random programs, registers, strobes and address decode,
                        with 0x1C08 reserved
======================  ============================================================

The same testbench serves both tops. The design file of ``vgm_top_w512``
selects its DUT with the bench define ``VGM_W512``. Release 3.0 adds the
checks of the following table, on both tops unless stated.

==============================  ==========================================================
Item                            Cases
==============================  ==========================================================
waveform read path              AXI4-Lite reads of the waveform memory in every cycle of
                                the reader's 8 during playback of words on both sides of
                                256 (``vgm_top_w512``)
ninth bits                      a SET-only write, an entry moved across word 256 during a
                                run, an entry write without EXT, and the read-back of the
                                ninth bits (``vgm_top_w512``), and SLVERR at EXT, the
                                ninth bits and words 256 to 511 (``vgm_top``)
identification                  ID and SIZE on both tops, and the same in the model's cases
latency                         measured from edge A at the pins of the six waveform
                                macros (interface specification, section 4.2) to each of
                                the word's samples at each partition's port, in RTL and
                                at gate level, and seen to fail on a copy with one more
                                pipeline stage
==============================  ==========================================================

Edge A is taken at the macro pins because synthesis flattens the SRAM
wrappers, while the macros keep their pins in every netlist. The testbench
observes these pins from outside the design, with a monitor on the macro
pins.

Sign-off of ``vgm_top_w512`` checks setup at slow on the SRAM output paths in
the functional and capture modes, with no exception on them, and its
floorplan log is held to the die-area goal.

The checks that the sign-off command does not make are the project's own, as
in the following table. ``make signoff`` runs them after the sign-off runs of
both levels, and the floorplan, scan and reset checks also run in CI on the
placed partition.

==============================  ==============================================  ================
Check                           Rule                                            Target
==============================  ==============================================  ================
floorplan and scan targets      utilization, keep-outs, pin sides and order,    check-floorplan
                                macro orientation, chains, routing layers,
                                TopMetal2 spacing of 5 um beside a line over
                                5 um wide for over 50 um, placed and final
scan shift simulation           0011 and 0101 flushed through every chain,      check-scan
                                no partition reset while shifting
four-state simulation           no control output unknown after reset, RTL      check-xreset
                                and layout netlists
flat timing                     both levels' signed-off netlists and            flat-timing
                                parasitics, every mode and corner, 5% OCV.
                                ``vgm_top`` at 150 MHz and with ``GRADE=133``
                                at 133 MHz, ``vgm_top_w512`` at 133 MHz only
drop-in                         partition abstract, top outline and ports       check-drop-in
                                equal to release 1.2's. For ``vgm_top_w512``
                                the partition abstract, top height, pin sides
                                and pin order, with the width free
spare cells                     groups, ties, open outputs, reach and           check-spares
                                clearance of section 11.1, final layouts
core-clock skew                 registers of all four partitions, flat, at      flat-timing
                                every corner, at most 0.6 ns
flat IR drop                    one solve from the top's five taps              flat-ir
                                (section 8) with the partitions' grids and
                                every instance current, at most 2% at 1.25
                                times the virus power (review 12). That is
                                the 150 MHz workload run's for ``vgm_top``
                                and the derivative's own 133 MHz run's for
                                ``vgm_top_w512``. The taps' currents add up
                                to the current drawn
latency                         identical in all four partitions                workload run
==============================  ==============================================  ================

No constraint limits the slew on clock paths, so the project measures no
clock slew of its own. The sign-off command's clock slew check applies.
The flat IR solve takes each partition copy's instance powers from the
partition's own sign-off run at the top's grade (150 MHz for ``vgm_top``,
133 MHz for ``vgm_top_w512``), which simulates one copy, so the four copies
draw the same currents. The flat timing runs in the layout tool's timer,
which credits the source latency window of ``axi_aclk`` as common clock
path on output hold checks. It can therefore pass an output hold check that
the sign-off command fails, so output hold is judged by the sign-off runs.

13. Release 2.2
===============

From release 3.0 the function of release 2.2 is in the RTL, and FALLING is an
ordinary scan flop on the chains in both tops. This section describes
release 2.2's change as it was made. The ECO files that it names stand in
this tree as at release 2.2's commit (01bd434), but only that commit's make
has the targets that run them, and ``make release-rebuild RELEASE=2.2``
rebuilds the release from it.

13.1 The change
---------------

Release 2.2 adds CTRL.FALLING, which selects the falling edge of
``trigger``, and reads revision 3 in ID (interface specification, sections
3.4 and 4.2). It is made in the metal and via layers of the top alone, from
the top's spare cells, on release 2.1's routed top. The partition and every
base layer of the top are release 2.1's.

The RTL change is a patch in ``eco/falling.patch`` on the frozen RTL, which
release 2.2's ``make eco-source`` applies to a copy under ``build/eco/src/``
together with the reference model, the generated cases and the testbench of
release 2.2.
In ``vgm_regs`` FALLING is a register of its own with the synchronous
core-domain reset of every register, written with ARM under byte strobe 0
and read back at CTRL bit 3. ID reads revision 3. In ``vgm_sequencer`` both
trigger samples are compared after the same inversion by FALLING, so a
change of FALLING alone is never an edge.

13.2 Spare-cell mapping
-----------------------

The patched RTL is synthesized with the release's script, and
``eco/spare_map.py`` compares that netlist with release 2.1's final netlist
register by register, on 12,288 random patterns and exhaustively where a
cone reads at most 24 sources. The change gives one new register and 69
changed register inputs: 67 in the sequencer's run state and the IGNORED
count, which the edge detector feeds, and read data bits 3 and 4. The script
maps them onto the spares in three steps, each proved on the patterns
before the next.

============================  =====================================================
Step                          Mapping
============================  =====================================================
new register                  the nearest spare flop to the release register with
                              most inputs in common (``u_regs.arm``, CTRL bit 0),
                              its data input one spare gate over nets equal to those
                              of the new netlist
source read through an XOR    a source of the changed inputs read through an XOR with
                              the new register at the gates that feed changed inputs
                              only, alone or in pairs
added term                    a term ``net | n``, ``net | (q & n)`` or ``net & n`` at a
                              net of a changed input's cone, with ``n`` one old net or
                              the AND of two or three, the term with the most setup
                              margin in the release's timing first
============================  =====================================================

No input may take a net already at the fanout limit of 8. Each spare takes
the nearest free one of its kind, and a net of a spare of drive 1 that spans
over 250 um is driven through the buffer of its group while one is free.
Then every register input, clock gate input, macro input and output port of
the patched netlist equals the new netlist's, scan outputs aside. The
sign-off command's equivalence check proves the final netlist against the
synthesized patched RTL.

The mapping of run 026 takes 12 of the top's 70 spares, all from the two
groups beside the sequencer and the AXI4-Lite registers, as in the following
table. The distance is from the spare to the farthest cell that it connects.

=======================  ===========================================  ========
Spare                    Function                                     Distance
=======================  ===========================================  ========
``top_spare_g02_flop``   FALLING                                      306 um
``top_spare_g02_mux2``   FALLING held or loaded from write data bit   614 um
                         3 by the CTRL write enable
``top_spare_g02_buf``    FALLING's net to its four loads              11 um
``top_spare_g01_xor2``   trigger sample compared with FALLING         557 um
``top_spare_g01_buf``    that comparison to the edge detector         6 um
``top_spare_g02_xor2``   previous trigger sample compared with        340 um
                         FALLING
``top_spare_g02_nand2``  CTRL read select of read data bit 3,         347 um
``top_spare_g02_nor2``   gated by FALLING and added to the            373 um
``top_spare_g02_aoi21``  register read-back term                      579 um
``top_spare_g02_inv``                                                 763 um
``top_spare_g01_nor2``   ID read select added to read data bit 4      699 um
``top_spare_g01_inv``                                                 540 um
=======================  ===========================================  ========

13.3 Clock and reset of FALLING
-------------------------------

FALLING's clock input joins ``clknet_leaf_62_clk_core``, the leaf of the
ungated core clock nearest the spare flop with a load to spare, 15 um from
it. ARM, the CTRL register whose write enable FALLING shares, is on another
leaf of the same tree, and FALLING is clocked 10 ps after it at the slow
corner (register timing report of runs 026 and 028). The reset is the synchronous
core-domain reset of every register: the mux's select is the hold term of
CTRL's enable and its data the written bit gated by the reset, so FALLING
clears on the first clock edge of a core reset, as ARM does. Its
asynchronous reset input stays high on the nearest tie-high cell, and the
AXI4-Lite reset does not reach it.

13.4 Scan
---------

In release 2.2 FALLING was on no scan chain. Its scan enable and scan data
stayed on the group's tie. In shift mode it still loaded from the CTRL write
enable, which was decoded from flops that were shifting, so its value after a
shift was not controlled. ATPG therefore saw an uncontrolled and unobserved
state. Faults on the mux, on FALLING's net, on the XORs' FALLING inputs and
on the read-back terms' FALLING inputs were not reached by scan and rested
on the functional tests of release 2.2's testbench. Release 2.2's scan shift
check and floorplan and scan check listed it by name with this reason, and
its four-state reset check watched it beside the outputs.

13.5 Verification
-----------------

Release 2.2's testbench keeps the 12 runs of section 12, with ID revision 3
in every case. The playback and swap runs take ``+falling``, which adds the
checks of the following table after a reset of both domains, at AXI4-Lite
offsets of 0 and 0.5 ns. A generated case ``falling`` runs first.

=========================  ====================================================
Check                      Cases
=========================  ====================================================
``falling_id``             ID reads 0x56474D3n
``falling_start``          with FALLING 1, a rising edge while idle starts
                           nothing and is not counted, and the falling edge
                           starts the run, at both edge parities
``falling_readback``       CTRL read back with START and STOP written beside
                           FALLING
``falling_strobe``         writes without byte strobe 0 keep FALLING and ARM
                           and start nothing
``falling_ignored``        during a run only edges of the selected kind count,
                           and a change of FALLING with ``trigger`` held high
                           or low counts nothing
``falling_write_edge``     FALLING changed both ways against a trigger step at
                           W-1, W and W+1 of the write's edge W, or with the
                           trigger held, in both vector phases
``falling_axi_reset``      the AXI4-Lite reset at every cycle of a write in
                           flight keeps FALLING, with a read in the first cycle
                           after it
``falling_core_reset``     the core reset at every cycle of a write in flight
                           clears FALLING, with a read in the first cycle after
                           it
=========================  ====================================================

The ECO layout was signed off at both grades by its own configurations,
``signoff/vgm_top_eco_150.toml`` and ``signoff/vgm_top_eco.toml``, which
include the grade's locked limits and freeze release 2.1's base layers,
ports, pins, pin order, outline and top metals. Their goals bound the cells
added, removed, moved and resized to 0 and record the nets rerouted.
Release 2.2's ``make check-masks`` compared release 2.1's top GDS with
release 2.2's layer by layer and failed on any layer other than a metal or
via layer. The own checks of section 12 ran on the ECO's tree (``make
eco-tree`` of release 2.2), and the spare check listed the spares in use
with their function.
