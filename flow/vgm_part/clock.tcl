# ----------------------------------------------------------------------------
# clock.tcl: partition clock tree and repair after it
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set flow_corners        {slow fast}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The libraries limit every output to a fanout of 8, clock nets included,
# so no leaf cluster may hold more sinks.
set clock_cluster_size      8
set clock_cluster_diameter  100.0
set clock_max_skew          0.150
set clock_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer       sg13g2_buf_16

# The coefficient SRAMs take their clock this much ahead of the registers'
# mean arrival at slow, which their 5.2 to 5.4 ns clock-to-output needs at
# 150 MHz. Their inputs have several ns of setup slack to give.
set macro_clock_masters      {RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_clock_pin          A_CLK
set macro_clock_lead         0.450
set macro_clock_buffer       sg13g2_buf_8
set macro_clock_buffer_delay 0.150

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Hold is repaired with 0.1 ns in hand at both corners, which the SRAM
# inputs need once the layout is extracted.
set setup_margin        0.050
set hold_margin         0.100
set hold_buffer_percent 20
