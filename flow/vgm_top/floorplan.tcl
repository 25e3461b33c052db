# ----------------------------------------------------------------------------
# floorplan.tcl: top outline, macros, rows, pins, fences and grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set parts {}
foreach name $part_instances {
  lappend parts [find_instance $name]
}
set part_cell   [[lindex $parts 0] getMaster]
set part_width  [microns [$part_cell getWidth]]
set part_height [microns [$part_cell getHeight]]

set die_width   [expr {$aspect_ratio * $die_height}]
set part_y      [expr {$die_height - $strip_height - $part_height}]
set south_y1    [expr {$row_origin_y + $south_rows * $row_height}]
if {$part_y < $south_y1 + $south_gap} {
  error [format "floorplan: a partition %.2f um high leaves %.2f um at the south edge, %.2f needed" \
    $part_height $part_y [expr {$south_y1 + $south_gap}]]
}

# West to east: partition 0, partition 1, centre region, partition 2,
# partition 3, each pair of neighbours one channel apart.
set west        [snap_up $edge_margin $site_width]
set centre_width [expr {floor(($die_width - 2 * $west - 4 * $part_width - 4 * $channel_width) / $site_width) * $site_width}]
set part_x0     $west
set part_x1     [expr {$part_x0 + $part_width + $channel_width}]
set centre_x0   [expr {$part_x1 + $part_width + $channel_width}]
set centre_x1   [expr {$centre_x0 + $centre_width}]
set part_x2     [expr {$centre_x1 + $channel_width}]
set part_x3     [expr {$part_x2 + $part_width + $channel_width}]
set east        [expr {$die_width - $part_x3 - $part_width}]
set part_xs     [list $part_x0 $part_x1 $part_x2 $part_x3]
set strip_y0    [expr {$part_y + $part_height}]

# Rows of the centre region run from the SRAM row up into the band of the
# north strip, which spans the whole width.
set band_first  [expr {int(ceil(($strip_y0 + $band_gap - $row_origin_y) / $row_height - 1e-9))}]
set band_y0     [expr {$row_origin_y + $band_first * $row_height}]
set band_y1     [expr {$band_y0 + $band_rows * $row_height}]
set core_x0     $west
set core_x1     [expr {$die_width - $east}]
set core_y0     $row_origin_y
set core_y1     [expr {$die_height - $row_origin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

puts [format "floorplan: die %.2f x %.2f um, ratio %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: partitions %.2f x %.2f um at y %.2f, channels %.2f um" $part_width $part_height $part_y $channel_width]
puts [format "floorplan: centre region x %.2f to %.2f (%.2f um), margins %.2f and %.2f um" \
  $centre_x0 $centre_x1 $centre_width $west $east]
puts [format "floorplan: north strip y %.2f to %.2f, rows y %.2f to %.2f" $strip_y0 $die_height $band_y0 $band_y1]
puts [format "floorplan: south band of %d rows, y %.2f to %.2f" $south_rows $row_origin_y $south_y1]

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
# Partitions
# ----------------------------------------------------------------------------

foreach inst $parts x $part_xs {
  place_macro -macro_name [$inst getName] -location [list $x $part_y] \
    -orientation $part_orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach item [lsort -dictionary -index 0 $named] {
    lappend insts [lindex $item 1]
  }
  return $insts
}

set waves [instances_of $wave_master]
set tables [instances_of $table_master]
if {[llength $waves] != $wave_count || [llength $tables] != 1} {
  error "floorplan: [llength $waves] waveform and [llength $tables] table SRAMs, $wave_count and 1 planned"
}
set table [lindex $tables 0]

# Turned R90, a macro's pins face east, and MXR90 faces them west.
set sram_width  [microns [[[lindex $waves 0] getMaster] getHeight]]
set row_width   [expr {7 * $sram_width + 4 * $pin_channel + 3 * $back_gap}]
if {$row_width + 2 * $sram_halo_x > $centre_width} {
  error [format "floorplan: SRAM row of %.2f um in a centre region of %.2f um" $row_width $centre_width]
}
set x [snap [expr {($centre_x0 + $centre_x1 - $row_width) / 2.0}] $site_width]
set sram_y $row_origin_y
set row_x0 $x
set channels {}
foreach {west_bank east_bank} $waves {
  place_macro -macro_name [$west_bank getName] -location [list $x $sram_y] -orientation R90 -exact
  set channel_x0 [expr {$x + $sram_width}]
  set channel_x1 [expr {$channel_x0 + $pin_channel}]
  place_macro -macro_name [$east_bank getName] -location [list $channel_x1 $sram_y] -orientation MXR90 -exact
  lappend channels [list $channel_x0 $channel_x1 [microns [[$west_bank getMaster] getWidth]] \
    [list $west_bank $east_bank]]
  set x [expr {$channel_x1 + $sram_width + $back_gap}]
}
place_macro -macro_name [$table getName] -location [list $x $sram_y] -orientation R90 -exact
set channel_x0 [expr {$x + $sram_width}]
lappend channels [list $channel_x0 [expr {$channel_x0 + $pin_channel}] [microns [[$table getMaster] getWidth]] \
  [list $table]]

foreach inst [concat $waves [list $table]] {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: SRAM row x %.2f to %.2f, y %.2f to %.2f" \
  $row_x0 [expr {$row_x0 + $row_width}] $sram_y [expr {$sram_y + [microns [[[lindex $waves 0] getMaster] getWidth]]}]]

# Every SRAM must face a pin channel: its signal pins lie on the edge of the
# instance that the channel list names.
foreach inst [concat $waves [list $table]] {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set sum [expr {$sum + [microns [[$iterm getBBox] xCenter]]}]
      incr count
    }
  }
  set pins_x [expr {$sum / $count}]
  set facing ""
  foreach channel $channels {
    lassign $channel channel_x0 channel_x1
    if {abs($pins_x - $channel_x0) < 1.0 || abs($pins_x - $channel_x1) < 1.0} {
      set facing $channel
    }
  }
  if {$facing eq ""} {
    error [format "floorplan: the pins of %s at x %.2f face no pin channel" [$inst getName] $pins_x]
  }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Only the centre region, the band of the north strip and the band along
# the south edge hold cells, so the rows of the floorplan are replaced by
# rows in these areas. The south band holds the DAC port buffers below the
# partitions' output pins.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count [expr {$band_first + $band_rows}]
for {set index 0} {$index < $row_count} {incr index} {
  set y [expr {$row_origin_y + $index * $row_height}]
  if {$index >= $band_first || $index < $south_rows} {
    set x0 $core_x0
    set x1 $core_x1
  } else {
    set x0 $centre_x0
    set x1 $centre_x1
  }
  set sites [expr {int(round(($x1 - $x0) / $site_width))}]
  set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  odb::dbRow_create $block ROW_$index $site [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y] \
    $orient HORIZONTAL $sites [ord::microns_to_dbu $site_width]
}

cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y -row_min_width $row_min_width

# The wires of every pin channel and back gap leave it at the top of the
# row and turn there, so the cells over the channel mouths are held to a
# low density.
set sram_top [expr {$sram_y + [microns [[[lindex $waves 0] getMaster] getWidth]]}]
set mouth_y0 [expr {$sram_top - $mouth_depth}]
set mouth_y1 [expr {$sram_top + $mouth_depth}]
create_blockage -region [list $row_x0 $mouth_y0 [expr {$row_x0 + $row_width}] $mouth_y1] -max_density $mouth_density
puts [format "floorplan: channel mouths x %.2f to %.2f, y %.2f to %.2f at %d%%" \
  $row_x0 [expr {$row_x0 + $row_width}] $mouth_y0 $mouth_y1 $mouth_density]

# ----------------------------------------------------------------------------
# Registers at the SRAM outputs
# ----------------------------------------------------------------------------

# Flops that an SRAM output reaches through at most two gates, such as a
# buffer and the AND of a synchronous clear, and the gates on the way
proc sram_output_cells {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set flops {}
  set gates {}
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend flops $inst
          }
        } elseif {$level < 2 && ![[$inst getMaster] isBlock]} {
          lappend gates [list $level $inst]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }

  # A gate counts only if it drives one of the flops or a gate that does.
  set cells [lsort -unique $flops]
  foreach level {1 0} {
    foreach item $gates {
      lassign $item gate_level gate
      if {$gate_level != $level || $gate in $cells} {
        continue
      }
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load getInst] in $cells && $gate ni $cells} {
            lappend cells $gate
          }
        }
      }
    }
  }
  return $cells
}

# The word register and the read-back capture of each SRAM, with the gates
# before them, are held in its pin channel, since its clock-to-output leaves
# them little of the period. Other logic is kept out, because every wire of
# a cell in the channel has to leave it vertically.
# They fill under half of the channel's rows, and the rest is kept for the
# hold delay cells of the SRAM inputs.
set index 0
foreach channel $channels {
  lassign $channel channel_x0 channel_x1 height srams
  set cells {}
  foreach sram $srams {
    lappend cells {*}[sram_output_cells $sram]
  }
  set region [odb::dbRegion_create $block sram_pins_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$channel_x0 + $sram_halo_x}]] \
    [ord::microns_to_dbu $sram_y] [ord::microns_to_dbu [expr {$channel_x1 - $sram_halo_x}]] \
    [ord::microns_to_dbu [expr {$sram_y + $height}]]
  set area 0.0
  set cells [lsort -unique $cells]
  foreach inst $cells {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set rows_area [expr {($channel_x1 - $channel_x0 - 2 * $sram_halo_x) * $height}]
  puts [format "floorplan: pin channel %d, %d cells of the SRAM outputs, %.0f%% of its rows" \
    $index [llength $cells] [expr {100.0 * $area / $rows_area}]]
  incr index
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set clock_x [snap [expr {$die_width / 2.0}] $pin_pitch]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $clock_x $die_height] \
  -pin_size $pin_size -force_to_die_boundary

set north_count 1
foreach {side names} [list west $north_west_pins east $north_east_pins] {
  set ports {}
  foreach name $names {
    lappend ports {*}[pins_expand $name]
  }
  set span [expr {([llength $ports] - 1) * $north_pin_spacing}]
  if {$side eq "west"} {
    set x1 [expr {$clock_x - $north_pin_gap}]
    set x0 [expr {$x1 - $span}]
  } else {
    set x0 [expr {$clock_x + $north_pin_gap}]
    set x1 [expr {$x0 + $span}]
  }
  incr north_count [pins_place_row north $names $x0 $x1 $pin_layer $pin_pitch $pin_size]
}

# Each DAC pin lies straight below the partition pin that drives it.
set south_count 0
foreach {part_name bus} $dac_buses {
  set part [find_instance $part_name]
  foreach {part_pin suffix} $dac_pin_map {
    foreach port [pins_expand "${bus}${suffix}"] {
      set pin "${part_pin}[string range $port [string length "${bus}${suffix}"] end]"
      set iterm [$part findITerm $pin]
      if {$iterm eq "NULL"} {
        error "floorplan: $part_name has no pin $pin for $port"
      }
      set x [microns [[$iterm getBBox] xCenter]]
      place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -pin_size $pin_size \
        -force_to_die_boundary
      incr south_count
    }
  }
}
puts "floorplan: $north_count pins on the north edge, $south_count on the south edge"

# ----------------------------------------------------------------------------
# Broadcast stages
# ----------------------------------------------------------------------------

# Each stage is held in the band straight above the input pins of its
# partition, wide enough for its cells at the stage density.
foreach stage_name $broadcast_instances part $parts {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$stage_name." [$inst getName]] == 0} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    error "floorplan: no cells of $stage_name"
  }

  set pins_x0 $die_width
  set pins_x1 0.0
  foreach iterm [$part getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name eq $clock_port} {
      continue
    }
    set x [microns [[$iterm getBBox] xCenter]]
    set pins_x0 [expr {min($pins_x0, $x)}]
    set pins_x1 [expr {max($pins_x1, $x)}]
  }

  set band_height [expr {$band_y1 - $band_y0}]
  set width [expr {max($pins_x1 - $pins_x0 + 2 * $broadcast_margin, $area / $broadcast_density / $band_height)}]
  set middle [expr {($pins_x0 + $pins_x1) / 2.0}]
  set middle [expr {min(max($middle, $core_x0 + $width / 2.0), $core_x1 - $width / 2.0)}]
  set x0 [snap [expr {$middle - $width / 2.0}] $site_width]
  set x1 [snap [expr {$middle + $width / 2.0}] $site_width]

  set region [odb::dbRegion_create $block $stage_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $band_y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $band_y1]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "floorplan: %s, %d cells of %.0f um2, x %.2f to %.2f over pins %.2f to %.2f" \
    $stage_name [llength $members] $area $x0 $x1 $pins_x0 $pins_x1]
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# One tap a rail near the middle of each region, on the strap of that rail
# next to the long centre line. The grid's offset counts from the core edge
# to the middle of the first strap, which is a VSS strap.
set centre_line [expr {$die_height / 2.0}]
set tap_vss_y [expr {$centre_line - ($tm2_spacing + $tm2_width) / 2.0}]
set tap_vdd_y [expr {$centre_line + ($tm2_spacing + $tm2_width) / 2.0}]

# A whole number of pitches from the pair on the centre line down to a pair
# centred on the south band
set south_middle [expr {($row_origin_y + $south_y1) / 2.0}]
set tm2_pairs  [expr {round(($centre_line - $south_middle) / $tm2_pitch_nominal)}]
set tm2_pitch  [expr {round(100.0 * ($centre_line - $south_middle) / $tm2_pairs) / 100.0}]
set tm2_offset [expr {fmod($tap_vss_y - $core_y0, $tm2_pitch)}]
puts [format "floorplan: TopMetal2 pitch %.2f um, pair on the south band at y %.2f" \
  $tm2_pitch [expr {$centre_line - $tm2_pairs * $tm2_pitch}]]

set file [open $flow_build/power_taps.txt w]
puts $file [format "%-8s %-10s %10s %10s" net region x y]
foreach region $tap_regions {
  if {$region eq "centre"} {
    set x [expr {($centre_x0 + $centre_x1) / 2.0}]
  } else {
    set box [[find_instance $region] getBBox]
    set x [microns [$box xCenter]]
  }
  foreach net {VDD VSS} y [list $tap_vdd_y $tap_vss_y] {
    puts $file [format "%-8s %-10s %10.2f %10.2f" $net $region $x $y]
  }
}
close $file

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

# A TopMetal1 pair in each channel between the regions, from the south band
# to the north strip. The strip and the band have no other way to the taps
# than their own TopMetal2 straps along the length, so they were fed from
# the centre region alone, and the strip's far ends dropped most.
set channel_centres {}
foreach x0 [list [expr {$part_x0 + $part_width}] [expr {$part_x1 + $part_width}] $centre_x1 \
             [expr {$part_x2 + $part_width}]] {
  lappend channel_centres [expr {$x0 + $channel_width / 2.0}]
}
set feed 0
foreach centre $channel_centres {
  set grid feed[incr feed]
  define_pdn_grid -name $grid -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $feed_width -spacing $feed_spacing \
    -pitch $die_width -offset [expr {$centre - $core_x0 - ($feed_width + $feed_spacing) / 2.0}] \
    -number_of_straps 1
  add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

# rails, TopMetal1 over the top's rows and TopMetal2 over the whole block
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing $tm1_spacing -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -spacing $tm2_spacing -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TopMetal1 across the Metal4 supply pins of every SRAM
define_pdn_grid -name sram -macro -cells [list $wave_master $table_master] -voltage_domains CORE \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width $sram_tm1_width -pitch $sram_tm1_pitch \
  -spacing $sram_tm1_spacing -offset $sram_tm1_offset
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 supply pins, joined from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $part_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
