# ----------------------------------------------------------------------------
# setup.tcl: top level settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The chip fixes the height and asks for a 5:1 outline. The partitions and
# channels take what they need, and the centre region takes the rest. From
# south to north the height holds the core margin (18.90 um), a band of
# five rows for the DAC port buffers (18.90 um), a 4.20 um gap, the
# partitions (1,020 um) and the north strip (120 um).
set die_height          1182.00
set aspect_ratio        5.0
set edge_margin         20.00
set strip_height        120.00
set south_rows          5
set south_gap           4.00

# Channels are a whole number of Metal4 tracks, the most under the 30 um
# that the specification allows between neighbours.
set channel_width       29.76

set site_width          0.48
set row_height          3.78
set row_origin_y        18.90

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set part_master         vgm_part
set part_instances      {u_part0 u_part1 u_part2 u_part3}
set part_orientation    R0

# ----------------------------------------------------------------------------
# Centre region
# ----------------------------------------------------------------------------

# Six waveform SRAMs stand R90 in facing pairs, each pair sharing one pin
# channel, in the order of their instance names. The segment table stands
# last, its pins facing east into a channel of its own. Back to back
# neighbours keep a gap, whose rows also hold cells. Without them the cells
# crowded the pin channels, and over 500 gcell edges overflowed.
set wave_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set wave_count          6
set table_master        RM_IHPSG13_1P_256x32_c2_bm_bist

# The SRAMs block Metal2 to Metal4, so every vertical wire between their
# pins and the logic above runs in a pin channel or a back gap. The output
# registers of one pair alone send 256 wires up. Rows leave about 1.2
# vertical tracks per um after the adjustments and the rail via stacks, and
# a gap without rows about 2.5. With 120 um channels and 40 um gaps the
# trial route overflows on a few gcell edges, against 1,158 with 10 um gaps.
# The channel rows also hold the output registers of two SRAMs and room for
# the hold delay cells of their inputs.
set pin_channel         120.00
set back_gap            40.00
set sram_halo_x         5.00
set sram_halo_y         4.00
set row_min_width       10.00

# Cells within 30 um of the top of the row are held to 40% over its whole
# width, the mouths of the channels and gaps. Without it the global route
# overflowed there on 7 to 11 gcell edges.
set mouth_depth         30.00
set mouth_density       40

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

# Eleven rows (41.58 um) right above the partitions hold the broadcast
# stages. The rest of the strip is kept for the bus on Metal3 and Metal5.
set band_gap            4.00
set band_rows           11
set broadcast_instances {u_bcast0 u_bcast1 u_bcast2 u_bcast3}
set broadcast_density   0.60
set broadcast_margin    10.00

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer           Metal4
set pin_pitch           0.48
set pin_size            {0.30 1.00}
set clock_port          clk_core
set north_pin_spacing   1.92
set north_pin_gap       10.00

# North edge, west of the clock pin, each bus lowest bit first
set north_west_pins {
  axi_aclk axi_aresetn
  s_axi_awaddr s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}

# North edge, east of the clock pin
set north_east_pins {
  rst_core_n trigger scan_en test_mode scan_in scan_out
}

# South edge: each DAC bus below the output pins of its partition
set dac_buses {
  u_part0 dac0
  u_part1 dac1
  u_part2 dac2
  u_part3 dac3
}
set dac_pin_map {
  out_data  _data
  out_gate  _gate
  out_valid _valid
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.44

# TopMetal1 over the top's own rows, as in the partition
set tm1_width           3.00
set tm1_pitch           40.32
set tm1_spacing         17.16
set tm1_offset          10.08
# Two cuts a layer in the rail stacks, as in the partition. Stacks as wide
# as the strap took the width of every vertical track under them in the
# centre region's pin channels and back gaps. With one cut the back gaps,
# whose rails meet a single strap, dropped 0.54%.
set rail_stack_columns  2

# TopMetal2 along the length. Straps wider than 5 um must keep 5 um apart
# where they run side by side for over 50 um (TM2.bR), which every pair
# does here. With 10 um straps the pair keeps exactly 5 um, and a pitch of
# about 50 um leaves about 25 um between pairs, so the layer is 40%
# covered. The centre line falls midway inside one pair. The pitch is set
# near 50 um so that another pair lies over the south band of rows, which
# has no other way to the taps.
set tm2_width           10.00
set tm2_spacing         5.00
set tm2_pitch_nominal   50.00
set supply_pin_layer    TopMetal2

# TopMetal1 across the SRAMs. Turned R90, their Metal4 supply pins run
# along x like Metal5, so a vertical layer has to cross them. A 20 um
# pitch puts a VDD strap over both the VDD! and the VDDARRAY! stretch.
# TopMetal1 pair in each channel between the regions
set feed_width          10.00
set feed_spacing        3.00
set sram_tm1_width      4.00
set sram_tm1_pitch      20.00
set sram_tm1_spacing    6.00
set sram_tm1_offset     4.00

# Supply taps, one a region on the long centre line
set tap_regions         {u_part0 u_part1 centre u_part2 u_part3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_bus         scan_in
set scan_out_bus        scan_out

# Bits 0 to 15 belong to the partitions. The top's chains take bits 16 up.
set scan_first_chain    16
set scan_chains         {clk_core 3 axi_aclk 1}
set scan_band           20.0
set scan_buffer_cell    sg13g2_buf_2
set scan_mapping {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.55
set region_reach        120.00
set tie_separation      5.0
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group beside each part of the top's logic that a fix can reach: the
# sequencer, the wave reader, the AXI4-Lite slave with its registers, and
# each of the four broadcast stages, which lie over 500 um apart. The mix
# is the partition's. Groups keep out of the SRAM row with its channels
# and gaps, and out of the DAC port buffer band below the partitions.
# A broadcast stage's group also serves the port buffers of its partition's
# DAC bus, about 1,070 um south of the stage, so that the group's site
# keeps those buffers and the hold buffers that join them in reach.
set spare_prefix        top_spare_
set spare_targets {
  sequencer   {u_sequencer.*}                     1
  wave_reader {u_wave_reader.*}                   1
  axi_slave   {u_axi_slave.* u_regs.*}            1
  broadcast0  {u_bcast0.* port:dac0_*}            1
  broadcast1  {u_bcast1.* port:dac1_*}            1
  broadcast2  {u_bcast2.* port:dac2_*}            1
  broadcast3  {u_bcast3.* port:dac3_*}            1
}
set spare_mix {
  inv   sg13g2_inv_2
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  flop  sg13g2_sdfrbpq_1
  buf   sg13g2_buf_8
}
set spare_tie_cell      sg13g2_tielo
set spare_tie_pin       L_LO
set spare_bin           20.0
set spare_max_density   0.45
set spare_band_halo     [list $sram_halo_x $sram_halo_y]
# Farthest Manhattan distance from a logic cell to its nearest group,
# outside the SRAM row, where the port buffers and repeaters along the
# partitions lie far from the top's logic, and inside the row with its
# channels
set spare_reach         1700.0
set spare_reach_band    1200.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers       Metal2-Metal5
set top_signal_layer    Metal5
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42
# Every vertical wire between the SRAM row and the logic above it runs in a
# pin channel or a back gap, on Metal2 and Metal4 alone. A Metal2 reserve of
# 0.65 left their mouths short of what crosses them while the detailed
# router still found free tracks there.
# Over the rows Metal3 keeps half its tracks for pin access (0.85 x 0.59).
# The north strip above the band holds the bus and no cell, and keeps the
# reserve of the upper layers there.
set route_adjustments   {Metal2 0.50 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set row_adjustments     {Metal3 0.41}
set strip_layers        {Metal3 Metal5}

# Decap cells go in before detailed routing. The top's own logic draws
# about 18 mW of the power virus, against 24.45 mW in a partition, so it
# gets the partition's decap area in that ratio, in the bins where the
# wave reader, the sequencer and the broadcast stages switch the most
# first.
set decap_prefix        decap_
set decap_cells         {sg13g2_decap_8 sg13g2_decap_4}
set decap_area          5000.0
set decap_tiers         {{u_wave_reader.* u_sequencer.* u_bcast*} {*}}
set decap_activity      0.5
set decap_bin           40.0
set decap_share         0.25
