# ----------------------------------------------------------------------------
# check_floorplan_top.tcl: placed top level against its floorplan
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-24s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-24s %s" $item $detail]
  }
}

# A check that cannot run counts as failed.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $item "cannot be checked: $message"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set build [file dirname $env(CHECK_DEF)]

check "inputs" {
  foreach lef $env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  source $env(CHECK_SETTINGS)
  source flow/lib/scan.tcl
  set block [ord::get_db_block]
  if {![info exists top_block]} {
    set top_block vgm_top
  }
  if {[$block getName] ne $top_block} {
    error "the DEF holds [$block getName], not $top_block"
  }
  result 1 "inputs" "$env(CHECK_DEF), $env(CHECK_SETTINGS)"
}
if {$failed > 0} {
  puts "$passed passed, $failed failed"
  exit 1
}

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_top    [um [$die yMax]]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
}

# ----------------------------------------------------------------------------
# Outline and partitions
# ----------------------------------------------------------------------------

# The 256-word top asks for a ratio, the 512-word top for a width cap.
check "outline" {
  set height [um [$die dy]]
  set ratio [expr {$die_width / $height}]
  if {[info exists aspect_ratio]} {
    set ok [expr {abs($ratio - $aspect_ratio) < 0.01}]
    set asked [format "%.1f:1 asked" $aspect_ratio]
  } else {
    set ok [expr {$die_width <= $die_width_most + 0.001}]
    set asked [format "width at most %.2f" $die_width_most]
  }
  result [expr {abs($height - $die_height) < 0.001 && $ok}] "outline" \
    [format "%.2f x %.2f um, %.2f:1 (height %.2f fixed by the chip, %s)" \
      $die_width $height $ratio $die_height $asked]
}

set parts [lmap name $part_instances {instance $name}]

check "partition placement" {
  set notes {}
  set previous ""
  foreach inst $parts {
    if {[[$inst getMaster] getName] ne $part_master} {
      lappend notes "[$inst getName] is no $part_master"
    }
    if {[$inst getOrient] ne $part_orientation} {
      lappend notes "[$inst getName] is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend notes "[$inst getName] is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin]} {
      lappend notes "[$inst getName] leaves the die"
    }
    if {abs([um [$box yMax]] - ($die_height - $strip_height)) > 0.001} {
      lappend notes [format "%s ends at y %.2f, below a %.0f um strip" [$inst getName] [um [$box yMax]] $strip_height]
    }
    if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
      lappend notes "[$inst getName] is not east of [$previous getName]"
    }
    set previous $inst
  }
  result [expr {[llength $notes] == 0}] "partition placement" \
    [expr {[llength $notes] ? [join $notes "; "] : "$part_instances west to east, $part_orientation, fixed, under the north strip"}]
}

# The specification allows at most 30 um between neighbours.
check "channels" {
  set box0 [[lindex $parts 0] getBBox]
  set box1 [[lindex $parts 1] getBBox]
  set box2 [[lindex $parts 2] getBBox]
  set box3 [[lindex $parts 3] getBBox]
  set strip_y0 [ord::microns_to_dbu [expr {$die_height - $strip_height}]]
  set centre_x0 $die_width
  set centre_x1 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_y0 && [$box yMin] >= [$box0 yMin]} {
      set centre_x0 [expr {min($centre_x0, [um [$box xMin]])}]
      set centre_x1 [expr {max($centre_x1, [um [$box xMax]])}]
    }
  }
  set gaps [list [um [expr {[$box1 xMin] - [$box0 xMax]}]] [expr {$centre_x0 - [um [$box1 xMax]]}] \
    [expr {[um [$box2 xMin]] - $centre_x1}] [um [expr {[$box3 xMin] - [$box2 xMax]}]]]
  set ok 1
  foreach gap $gaps {
    if {$gap > 30.0 || abs($gap - $channel_width) > 0.001} {
      set ok 0
    }
  }
  result $ok "channels" [format "%.2f, %.2f, %.2f and %.2f um, at most 30" {*}$gaps]
  puts [format "      %-24s centre region x %.2f to %.2f (%.2f um)" "" $centre_x0 $centre_x1 \
    [expr {$centre_x1 - $centre_x0}]]
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

set waves  [instances_of $wave_master]
set tables [instances_of $table_master]
set srams  [concat $waves $tables]

check "macro count" {
  result [expr {[llength $waves] == $wave_count && [llength $tables] == 1}] "macro count" \
    "[llength $waves] of $wave_master, [llength $tables] of $table_master"
}

if {![info exists sram_orientations]} {
  set sram_orientations {R90 MXR90}
}

check "macro placement" {
  set notes {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ni $sram_orientations} {
      lappend notes "[$inst getName] is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend notes "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[um [$box xMin]] < $centre_x0 || [um [$box xMax]] > $centre_x1} {
      lappend notes "[$inst getName] is outside the centre region"
    }
  }
  set macros [concat $parts $srams]
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] < 0 && [overlaps [$a getBBox] [$b getBBox]]} {
        lappend notes "[$a getName] overlaps [$b getName]"
      }
    }
  }
  result [expr {[llength $notes] == 0}] "macro placement" \
    [expr {[llength $notes] ? [join [lrange $notes 0 4] "; "] : "turned [join $sram_orientations { or }], fixed, in the centre region, apart"}]
}

# Each SRAM's signal pins must face a channel of rows, and no other macro.
check "pin channels" {
  set notes {}
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  foreach inst $srams {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
        incr count
      }
    }
    set pins_x [expr {$sum / $count}]
    set side [expr {abs($pins_x - [$box xMax]) < abs($pins_x - [$box xMin]) ? 1 : -1}]
    set probe_x [expr {$side > 0 ? [$box xMax] + [ord::microns_to_dbu [expr {$sram_halo_x + 1.0}]] \
                                 : [$box xMin] - [ord::microns_to_dbu [expr {$sram_halo_x + 1.0}]]}]
    set probe_y [$box yCenter]
    set on_row 0
    foreach row $rows {
      if {[inside $row $probe_x $probe_y]} {
        set on_row 1
      }
    }
    if {!$on_row} {
      lappend notes "[$inst getName] faces no rows"
    }
  }
  result [expr {[llength $notes] == 0}] "pin channels" \
    [expr {[llength $notes] ? [join $notes "; "] : "every SRAM faces a channel of rows"}]
}

# ----------------------------------------------------------------------------
# Keep-outs and regions
# ----------------------------------------------------------------------------

# Cells on a DAC path: from each DAC port back through buffers and delay
# cells to the partition pin, with every cell on those nets, such as the
# antenna diodes
proc dac_path_cells {block} {
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match dac* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] 1
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
  }
  return $cells
}

# Cells belong to the centre region, the band of the north strip or, on a
# DAC path, the band along the south edge, and never stand over a macro.
check "keep-outs" {
  set strip_y0 [expr {$die_height - $strip_height}]
  set part_y0 [um [[[lindex $parts 0] getBBox] yMin]]
  set outside 0
  set over 0
  set south 0
  set example ""
  set dac_cells [dac_path_cells $block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    if {$y < $part_y0 && ($x < $centre_x0 || $x > $centre_x1)} {
      set signal 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        continue
      }
      if {[dict exists $dac_cells [$inst getName]]} {
        incr south
      } else {
        incr outside
        set example [$inst getName]
      }
    } elseif {$y < $strip_y0 && ($x < $centre_x0 || $x > $centre_x1)} {
      incr outside
      set example [$inst getName]
    }
    foreach macro [concat $parts $srams] {
      if {[overlaps $box [$macro getBBox]]} {
        incr over
        set example [$inst getName]
      }
    }
  }
  result [expr {$outside == 0 && $over == 0 && $south > 0}] "keep-outs" \
    [format "%d cells outside the centre region, the strip and the DAC paths of the south band, %d over a macro, %d on DAC paths in the south band%s" \
      $outside $over $south [expr {$outside + $over ? ", such as $example" : ""}]]
}

check "broadcast stages" {
  set notes {}
  foreach stage_name $broadcast_instances part $parts {
    set region [$block findRegion $stage_name]
    if {$region eq "NULL"} {
      lappend notes "no region $stage_name"
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set stray 0
    set count 0
    foreach inst [$block getInsts] {
      if {[string first "$stage_name." [$inst getName]] == 0} {
        incr count
        set middle [$inst getBBox]
        if {![inside $box [$middle xCenter] [$middle yCenter]]} {
          incr stray
        }
      }
    }
    set pins_x0 [$die xMax]
    set pins_x1 0
    foreach iterm [$part getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $clock_port} {
        set pins_x0 [expr {min($pins_x0, [[$iterm getBBox] xCenter])}]
        set pins_x1 [expr {max($pins_x1, [[$iterm getBBox] xCenter])}]
      }
    }
    set middle [expr {($pins_x0 + $pins_x1) / 2}]
    if {$count == 0 || $stray > 0} {
      lappend notes "$stray of $count cells of $stage_name outside its region"
    }
    if {$middle < [$box xMin] || $middle > [$box xMax] || [um [$box yMin]] < $die_height - $strip_height} {
      lappend notes "$stage_name is not above the input pins of [$part getName]"
    }
  }
  result [expr {[llength $notes] == 0}] "broadcast stages" \
    [expr {[llength $notes] ? [join $notes "; "] : "each stage in the strip above the input pins of its partition"}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [$box xCenter]] [um [$box yCenter]] [[$box getTechLayer] getName]]
    }
  }
  error "port $name is not placed"
}

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string match "$name\\\[*\\\]" $port] && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

check "north pins" {
  set notes {}
  set count 0
  set previous -1.0
  foreach name [concat $north_west_pins [list $clock_port] $north_east_pins] {
    foreach port [bus_bits $name] {
      lassign [pin_place $port] x y layer
      if {abs($y - $die_top) > 1.0 || $x < $centre_x0 || $x > $centre_x1} {
        lappend notes [format "%s at %.2f %.2f" $port $x $y]
      }
      if {$x <= $previous} {
        lappend notes "$port out of order"
      }
      if {$layer ne $pin_layer} {
        lappend notes "$port on $layer"
      }
      set previous $x
      incr count
    }
  }
  lassign [pin_place $clock_port] clock_x
  if {abs($clock_x - $die_width / 2.0) > $pin_pitch} {
    lappend notes [format "%s at x %.2f, off the middle" $clock_port $clock_x]
  }
  result [expr {[llength $notes] == 0}] "north pins" \
    [expr {[llength $notes] ? [join [lrange $notes 0 4] "; "] \
                            : "$count pins in order on the north edge over the centre region, $clock_port in the middle"}]
}

# Each DAC pin lies straight below the partition pin that drives it, so the
# buses come in gate order with partition 0 at the west end.
check "south pins" {
  set notes {}
  set count 0
  set previous -1.0
  foreach {part_name bus} $dac_buses {
    set part [instance $part_name]
    foreach {part_pin suffix} $dac_pin_map {
      foreach port [bus_bits "${bus}${suffix}"] {
        lassign [pin_place $port] x y layer
        set pin "${part_pin}[string range $port [string length "${bus}${suffix}"] end]"
        set part_x [um [[[$part findITerm $pin] getBBox] xCenter]]
        if {abs($y) > 1.0 || abs($x - $part_x) > 0.01} {
          lappend notes [format "%s at %.2f %.2f, %s/%s at x %.2f" $port $x $y $part_name $pin $part_x]
        }
        if {$x <= $previous} {
          lappend notes "$port out of order"
        }
        if {$layer ne $pin_layer} {
          lappend notes "$port on $layer"
        }
        set previous $x
        incr count
      }
    }
  }
  result [expr {[llength $notes] == 0}] "south pins" \
    [expr {[llength $notes] ? [join [lrange $notes 0 4] "; "] \
                            : "$count DAC pins on the south edge, each below its partition pin, in gate and bit order"}]
}

check "all pins placed" {
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  result [expr {[llength $missing] == 0}] "all pins placed" \
    [expr {[llength $missing] ? "unplaced: [lrange $missing 0 5]" : "[llength [$block getBTerms]] ports"}]
}

# ----------------------------------------------------------------------------
# Layers and power grid
# ----------------------------------------------------------------------------

proc supply_boxes {layer_name} {
  set boxes {}
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list $name $box]
        }
      }
    }
  }
  return $boxes
}

check "routing layers" {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set notes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne $supply_pin_layer} {
            lappend notes "[$bterm getName] pin on [$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend notes "[$bterm getName] pin on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend notes "[$net getName] wired on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result [expr {[llength $notes] == 0}] "routing layers" \
    [expr {[llength $notes] ? [join [lrange [lsort -unique $notes] 0 4] "; "] \
                            : "signal pins up to $top_signal_layer, supply pins on $supply_pin_layer"}]
}

# TopMetal1 of the top stays off the partitions, whose own TopMetal1 holds
# their supply pins.
check "top TopMetal1" {
  set count 0
  set over 0
  foreach item [supply_boxes TopMetal1] {
    lassign $item net box
    incr count
    foreach part $parts {
      if {[overlaps $box [$part getBBox]]} {
        incr over
      }
    }
  }
  result [expr {$count > 0 && $over == 0}] "top TopMetal1" "$count shapes, $over over a partition"
}

# TM2.bR: TopMetal2 lines of which one is wider than 5 um keep 5 um apart
# where they run side by side for over 50 um.
check "TopMetal2 spacing" {
  set boxes [supply_boxes TopMetal2]
  set limit [ord::microns_to_dbu 5.0]
  set run   [ord::microns_to_dbu 50.0]
  set closest ""
  set worst_gap 1e12
  set pairs 0
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    set a [lindex $boxes $i 1]
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set b [lindex $boxes $j 1]
      set wide [expr {min([$a dx], [$a dy]) > $limit || min([$b dx], [$b dy]) > $limit}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_x > $run && $overlap_y < 0} {
        set gap [expr {-$overlap_y}]
      } elseif {$overlap_y > $run && $overlap_x < 0} {
        set gap [expr {-$overlap_x}]
      } else {
        continue
      }
      if {!$wide} {
        continue
      }
      incr pairs
      if {$gap < $worst_gap} {
        set worst_gap $gap
      }
    }
  }
  result [expr {[llength $boxes] > 0 && $pairs > 0 && $worst_gap >= $limit}] "TopMetal2 spacing" \
    [format "%d straps, %d wide pairs side by side over 50 um, closest %.2f um, at least 5.00" \
      [llength $boxes] $pairs [um $worst_gap]]
}

# Each supply tap lies on a TopMetal2 strap of its own net.
check "supply taps" {
  set boxes [supply_boxes TopMetal2]
  set notes {}
  set count 0
  set channel [open $env(CHECK_TAPS)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign $line net region x y
    set found 0
    foreach item $boxes {
      lassign $item box_net box
      if {$box_net eq $net && [inside $box [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]} {
        set found 1
      }
    }
    if {!$found} {
      lappend notes [format "%s tap of %s at %.2f %.2f is on no strap of its net" $net $region $x $y]
    }
    incr count
  }
  close $channel
  set taps [expr {[info exists tap_fractions] ? [llength $tap_fractions] : [llength $tap_regions]}]
  result [expr {$count == 2 * $taps && [llength $notes] == 0}] "supply taps" \
    [expr {[llength $notes] ? [join $notes "; "] : "$count taps, each on a TopMetal2 strap of its net"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs and ports behind a net, through the buffers, inverter pairs
# and hold delay cells that repair puts in
proc next_on_chain {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match *_buf_* $master] || [string match *_inv_* $master]
                || [string match *_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

check "scan chains" {
  set excluded [scan_read_excluded $build/reset_sync.txt]

  # Spare flops are scan flops with every input tied, kept out of the
  # chains until an ECO puts them to use.
  set scan_flops [dict create]
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
        continue
      }
      dict set scan_flops [$inst getName] 0
    }
  }

  set notes {}
  set chain $scan_first_chain
  set lengths {}
  foreach {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
      set net [[$block findBTerm "${scan_in_bus}\[$chain\]"] getNet]
      set length 0
      set reached_out 0
      for {set step 0} {$step < 100000} {incr step} {
        lassign [next_on_chain $net] flops ports
        if {"${scan_out_bus}\[$chain\]" in $ports} {
          set reached_out 1
          break
        }
        if {[llength $flops] != 1} {
          lappend notes "chain $chain reaches [llength $flops] scan inputs after $length flops"
          break
        }
        set inst [lindex $flops 0]
        set name [$inst getName]
        if {[dict get $scan_flops $name] != 0} {
          lappend notes "$name is on two chains"
          break
        }
        dict set scan_flops $name 1
        if {[scan_is_excluded $name $excluded]} {
          lappend notes "synchronizer stage $name is on chain $chain"
        }
        if {[scan_clock_root $inst] ne $clock} {
          lappend notes "$name on chain $chain is clocked by [scan_clock_root $inst]"
        }
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
          lappend notes "chain $chain ends open after $length flops"
          break
        }
      }
      if {!$reached_out} {
        lappend notes "chain $chain does not reach ${scan_out_bus}\[$chain\]"
      }
      lappend lengths "$chain:$clock:$length"
      incr chain
    }
  }
  set missed 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr missed
    }
  }
  if {$missed > 0} {
    lappend notes "$missed scan flops on no chain"
  }
  result [expr {[llength $notes] == 0}] "scan chains" \
    [expr {[llength $notes] ? [join [lrange $notes 0 4] "; "] \
                            : "[join $lengths {, }] (chain:clock:flops), no synchronizer stage, every scan flop once, $spare_flops spare flops apart"}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The top's own logic and SRAMs are not capped, so the fill of the rows is
# reported only.
check "row fill" {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  result [expr {$row_area > 0}] "row fill" \
    [format "cells %.0f um2 on %.0f um2 of rows, %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
