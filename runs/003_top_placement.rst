==================================
003: Top level placed at slow
==================================

The top level was taken from synthesis through detailed placement at commit
f3e7f62, with the four partitions as blocks timed by the slow view of the
placed partition of run 002, the top's flow constraints, scan flops and
stitched chains, clock gates, 5% derates and 225 ps of setup uncertainty,
with ideal clocks (``make THREADS=4 place-vgm_top``).

The die is 5,800 x 1,160 um (5.00:1). The partitions are 1,027.68 x 1,020 um
and stand R0 with channels of 29.76 um, and the centre region takes the
1,529.76 um that is left. The seven SRAMs stand in facing pairs, turned R90
and MXR90. The first trial route with 60 um pin channels and 10 um gaps
overflowed on 1,158 gcell edges, because the SRAMs block Metal2 to Metal4 and
every vertical wire must use the channels. With 120 um pin channels and 40 um
gaps the trial route left 20 edges over by 23 tracks, at the top of the middle
channels.

The stage figures are given in the following table.

================  =========  ===========  ======================================
Stage             WNS (ns)   TNS (ns)     Note
================  =========  ===========  ======================================
global placement  -28.263    -32,548      unbuffered, before repair
scan stitch       +0.230     0
repair            +1.052     0
placed            +0.664     0            axi_aclk +2.92 ns
================  =========  ===========  ======================================

The tightest path runs from a waveform SRAM output through the synchronous
clear of the word register. Hold reads -0.26 ns with ideal clocks and is left
to the clock tree stage.

The north strip's track use at this global route is given in the following
table, over the tracks left after the layer adjustments (384 on Metal3 and
Metal5 together).

================  ==========  ==========  ==========================
Stretch           Mean        Worst       Worst at
================  ==========  ==========  ==========================
over u_part0      8.7%        54.9%       x = 1,040 um
over u_part1      58.9%       77.9%       x = 2,070 um
centre region     45.6%       69.0%       x = 2,110 um
over u_part2      64.3%       85.7%       x = 4,660 um
over u_part3      50.3%       68.0%       x = 4,770 um
whole strip       45.4%       85.7%       x = 4,660 um (u_bcast2)
================  ==========  ==========  ==========================

Metal3 is the fuller layer, 95.8% at worst, against 82.2% on Metal5.

The top's own logic is 4,703 cells at synthesis. Placed, the top holds 10,334
standard cells, of which 3,103 are buffers and 2,846 ties (one for each tied
SRAM pin, mostly the BIST pins). The top's floorplan check passed 18 of 18
items. Not done: clock tree, hold repair and routing. The partition view comes
from a placed partition with an ideal clock, so its clock pin carries 1.95 pF
and the top's clock figures wait for the routed view.
