# ----------------------------------------------------------------------------
# setup.tcl: partition settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The chip fixes the outline height, and the width is that of release 1.2,
# so that the 150 MHz grade drops into the same place. It was sized there
# from the measured cell area, so that cells and SRAMs fill 54% of the core
# once the clock tree and repairs have added their share (15.4% of the
# floorplan's cell area on the first routed layout).
set die_height          1020.00
set die_width           1027.68
set core_rows           266
set core_margin_x       7.20
set core_margin_south   7.56
set target_utilization  0.54
set growth_after_place  0.17

set site_width          0.48
set row_height          3.78

# SRAM band along the north edge
set sram_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_count          3
set sram_orientations   {R0 MX R0}
# Every wire between the channel and the logic leaves the channel at its
# east end. At 100 um that end overflowed the global routes.
set pin_channel         150.00
set back_gap            10.00
set halo_x              10.00
set halo_y              20.00
set grid_halo_y         18.00
set read_band           40.00
set read_levels         2
set corridor_min        200.00
set corner_width        60.00
set corner_density      30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer           Metal4
set pin_pitch           0.48
set pin_size            {0.30 1.00}
set clock_port          clk_core

# North edge over the corridor, west to east, each bus lowest bit first
set north_pins {
  vec_data vec_valid vec_swap set_index set_load
  cfg_sel cfg_write cfg_read cfg_addr cfg_wdata cfg_wstrb cfg_rdata cfg_ready
  rst_n scan_en scan_in scan_out
}
set north_pin_margin    4.00

# South edge at the middle, west to east
set south_pins          {out_data out_gate out_valid}
set south_pin_spacing   1.92

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal5 straps over the logic are centred between two rails, so that the
# rail via stacks up to TopMetal1 never meet them. Offsets are to the centre.
set rail_width          0.44
set logic_m5_width      1.60
set logic_m5_pitch      45.36
set logic_m5_spacing    21.08
set logic_m5_offset     1.89
set sram_m5_width       2.00
set sram_m5_pitch       20.00
set sram_m5_spacing     8.00
set sram_m5_offset      4.00
set tm1_width           3.00
set tm1_pitch           40.32
set tm1_spacing         17.16
set tm1_offset          10.08
# Rail stacks up to TopMetal1 carry two cuts a layer. Stacks as wide as the
# strap took 3 um of Metal2 to Metal4 at every rail under every strap, and
# the corridor, where every north-south wire passes, overflowed beside them.
set rail_stack_columns  2
set supply_pin_layer    TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_bus         scan_in
set scan_out_bus        scan_out
set scan_chains         {clk_core 4}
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

set place_density       0.60
# Ties at no distance from their loads, so that repair merges those of
# neighbouring loads. One tie for each of the 2,035 loads held 14,800 um2.
set tie_separation      0.0
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Sixteen groups over all the logic, each one of every kind of fix that the
# datapath, the read-back or a control decode can need. Groups sit in bins
# of 20 um at most 45% full, outside the SRAM band with its halos and pin
# channel. They take free sites of the legal placement, so that no other
# cell moves for them.
set spare_prefix        part_spare_
set spare_targets       {logic * 16}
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
set spare_band_halo     [list $halo_x $halo_y]
# Farthest Manhattan distance from a logic cell to its nearest group,
# outside the SRAM band and inside it, where the channel cells are reached
# from below the band
set spare_reach         230.0
set spare_reach_band    600.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers       Metal2-Metal5
set top_signal_layer    Metal5
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42
# Every north-south wire passes the SRAM band in the corridor, on Metal2 and
# Metal4 alone. A Metal2 reserve of 0.65 left the corridor short of what
# crosses it while the detailed router still found free tracks there.
set route_adjustments   {Metal2 0.50 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_setup_floor   -0.200
# The detailed router starts at Metal2 like the global routes, and reaches
# Metal1 only at pins. Long Metal1 runs along an SRAM edge came 0.20 um from
# its Metal1, where M1.e asks 0.22 um.
set detail_layers       {Metal2 Metal5}
set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set antenna_rounds      3

# Decap cells go in before detailed routing, so that the router sees their
# Metal1. They fill the utilization up to 53.9%, in the bins where the
# multipliers and the FIR switch the most first, at most a quarter of a
# bin's free area each.
set decap_prefix        decap_
set decap_cells         {sg13g2_decap_8 sg13g2_decap_4}
set decap_utilization   0.539
set decap_tiers         {{u_dot_product.* u_fir.*} {*}}
set decap_activity      0.5
set decap_bin           40.0
set decap_share         0.25

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
