# ----------------------------------------------------------------------------
# setup.tcl: derivative top settings by stage
# ----------------------------------------------------------------------------

set top_block           vgm_top_w512

# Every instance of vgm_top stands one level down in the derivative.
set top_prefix          u_top.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The chip fixes the height and the pin sides. The width follows from the
# SRAM row: the centre region takes the row and its halos, and the
# partitions and channels keep their size. From south to north the height
# holds the core margin (18.90 um), a band of five rows for the DAC port
# buffers (18.90 um), a 4.20 um gap, the partitions (1,020 um) and the
# north strip (120 um).
set die_height          1182.00
set die_width_most      6300.00
set die_width_step      1.00
set edge_margin         20.00
set strip_height        120.00
set south_rows          5
set south_gap           4.00
set south_keepout       150.00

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
set part_instances      [lmap name {u_part0 u_part1 u_part2 u_part3} {string cat $top_prefix $name}]
set part_orientation    R0

# ----------------------------------------------------------------------------
# Centre region
# ----------------------------------------------------------------------------

# The arrangement of vgm_top: SRAMs turned R90 in facing pairs, each pair
# sharing one pin channel, and one SRAM alone with its pins facing east
# into a channel of its own. In the outline of vgm_top the global route of
# six 512x64 SRAMs in pairs with the table turned R0 above them overflowed,
# so the region widens by what the row needs.
set wave_master         RM_IHPSG13_1P_512x64_c2_bm_bist
set wave_count          6
set table_master        RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_orientations   {R90 MXR90}

# Groups west to east, each an SRAM turned R90 and one turned MXR90 facing
# one pin channel between them, where "-" leaves a side without an SRAM.
# The table, 190 um shorter than the waveform SRAMs, stands in the middle of
# the row under the north pins and the logic, between two pin channels, so
# that the wires between the channels and the logic also pass over it. With
# the table at the east end the middle of the row was a waveform SRAM, and
# the global route overflowed at the mouths of the channel and the back gap
# beside it.
set sram_groups {
  {wave wave}
  {wave table}
  {-    wave}
  {wave wave}
}

# Pin channels and back gaps as in vgm_top, where 10 um gaps overflowed on
# 1,158 gcell edges. The wires of the table and of two waveform SRAMs pass
# the channels beside the table, which are wider.
set pin_channel         120.00
set table_channel       140.00
set back_gap            40.00
set channel_halves      1
set sram_halo_x         5.00
set sram_halo_y         4.00
set row_min_width       10.00
set table_corner_depth  60.00
set table_corner_density 30

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

set band_gap            4.00
set band_rows           11
set broadcast_instances [lmap name {u_bcast0 u_bcast1 u_bcast2 u_bcast3} {string cat $top_prefix $name}]
# Each stage's region is sized for 50% of its rows, against 60% in
# vgm_top. At 60% the global route overflowed at the west edge of the third
# stage's region, where its clock and the strip's wires enter.
set broadcast_density   0.50
set broadcast_margin    10.00

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Sides and order of vgm_top
set pin_layer           Metal4
set pin_pitch           0.48
set pin_size            {0.30 1.00}
set clock_port          clk_core
set north_pin_spacing   1.92
set north_pin_gap       10.00

set north_west_pins {
  axi_aclk axi_aresetn
  s_axi_awaddr s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}

set north_east_pins {
  rst_core_n trigger scan_en test_mode scan_in scan_out
}

set dac_buses [list \
  ${top_prefix}u_part0 dac0 \
  ${top_prefix}u_part1 dac1 \
  ${top_prefix}u_part2 dac2 \
  ${top_prefix}u_part3 dac3]
set dac_pin_map {
  out_data  _data
  out_gate  _gate
  out_valid _valid
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.44

set tm1_width           3.00
set tm1_pitch           40.32
set tm1_spacing         17.16
set tm1_offset          10.08
set rail_stack_columns  2

set tm2_width           10.00
set tm2_spacing         5.00
set tm2_pitch_nominal   50.00
set supply_pin_layer    TopMetal2

set feed_width          10.00
set feed_spacing        3.00
set sram_tm1_width      4.00
set sram_tm1_pitch      20.00
set sram_tm1_spacing    6.00
set sram_tm1_offset     4.00

# Five taps per rail on the long centre line, at these shares of the width
set tap_fractions       {0.1 0.3 0.5 0.7 0.9}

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

# Mix and broadcast targets of vgm_top. The wave reader takes three groups
# in the SRAM row, at sites that the derivative's steps find.
set spare_prefix        top_spare_
set spare_targets [list \
  sequencer   [list ${top_prefix}u_sequencer.*]                         1 \
  wave_reader [list ${top_prefix}u_wave_reader.*]                       3 \
  axi_slave   [list ${top_prefix}u_axi_slave.* ${top_prefix}u_regs.*]   1 \
  broadcast0  [list ${top_prefix}u_bcast0.* port:dac0_*]                1 \
  broadcast1  [list ${top_prefix}u_bcast1.* port:dac1_*]                1 \
  broadcast2  [list ${top_prefix}u_bcast2.* port:dac2_*]                1 \
  broadcast3  [list ${top_prefix}u_bcast3.* port:dac3_*]                1]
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
# Over the rows Metal3 keeps half its tracks for pin access (0.85 x 0.59).
# The north strip above the band holds the bus and no cell, and keeps the
# reserve of the upper layers there.
set route_adjustments   {Metal2 0.50 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set row_adjustments     {Metal3 0.41}

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

set decap_prefix        decap_
set decap_cells         {sg13g2_decap_8 sg13g2_decap_4}
set decap_area          5000.0
set decap_tiers         [list [list ${top_prefix}u_wave_reader.* ${top_prefix}u_sequencer.* ${top_prefix}u_bcast*] "*"]
set decap_activity      0.5
set decap_bin           40.0
set decap_share         0.25

# ----------------------------------------------------------------------------
# Trial in the outline of vgm_top
# ----------------------------------------------------------------------------

# FLOW_OUTLINE=base builds the arrangement that was tried in the 5,910 um
# outline of vgm_top: three facing pairs of waveform SRAMs, and the table
# turned R0 in the north-east corner of the centre region under the strip,
# with its output registers in a band below it. As in the trial, both SRAMs
# of a pair share their whole pin channel, and the south band beside the
# centre region stays open. The trial has no spare groups, because the
# shared spare placement closed its box around all the SRAMs, which then
# covered the whole centre region.
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ni {wide base}} {
  error "setup: FLOW_OUTLINE is $::env(FLOW_OUTLINE), wide or base expected"
}
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "base"} {
  set die_width_fixed   5910.00
  set sram_groups {
    {wave wave}
    {wave wave}
    {wave wave}
  }
  set table_band        40.00
  set channel_halves    0
  set south_keepout     0.00
  set spare_targets     {}
}
