=====================================================================
013: IR hot spots, routing overflow and per-corner partition views
=====================================================================

The layouts signed off in run 012 were taken apart for what a production
hand-off still lacked: the IR-drop maps and their hot spots, the global-route
overflow at which detailed routing started, and the partition's timing views
at each corner. The RTL stayed at 546b808 and the outlines as frozen. The
figures "before" are from run 012 (commit 75b2902) and run 009, and "after"
from the working build of commit 271333a, whose whole sign-off runs and
own checks are given at the end. Run 014 repeats them from a clean checkout.

Limits
======

The locked limits now bound ``die_area_um2`` of each level by the frozen
outline. The project's copies were brought level with the lock (``signoff
lock``: LOCK PASS). The goals pass at both levels: 1,048,233.6 um2 of at
most 1,048,300 (partition) and 6,985,620 of at most 6,985,700 (top).

IR-drop maps
============

``make ir-maps`` (``scripts/ir_map/ir_map.py``) draws each rail of the flat
solve at 1.25 times the virus power and of each level's own run at the virus
power, in 10 um tiles for the top and 5 um for the partition, and lists the
local peaks, a tile that is the worst within 100 um (50 um in the partition)
and above the median of the ring around it. The tile data go to the hand-off.
The flat VDD map of the run 012 layouts is ``doc/images/ir_flat_VDD_run012.png``
and the maps after the work were ``doc/images/ir_*.png`` until run 015 replaced them, each copied from
``build/ir_maps/`` as that target wrote it.

The peaks of the run 012 layouts are given in the following table. Every
peak of the flat solve and of the top's own run lay in the north strip, and
the ten highest are all clock buffers or broadcast registers of the strip.

=====  =================================  ==================  =============  =============  ==================================================
Peak   Instance                           Place (um)          VDD mV         VSS mV         Cause and work
=====  =================================  ==================  =============  =============  ==================================================
1      ``clkbuf_12_4__f_clk_core``        5,482, 1,083        5.64           5.71           north strip, east end: the strip was fed only
       (flat)                             strip over u_part3                                through its own TopMetal2 straps from the centre
                                                                                            region; cleared by the channel pairs
2, 3   ``clkbuf_9_4_0``, ``clkbuf_6_3``   5,075 / 4,965,      4.91 / 4.75    5.23 / 5.37    the same path, over ``u_part2`` and ``u_part3``
       (flat)                             strip
6      ``clkbuf_3_0__f_clk_core`` (flat)  721, 1,076          4.05           4.31           the same path at the west end
1      ``clkbuf_leaf_6__00566_`` (top's   5,479, 1,079        4.14           4.15           the same path in the top's own run
       own run)
\-     partition centre, own run          514, 510            0.11           0.14           multipliers and FIR under the virus; no work,
                                                                                            0.11 mV of the partition's 11.5 mV
\-     partition centre, flat             534 to 5,376, 552   2.16 to 2.37   2.08 to 2.26   of which 2.2 to 2.5 mV is the drop to the
                                                                                            partition's TopMetal1 pins from the taps; no work
1      ``hold14299`` (partition, own,     32, 476             0.34           0.995          found after the pin channel grew: the last rail
       commit 9c2e6c6)                                                                      under the band had no via stack, so its row was
                                                                                            fed along 780 um of Metal1; cleared by the grid
                                                                                            halo (commit 271333a)
=====  =================================  ==================  =============  =============  ==================================================

None of the strip's peaks is a local concentration. Within 100 um of the
worst instance the cells draw 0.54 mW, and the drop around it is flat within
0.7 mV over the whole broadcast stage of ``u_part3``, with no rise toward the
40.32 um rail via stacks. Along x = 5,485 um the drop rose from 2.53 mV in
the top rows of ``u_part3`` to 5.64 mV in the strip, while the strip over the
centre region stayed at 2.4 to 2.6 mV. The strip's TopMetal1 straps ran only
from y = 1,069 um up, so the strip's TopMetal2 straps reached the taps only
through the centre region, and the east end lay 2,500 um from it. The clock
buffers of the trunk were therefore not spread. Each draws about 30 uW.

A TopMetal1 pair of 10 um straps 3 um apart was put into each of the four
channels between the regions, from the south band to the north strip, and
joined to every TopMetal2 strap that it crosses (specification, section 8).
The pairs' via stacks down to the band's and the strip's rails were removed
after the grid is built (``flow/vgm_top/grid.tcl``). With them the strip's
global routes overflowed beside each pair, since a 10 um stack takes that
width of every routing layer at each rail. The pairs keep to the TopMetal1
rules (width and space 1.64 um) and lie 3.4 um from each partition's edge.

The partition's own maps showed one new local peak after the pin channel
grew to 150 um (below). The halo of the SRAM grid had reached within 0.2 um
of the last rail under the band, so that rail got no via stack. The grid's
halo is now 18 um against the rows' 20 um.

Before and after
================

The figures before and after the IR work and the overflow work of the next
section are given in the following table.

=====================================  ======================  ======================
Figure                                 Before (runs 009, 012)  After (271333a)
=====================================  ======================  ======================
Flat drop, VDD (1.25 x virus)          5.64 mV (0.470%)        4.43 mV (0.369%)
Flat drop, VSS (1.25 x virus)          5.71 mV (0.475%)        3.71 mV (0.309%)
Top's own drop, worst rail (virus)     4.26 mV (0.355%)        3.23 mV (0.269%)
Partition's own drop, worst rail       0.60 mV (0.050%)        0.57 mV (0.048%)
Flat core-clock skew, partitions       0.331 ns                0.185 ns
Partition setup / hold, worst mode     +0.435 / +0.071 ns      +0.737 / +0.072 ns
Top setup / hold, worst mode           +0.609 / +0.112 ns      +0.563 / +0.112 ns
Top capture-mode port skew             0.440 ns                0.428 ns
Partition overflow, after repair       347 edges               24 edges
Top overflow, after repair             47 edges                23 edges
=====================================  ======================  ======================

The slack of every mode at slow and fast after the work is given in the
following table (sign-off runs of the working build). Run 012 recorded the
worst mode only, which is in the table above. Capture and functional
operation share their worst paths, and shift runs at 40 ns.

==========  ========  ==============  ==============  ==============  ==============
Level       Mode      Setup, slow     Hold, slow      Setup, fast     Hold, fast
==========  ========  ==============  ==============  ==============  ==============
vgm_part    func      +0.737          +0.296          +2.317          +0.072
vgm_part    shift     +17.332         +0.296          +18.799         +0.072
vgm_part    capture   +0.737          +0.296          +2.317          +0.072
vgm_top     func      +0.563          +0.335          +2.905          +0.112
vgm_top     shift     +16.641         +0.335          +20.569         +0.112
vgm_top     capture   +0.563          +0.335          +2.905          +0.112
==========  ========  ==============  ==============  ==============  ==============

The flat timing of both levels passes in every mode and corner, worst +0.562
ns setup and +0.072 ns hold. The skew over the registers of all four
partitions is 0.185 ns at slow. With the top's own registers it is 0.740 ns
(0.669 in run 009), since the broadcast stages at the strip's ends sit behind
their gated clocks; the limit of 0.6 ns counts the partitions only.

Routing overflow
================

Overflow is counted as the global router counts it after the repairs, in
gcell edges over the adjusted capacity. Every edge counted had free tracks,
and both levels routed with no violation before and after.

In the partition, 278 of the 347 edges lay in the 7.2 um margin between the
SRAM band and the west edge. The read data of the two banks in the pin
channel went round the band's west end to the configuration read-back below
it, and bank 2's write inputs, driven from the channel, took the same way.
Another 174 lay at the east end of the pin channel, where every wire
between the channel and the logic leaves it. The margin now carries no
signal wires (obstructions on Metal2 to Metal5) and the channel is 150 um
high, which left 129 edges, most in the corridor beside the band, where
every north-south wire passes on Metal2 and Metal4 alone. There the Metal2
reserve of 0.65 left fewer tracks than cross, while the detailed router
found them free, so the reserve is 0.50 at both levels, which left 18 edges.
The rest lie at the band's east corners and in gcells over the TopMetal1
rail via stacks, each 1 or 2 tracks over.

In the top, 38 of the 44 edges of run 008 lay at the mouths of the centre
region's pin channels and back gaps, where every vertical wire between the
SRAM row and the logic above it passes, and 6 in the north strip beside the
broadcast stages. The 0.50 reserve and the channel pairs without rail stacks
left 6 edges in the back gaps at commit 9c2e6c6. With the partition's views
of commit 271333a the top placed differently and left 23 edges. Of the 21 that its global
route reported before the repairs, 16 lie in one column of the north strip at
x = 4,745 to 4,766 um, above the input pins of ``u_part2``, and 5 in the back
gaps.

These attempts were made and dropped, each judged at global route:

=========================================  ========================  ================================================
Attempt                                    Overflow after repair     Reading
=========================================  ========================  ================================================
partition: a 20 um strip without cells     370 edges                 the placer packed the corridor tighter beside it
along the band (soft blockage)
partition: band halo of 20 um in x         336 edges                 the same
partition: east margin closed too          389 edges                 the corridor took the margin's wires
partition: pin channel trimmed to          52 edges                  placement moved as a whole, setup +0.49 ns; the
149.42 um for the rail                                               grid halo cleared the rail instead
top: pin channels 145 um, back gaps 55 um  67 to 161 edges           the overflow moved into the back gaps
top: back gaps 50 um                       52 edges                  the same
top: no rows in the back gaps              505 to 2,381 edges        their cells crowded the pin channels
top: a whole global route after repair     6 (5 without)             repaired paths lost 0.37 ns of setup at sign-off
=========================================  ========================  ================================================

The count follows the placement closely. The same settings gave 5 and 23
edges on two partitions whose timing views differ by a few picoseconds, so
single counts under about 50 edges are not a measure of a setting.

Partition timing views
======================

The partition's Liberty views are now written after its sign-off, one corner
a session, from the parasitics that the sign-off extracted for that corner
(slow with 1.12 times the capacitance, fast with 0.88, typical with 1.0).
Before, every corner read the flow's one extraction. On the run 012 layouts
the new views moved the partition's arcs by up to +0.21 ns at slow
(``cfg_rdata`` clock to output, 4.59 to 4.80 ns) and +0.09 ns on
``out_data``, and by at most 0.10 ns at fast. The top's timing with them,
on its run 012 layout, is given in the following table (``signoff run
--only timing``).

=============================  =================  ====================
Figure                         Run 012 views      Per-corner views
=============================  =================  ====================
Setup slack, worst mode        +0.609 ns          +0.609 ns
Hold slack, worst mode         +0.112 ns          +0.112 ns
Capture-mode port skew         0.440 ns           0.440 ns
Core-clock skew                0.622 ns           0.622 ns
=============================  =================  ====================

No path that sets a worst figure of the top crosses a partition pin, so
none moved. The output hold of the DAC ports is timed from the partition's
``out_*`` arcs, which grew at every corner, so it can only have gained.

Margins
=======

``make worst-paths`` (``scripts/worst_paths.tcl``) lists the five worst
endpoints of each level on its signed-off netlist and parasitics, with 5%
OCV, in capture at slow for setup and in func at fast for hold, the worst
mode and corner of each. The tables give them for the working build.

=======  ======  ==========  ================================  ==================================  ==============================================
Level    Check   Slack (ns)  Start                             End                                 What limits it
=======  ======  ==========  ================================  ==================================  ==============================================
part     setup   +0.735      ``u_coef_store.coef_read_valid``  ``u_cfg.cfg_rdata[5]``              the read-back select over 192 coefficient bits
part     setup   +0.741      ``u_dot_product.gate_tag``        ``u_fir.product[4][28]``            gate select into a FIR multiplier
part     setup   +0.800      ``u_fir.product[0][13]``          ``u_fir.scaled[19]``                FIR sum and rounding
part     setup   +0.812      ``u_dot_product.vector_fresh``    ``u_dot_product.product[3][18]``    vector select into a dot-product multiplier
part     setup   +0.824      ``u_dot_product.gate_tag``        ``u_fir.product[0][30]``            as the second
part     hold    +0.072      ``u_cfg.wstrb[3]``                SRAM 2 ``A_BM[63]``                 hold of the SRAM's mask input at fast
part     hold    +0.073      ``u_cfg.wstrb[3]``                SRAM 2 ``A_BM[62]``                 the same
part     hold    +0.073      port ``cfg_wdata[24]``            ``u_cfg.wdata[24]``                 input register at the port, zero minimum delay
part     hold    +0.075      port ``cfg_wdata[1]``             ``u_cfg.wdata[1]``                  the same
part     hold    +0.079      port ``cfg_wdata[4]``             ``u_cfg.wdata[4]``                  the same
top      setup   +0.562      ``u_regs.access_address[0]``      ``u_regs.response_rdata[24]``       AXI4-Lite read-back select across the centre
                                                                                                   region, small gates on long wires
top      setup   +0.562      ``u_regs.access_address[0]``      ``u_regs.response_rdata[1]``        the same
top      setup   +0.621      SRAM 2 ``A_DOUT[51]``             ``u_wave_reader.word[179]``         the SRAM's clock to output, 5.4 ns at slow
top      setup   +0.627      SRAM 2 ``A_DOUT[51]``             ``u_regs.g_bank_capture[2]``        the same
top      setup   +0.634      ``u_regs.access_address[0]``      ``u_regs.response_rdata[27]``       as the first
top      hold    +0.112      ``u_core_reset.stage[0]``         ``u_core_reset.stage[1]``           two synchronizer flops side by side
top      hold    +0.124      ``u_axi_reset.stage[0]``          ``u_axi_reset.stage[1]``            the same
top      hold    +0.126      port ``s_axi_wdata[30]``          ``u_axi_slave.request_wdata[30]``   input register at the port, zero minimum delay
top      hold    +0.132      ``u_regs.g_bank_capture[0]``      ``u_wave_reader.word[42]``          scan path between neighbours
top      hold    +0.135      ``u_regs.g_bank_capture[0]``      ``u_wave_reader.word[2]``           the same
=======  ======  ==========  ================================  ==================================  ==============================================

The top's setup margin is set by the read-back select, whose slack followed
the placement in this run: +0.609 ns in run 012, +0.24 and +0.17 ns in two
intermediate layouts of this run (with ``rst_core_n`` to the far broadcast
stages in capture also at +0.17 to +0.28 ns), and +0.562 ns at the end. None
of the changes of this run acts on it. A region that holds the select beside
the response register would, and was not tried.

The top's capture-mode port skew is 0.428 ns (0.440 in run 008). In capture
``test_mode`` makes both resets timed clears of every register, so every
register of the top is a port register, and the skew is the spread of the
whole top tree: ``u_bcast1.vec_data[61]`` behind the broadcast stage's gated
clock at the west end of the strip arrives 0.43 ns after the mean, which the
centre region's registers set. The channel pairs did not change the tree.
The partition's port skew is 0.077 ns.

Runs
====

The sign-off runs of the working build (commit 271333a, 8 threads) are given
in the following table. Both passed every check but ``record``, since
``runs/signoff.csv`` still held the figures of run 012, and the top's
``levels``, which reads the partition's verdict. Run 014 repeats them from a
clean checkout with ``--record``.

==========================  ===================================================
Run                         Result
==========================  ===================================================
sign-off of ``vgm_part``    29 checks passed; failed: record (17 min)
sign-off of ``vgm_top``     29 checks passed; failed: levels, record (20 min)
flat timing                 9 of 9 sessions passed
flat IR                     14 of 14 checks passed
floorplan and scan checks   both levels passed on the final layouts
scan shift, four-state      45 and 44 items passed
hand-off and read-back      every view built, 0 of 60 read-back checks failed
==========================  ===================================================
