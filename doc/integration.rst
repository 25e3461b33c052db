==================================================
Virtual-Gate Matrix Synthesizer: Integration Notes
==================================================

1. Hand-off
===========

The block is handed to chip integration as the views in the following table,
built by ``make handoff`` from a clean checkout into ``build/handoff/``.

==========================  ====================================================
View                        Contents
==========================  ====================================================
``vgm_top.gds``             layout of the top with the four partitions merged
``vgm_top.lef``             abstract of the top
``vgm_top_<corner>.lib``    timing model of the top, one file a corner
``vgm_top.v``               final netlist of the top
``vgm_top_<corner>.spef``   parasitics of the top, one file a corner
``vgm_top_<mode>.sdc``      constraints of the top, one file a mode
``vgm_part.*``              the same views of the partition
``dac_pins.csv``            the order of the DAC pins along the south edge
==========================  ====================================================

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
Supply                       five taps per rail on TopMetal2 on the block's long
                             centre line, where the chip's straps cross
TopMetal2                    chip straps over the block keep 5 um from the
                             block's own TopMetal2 lines where either is wider
                             than 5 um and they run side by side for over 50 um
===========================  ======================================================

3. Port timing
==============

The port budgets of the top are given in the specification, section 6. They
count from the mean arrival of the clock at the port registers. The AXI4-Lite
port is timed on ``axi_aclk`` and every other port on ``clk_core``.
