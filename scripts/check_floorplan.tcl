# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed block against its floorplan and scan plan
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-28s %s" $item $detail]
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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set block_name $env(CHECK_BLOCK)
set build      [file dirname $env(CHECK_DEF)]

check "inputs" {
  foreach lef $env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  source $env(CHECK_SETTINGS)
  set block [ord::get_db_block]
  if {[$block getName] ne $block_name} {
    error "the DEF holds [$block getName]"
  }
  result 1 "inputs" "$env(CHECK_DEF), $env(CHECK_SETTINGS)"
}
if {$failed > 0} {
  puts "$passed passed, $failed failed"
  exit 1
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

check "outline height" {
  result [expr {abs([um [$die dy]] - $die_height) < 0.001}] "outline height" \
    [format "%.2f um, %.2f um fixed by the chip" [um [$die dy]] $die_height]
}

check "edge margin" {
  set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
  set ok 1
  foreach margin $margins {
    if {$margin < 5.0 || $margin > 10.0} {
      set ok 0
    }
  }
  result $ok "edge margin" [format "west %.2f, south %.2f, east %.2f, north %.2f um (5 to 10)" {*}$margins]
}

check "utilization" {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result [expr {$utilization <= $target_utilization}] "utilization" \
    [format "%.1f%% of %.0f um2 (cells %.0f, SRAMs %.0f), limit %.0f%%" \
      [expr {100 * $utilization}] $core_area $cell_area $macro_area [expr {100 * $target_utilization}]]
  set width_at_target [expr {($cell_area + $macro_area) / $target_utilization / [um [$core dy]]}]
  puts [format "      %-28s %.1f x %.2f um core, %.1f x %.2f um outline at %.0f%% with these cells" \
    "" $width_at_target [um [$core dy]] [expr {$width_at_target + $die_width - [um [$core dx]]}] \
    $die_height [expr {100 * $target_utilization}]]
}

# ----------------------------------------------------------------------------
# SRAM band
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

check "macro count" {
  result [expr {[llength $macros] == $sram_count}] "macro count" "[llength $macros] of $sram_master, $sram_count planned"
}

check "macro orientation" {
  set seen {}
  set ok [expr {[llength $macros] == [llength $sram_orientations]}]
  foreach inst $macros expected $sram_orientations {
    if {$inst eq ""} {
      continue
    }
    set orientation [$inst getOrient]
    lappend seen "[$inst getName] $orientation"
    if {$orientation ne $expected} {
      set ok 0
      lappend seen "(planned $expected)"
    }
  }
  result $ok "macro orientation" [join $seen ", "]
}

check "macro placement" {
  set ok 1
  set notes {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set ok 0
      lappend notes "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      set ok 0
      lappend notes "[$inst getName] leaves the core"
    }
  }
  foreach a $macros {
    foreach b $macros {
      set p [$a getBBox]
      set q [$b getBBox]
      if {[string compare [$a getName] [$b getName]] < 0
          && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        set ok 0
        lappend notes "[$a getName] overlaps [$b getName]"
      }
    }
  }
  set north [um [expr {[$core yMax] - [[[lindex $macros 0] getBBox] yMax]}]]
  if {$north > 0.01} {
    set ok 0
    lappend notes [format "bank 0 is %.2f um below the north edge of the core" $north]
  }
  result $ok "macro placement" [expr {$ok ? "fixed, inside the core, apart, band at the north edge" : [join $notes "; "]}]
}

check "macro keep-out" {
  set intruders 0
  set example ""
  set halo_dx [ord::microns_to_dbu $halo_x]
  set halo_dy [ord::microns_to_dbu $halo_y]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_dx && [$box xMin] < [$keep xMax] + $halo_dx
          && [$box yMax] > [$keep yMin] - $halo_dy && [$box yMin] < [$keep yMax] + $halo_dy} {
        incr intruders
        set example [$inst getName]
      }
    }
  }
  result [expr {$intruders == 0}] "macro keep-out" \
    [format "%d cells within %.1f um (x) or %.1f um (y) of an SRAM%s" $intruders $halo_x $halo_y \
      [expr {$intruders ? ", such as $example" : ""}]]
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
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]]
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

proc check_row {item names edge x_min x_max layer} {
  set die [[ord::get_db_block] getDieArea]
  set edge_y [expr {$edge eq "north" ? [um [$die yMax]] : [um [$die yMin]]}]
  set previous -1.0
  set count 0
  set notes {}
  foreach name $names {
    foreach port [bus_bits $name] {
      lassign [pin_place $port] x y pin_layer
      if {abs($y - $edge_y) > 1.0} {
        lappend notes "$port is off the $edge edge"
      }
      if {$x < $x_min || $x > $x_max} {
        lappend notes [format "%s at x %.2f is outside %.2f to %.2f" $port $x $x_min $x_max]
      }
      if {$x <= $previous} {
        lappend notes "$port is out of order"
      }
      if {$pin_layer ne $layer} {
        lappend notes "$port is on $pin_layer"
      }
      set previous $x
      incr count
    }
  }
  result [expr {[llength $notes] == 0}] $item \
    [expr {[llength $notes] == 0 ? [format "%d pins on the %s edge in order, x %.2f to %.2f, %s" $count $edge $x_min $x_max $layer] \
                                 : [join [lrange $notes 0 4] "; "]}]
}

set band_x1 [expr {[llength $macros] ? [um [[[lindex $macros 0] getBBox] xMax]] : 0.0}]

check "north pins" {
  check_row "north pins" $north_pins north [expr {$band_x1 + $halo_x}] [um [$core xMax]] $pin_layer
}

check "south pins" {
  set middle [expr {$die_width / 2.0}]
  set ports {}
  foreach name $south_pins {
    lappend ports {*}[bus_bits $name]
  }
  set span [expr {[llength $ports] * $south_pin_spacing}]
  check_row "south pins" $south_pins south [expr {$middle - $span}] [expr {$middle + $span}] $pin_layer
}

check "clock pin" {
  lassign [pin_place $clock_port] x y layer
  set middle [expr {$die_width / 2.0}]
  result [expr {abs($x - $middle) <= $pin_pitch && abs($y - [um [$die yMax]]) < 1.0}] "clock pin" \
    [format "%s at x %.2f on the north edge, middle %.2f" $clock_port $x $middle]
}

check "all pins placed" {
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  result [expr {[llength $missing] == 0}] "all pins placed" \
    [expr {[llength $missing] ? "unplaced: [lrange $missing 0 5]" : "[llength [$block getBTerms]] ports"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port behind a net, through buffers, inverters and clock gates
proc root_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Repair builds trees of buffers and of inverter pairs alike.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *_buf_* $master] || [string match *_inv_* $master]
                 || [string match *_dlygate* $master]}]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Loads of a net, through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [buffer_output $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

check "scan chains" {
  set excluded {}
  set channel [open $build/reset_sync.txt]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend excluded [string trim $line]
    }
  }
  close $channel

  # Spare flops are scan flops with every input tied, kept out of the
  # chains until an ECO puts them to use.
  set scan_flops [dict create]
  set plain_flops {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      if {[$inst findITerm SCE] ne "NULL"} {
        incr spare_flops
      }
      continue
    }
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      dict set scan_flops [$inst getName] $inst
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"
              && ![string match *gcp* [[$inst getMaster] getName]]} {
      lappend plain_flops [$inst getName]
    }
  }

  set planned 0
  foreach {clock count} $scan_chains {
    incr planned $count
  }

  set chains {}
  set visited [dict create]
  set notes {}
  for {set index 0} {$index < $planned} {incr index} {
    set in_net [[$block findBTerm "${scan_in_bus}\[$index\]"] getNet]
    set members {}
    set clocks {}
    set net $in_net
    set end ""
    while {1} {
      set next ""
      foreach load [loads_through_buffers $net] {
        if {[string match *BTerm* $load]} {
          if {[string match "${::scan_out_bus}*" [$load getName]]} {
            set end [$load getName]
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        break
      }
      dict set visited [$next getName] 1
      lappend members [$next getName]
      dict set clocks [root_port [[$next findITerm CLK] getNet]] 1
      set net [[$next findITerm Q] getNet]
    }
    lappend chains [list $index [llength $members] [dict keys $clocks] $end [lindex $members end]]
    if {$end ne "${scan_out_bus}\[$index\]"} {
      lappend notes "chain $index ends at '$end'"
    }
    if {[dict size $clocks] != 1} {
      lappend notes "chain $index mixes clocks [dict keys $clocks]"
    }
    foreach path $excluded {
      if {[string first "$path." [lindex $members end]] == 0} {
        lappend notes "chain $index ends on the synchronizer stage [lindex $members end]"
      }
    }
  }

  set lengths [lmap chain $chains {lindex $chain 1}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 1} {
    lappend notes "lengths $lengths differ by more than one"
  }
  set unchained [expr {[dict size $scan_flops] - [dict size $visited]}]
  if {$unchained != 0} {
    lappend notes "$unchained scan flops in no chain"
  }
  set stray {}
  foreach name $plain_flops {
    set kept 0
    foreach path $excluded {
      if {[string first "$path." $name] == 0} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend stray $name
    }
  }
  if {[llength $stray] > 0} {
    lappend notes "[llength $stray] plain flops outside the reset synchronizers, such as [lindex $stray 0]"
  }
  foreach name [dict keys $scan_flops] {
    foreach path $excluded {
      if {[string first "$path." $name] == 0} {
        lappend notes "synchronizer stage $name is a scan flop"
      }
    }
  }
  result [expr {[llength $notes] == 0}] "scan chains" \
    [expr {[llength $notes] == 0 ? "$planned chains of $lengths flops, [dict size $scan_flops] scan flops, [llength $plain_flops] synchronizer stages, $spare_flops spare flops apart" \
                                 : [join [lrange $notes 0 5] "; "]}]
  foreach chain $chains {
    lassign $chain index length clocks end last
    puts [format "      %-28s chain %d: %d flops on %s, %s to %s" "" $index $length [join $clocks ","] $last $end]
  }
}

check "scan enable" {
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set reached 0
  foreach load [loads_through_buffers $enable] {
    if {![string match *BTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
      incr reached
    }
  }
  set needed 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![string match ${spare_prefix}* [$inst getName]]} {
      incr needed
    }
  }
  set fanout [llength [$enable getITerms]]
  result [expr {$reached == $needed && $fanout <= 8}] "scan enable" \
    "$reached of $needed SCE pins on $scan_enable_port through buffers, $fanout loads on the port net"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

check "signal layers" {
  set tech [ord::get_db_tech]
  lassign [split $signal_layers -] low high
  set low_level  [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set top_level  [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set ok [expr {$low_level >= 1 && $high_level <= 5 && $high eq $top_signal_layer}]
  set above 0

  # Routed wires are read from the NETS section of the DEF, which names the
  # layer of every segment.
  set channel [open $::env(CHECK_DEF)]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  if {$start >= 0} {
    set nets_text [string range $text $start [string first "\nEND NETS" $text $start]]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) +(\S+)} $nets_text] {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            incr above
          }
        }
      }
    }
  }
  result [expr {$ok && $above == 0}] "signal layers" \
    "settings $signal_layers, top $top_signal_layer, $above signal shapes above it"
}

check "route adjustments" {
  set layers [dict keys $route_adjustments]
  result [expr {$layers eq {Metal2 Metal3 Metal4 Metal5}}] "route adjustments" $route_adjustments
}

check "tracks" {
  set tech [ord::get_db_tech]
  set notes {}
  foreach layer_name $track_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$grid eq "NULL"} {
      lappend notes "$layer_name has no tracks"
      continue
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    if {abs([um $x_step] - $track_pitch_x) > 0.001 || abs([um $y_step] - $track_pitch_y) > 0.001} {
      lappend notes [format "%s pitch %.2f x %.2f" $layer_name [um $x_step] [um $y_step]]
    }
  }
  result [expr {[llength $notes] == 0}] "tracks" \
    [expr {[llength $notes] ? [join $notes "; "] : "$track_layers at $track_pitch_x x $track_pitch_y um"}]
}

check "supply pins" {
  set ok 1
  set notes {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set ok 0
      lappend notes "no $name port"
      continue
    }
    set layers [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {[dict keys $layers] ne [list $supply_pin_layer]} {
      set ok 0
      lappend notes "$name pins on [dict keys $layers]"
    } else {
      lappend notes "$name [dict get $layers $supply_pin_layer] pins on $supply_pin_layer"
    }
  }
  set top_metal2 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
  }
  if {$top_metal2 > 0} {
    set ok 0
  }
  lappend notes "$top_metal2 shapes on TopMetal2"
  result $ok "supply pins" [join $notes ", "]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
