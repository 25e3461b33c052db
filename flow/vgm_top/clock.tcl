# ----------------------------------------------------------------------------
# clock.tcl: top clock trees, repair and routing settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set flow_corners        {slow fast}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every output is limited to a fanout of 8, clock nets included.
set clock_cluster_size      8
set clock_cluster_diameter  100.0
set clock_max_skew          0.150

# The tree is built for skew alone. Built around the data paths, vgm_top's
# tree took 48 of the largest buffers, against 37 in release 3.0, and 0.48 mW
# more clock power under the virus.
set clock_tree_timing       0
set clock_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer       sg13g2_buf_16

set part_clock_pin          clk_core

# Root buffers that delay the axi_aclk tree to the core tree's insertion
# delay in the centre region, at slow. The mean of the early and the late
# source latency of axi_aclk is left out of the comparison.
set axi_delay_cell          sg13g2_buf_4
set axi_delay_most          30
set axi_source_mean         0.250

# The waveform and segment table SRAMs take their clock this much ahead of
# the top registers' mean arrival at slow, which their 5.2 to 5.4 ns clock-
# to-output needs at 150 MHz. Their inputs have several ns of setup slack.
set macro_clock_masters      {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_clock_pin          A_CLK
set macro_clock_lead         0.650
set macro_clock_buffer       sg13g2_buf_8
set macro_clock_buffer_delay 0.150

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# The SRAM inputs need hold margin once the layout is extracted.
set setup_margin        0.050
set hold_margin         0.100
set hold_buffer_percent 20

# Flat timing holds the partitions' registers as well, so its clk_core
# port reference lies ahead of the one that the constraints take from the
# top's own registers, 0.122 ns at fast on run 043's layout. Inputs on
# clk_core are repaired for hold this lead ahead of the reference, which
# covers that with 0.08 ns for a change of the tree. Every axi_aclk
# register is the top's own, so that reference is the same in both.
set input_hold_lead     0.200
set input_hold_ports {
  core_outside {trigger rst_core_n}
  core_outside core_scan_inputs
}

# Once setup is repaired on the global routes, cells on paths with more
# slack than this are sized down for area and power. The margin covers the
# drop of the long test-mode clear paths from the global route to the
# extracted layout.
set recover_margin      0.300

# Setup kept in hand by the last round of edits on the extracted layout
set eco_setup_margin    0.100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_setup_floor   -0.200
set detail_layers       {Metal2 Metal5}
set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set antenna_rounds      3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
