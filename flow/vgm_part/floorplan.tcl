# ----------------------------------------------------------------------------
# floorplan.tcl: partition outline, SRAM band, pins and grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend macros $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != $sram_count} {
  error "floorplan: [llength $macros] instances of $sram_master, $sram_count planned"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

set core_height [expr {$core_rows * $row_height}]
set final_area  [expr {$cell_area * (1.0 + $growth_after_place) + $macro_area}]
set core_width  [expr {$die_width - 2 * $core_margin_x}]

set core_x0 $core_margin_x
set core_y0 $core_margin_south
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
if {$core_y1 > $die_height - 5.0} {
  error "floorplan: $core_rows rows leave under 5 um at the north edge"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

puts [format "floorplan: cells %.0f um2, macros %.0f um2, final estimate %.0f um2" \
  $cell_area $macro_area $final_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height]
puts [format "floorplan: estimated utilization %.1f%% once routed, target %.1f%%" \
  [expr {100.0 * $final_area / ($core_width * $core_height)}] [expr {100.0 * $target_utilization}]]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid, which the platform's tracks miss
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# SRAM band
# ----------------------------------------------------------------------------

# Bank 0 sits at the north edge with its pins facing south, bank 1 is
# mirrored to face it across the shared pin channel, and bank 2 lies back to
# back with bank 1, its pins facing the datapath.
set sram_width  [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]

set sram_y0 [expr {$core_y1 - $sram_height}]
set sram_y1 [expr {$sram_y0 - $pin_channel - $sram_height}]
set sram_y2 [expr {$sram_y1 - $back_gap - $sram_height}]
set sram_rows [list $sram_y0 $sram_y1 $sram_y2]

foreach inst $macros y $sram_rows orientation $sram_orientations {
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set band_x1     [expr {$core_x0 + $sram_width}]
set corridor_x0 [expr {$band_x1 + $halo_x}]
set corridor    [expr {$core_x1 - $corridor_x0}]
if {$corridor < $corridor_min} {
  error [format "floorplan: corridor of %.1f um beside the SRAM band, %.1f needed" $corridor $corridor_min]
}
puts [format "floorplan: SRAM band x %.2f to %.2f, y %.2f to %.2f, corridor %.1f um" \
  $core_x0 $band_x1 $sram_y2 $core_y1 $corridor]

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The margin west of the band is a single gcell wide. Read data of the
# channel took it as a detour to the logic below the band and overflowed
# it, so it carries no signal wires.
set tech [ord::get_db_tech]
foreach layer [list Metal2 Metal3 Metal4 Metal5] {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 \
    [ord::microns_to_dbu [expr {$sram_y2 - $halo_y}]] [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $die_height]
}

set channel_y0 [expr {$sram_y1 + $sram_height + $halo_y}]
set channel_y1 [expr {$sram_y0 - $halo_y}]

# Registers at the read data stay at the pins with the gates ahead of them:
# those of banks 0 and 1 in the shared channel, those of bank 2 in a band
# below it. The channel is sized so that about half of it stays free for the
# hold delay cells of the SRAM inputs.
set channel_registers [concat \
  [macros_output_cone [lindex $macros 0] A_DOUT* $read_levels] \
  [macros_output_cone [lindex $macros 1] A_DOUT* $read_levels]]
set below_registers [macros_output_cone [lindex $macros 2] A_DOUT* $read_levels]
macros_region channel_read $channel_registers [list $core_x0 $channel_y0 $band_x1 $channel_y1]
macros_region bank2_read $below_registers \
  [list $core_x0 [expr {$sram_y2 - $halo_y - $read_band}] $band_x1 [expr {$sram_y2 - $halo_y}]]
puts "floorplan: [llength $channel_registers] read cells in the channel, [llength $below_registers] below bank 2"

# Wires of the read band below bank 2 and of the channel mouth turn into the
# corridor at the band's east edge, where the global routes overflowed on
# up to 21 gcell edges. Cells there are held to a low density.
create_blockage -region [list $band_x1 [expr {$sram_y2 - $halo_y - $read_band}] \
  [expr {$band_x1 + $corner_width}] [expr {$sram_y2 + $halo_y}]] -max_density $corner_density
create_blockage -region [list $band_x1 [expr {$sram_y1 + $sram_height - $halo_y - 20.0}] \
  [expr {$band_x1 + $corner_width}] [expr {$channel_y0 + $halo_y}]] -max_density $corner_density

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_middle [expr {$die_width / 2.0}]
set clock_x [expr {round($die_middle / $pin_pitch) * $pin_pitch}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $clock_x $die_height] \
  -pin_size $pin_size -force_to_die_boundary

set north_count [pins_place_row north $north_pins \
  [expr {$corridor_x0 + $north_pin_margin}] [expr {$core_x1 - $north_pin_margin}] \
  $pin_layer $pin_pitch $pin_size]

set south_ports {}
foreach name $south_pins {
  lappend south_ports {*}[pins_expand $name]
}
set south_span [expr {([llength $south_ports] - 1) * $south_pin_spacing}]
set south_count [pins_place_row south $south_pins \
  [expr {$die_middle - $south_span / 2.0}] [expr {$die_middle + $south_span / 2.0}] \
  $pin_layer $pin_pitch $pin_size]
puts "floorplan: $north_count pins on the north edge, $south_count on the south edge"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $tm1_width -pitch $tm1_pitch \
  -spacing $tm1_spacing -offset $tm1_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer] -max_columns $rail_stack_columns

# The Metal5 straps over the logic are a grid of their own. In the rail grid
# they would run parallel to the rails with no layer between, and channel
# repair then fails on every row that they do not cover.
define_pdn_grid -name logic -voltage_domains CORE
add_pdn_stripe -grid logic -layer Metal5 -width $logic_m5_width -pitch $logic_m5_pitch \
  -spacing $logic_m5_spacing -offset $logic_m5_offset
add_pdn_connect -grid logic -layers [list Metal5 $supply_pin_layer]

# Metal5 across the upright Metal4 supply pins of every SRAM. The grid's halo
# stops short of the rows' halo, or the last rail under the band gets no via
# stack and its row is fed along 780 um of Metal1.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $halo_x $grid_halo_y $halo_x $grid_halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -spacing $sram_m5_spacing -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]
