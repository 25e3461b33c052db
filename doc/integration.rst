==================================================
Virtual-Gate Matrix Synthesizer: Integration Notes
==================================================

1. Hand-off
===========

The block is handed to chip integration as the views in the following table.
``make handoff`` collects them into ``build/handoff/`` from the final layouts
and the sign-off runs of both levels, which must exist, and rebuilds neither.
The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast``
(1.32 V, -40 C), and the modes are ``func``, ``shift`` and ``capture``.

==========================  ====================================================
View                        Contents
==========================  ====================================================
``vgm_top.gds``             layout of the top with the four partitions merged
``vgm_top.lef``             abstract of the top
``vgm_top_<corner>.lib``    timing model of the top in functional operation,
                            one file a corner
``vgm_top.v``               final netlist of the top, without fill cells
``vgm_top_<corner>.spef``   signed-off parasitics of the top, one file a corner
``vgm_top_<mode>.sdc``      constraints of the top, one self-contained file a
                            mode
``vgm_part.*``              the same views of the partition
``dac_pins.csv``            the order of the DAC pins along the south edge in
                            the final layout, with columns ``order``, ``pin``,
                            ``x_um``, ``y_um`` and ``layer``
==========================  ====================================================

The top's timing models hold ``scan_en`` and ``test_mode`` at 0, so they have
no arcs on those two ports. The partition's models keep every path. The top's
models are written from the signed-off parasitics of each corner. The
partition's were written before its sign-off from the flow's one extraction,
which is read at every corner, and the top was signed off with them. The flat
timing of both levels with the signed-off parasitics of each corner passes in
every mode and corner (run 009), which bounds that difference.

2. Requirements on the chip
===========================

The block relies on the chip for the items in the following table.

===========================  ======================================================
Item                         Requirement
===========================  ======================================================
``axi_aclk``                 ``clk_core`` divided by 2, rising 0 to 0.5 ns after
                             the ``clk_core`` rising edge that it follows, at the
                             block's ports, at every corner
``clk_core``                 133 MHz in functional operation and scan capture,
                             25 MHz in scan shift, running while a reset is
                             asserted
``rst_core_n``               at least 24 ``clk_core`` cycles low
``axi_aresetn``              at least 12 ``axi_aclk`` cycles low
``test_mode``, ``scan_en``   0 in functional operation
Outline                      a slot of 5,910 x 1,182 um between the DAC interface
                             bank and the control processor; the height is what
                             the partitions, the north strip and the south band
                             need (specification, section 7)
Supply                       five taps per rail at the points of the
                             specification, section 8, on the block's TopMetal2
                             pair on the long centre line
TopMetal2                    the block's TopMetal2 straps run the whole length
                             and serve as the chip grid over the block, so no
                             chip TopMetal2 line crosses it; a chip line placed
                             in a gap between pairs keeps 5 um from the block's
                             lines where either is wider than 5 um and they run
                             side by side for over 50 um
Metal fill                   the block holds no metal fill and its density was
                             not checked, so fill and density belong to the chip
===========================  ======================================================

3. Port timing
==============

The port budgets of the top are given in the specification, section 6. They
count from the mean arrival of the clock at the port registers. The AXI4-Lite
port is timed on ``axi_aclk`` and every other port on ``clk_core``.

Every budget has a minimum of 0 ns. An output therefore changes no earlier
than the clock edge at the port, and an input must be held until that edge.
The sign-off of the outputs takes ``axi_aclk`` anywhere in its window of 0 to
0.5 ns after ``clk_core``, so the AXI4-Lite outputs meet this with the late
end of the window launching and the early end capturing. Two delay cells stand
ahead of each AXI4-Lite output for it. The chip's own registers that capture
these outputs need no more than this zero-delay hold.

Every port has a buffer of the top next to its pin. The DAC buffers stand in
a band of rows along the south edge, straight below the partitions' output
pins, so each DAC output leaves through about 40 um of wire from the buffer.

The partition's own clock tree delays ``clk_core`` from its clock pin to its
registers by the insertion delays in the following table, taken from the
mean register arrival of the partition's sign-off run (run 008). The spread
within one partition is 0.15 ns at slow. The partition's timing views carry
these delays in their arcs, and the top's trunk is built to them.

=========  ==========================
Corner     Partition insertion delay
=========  ==========================
slow       1.31 ns
typ        0.84 ns
fast       0.57 ns
=========  ==========================
