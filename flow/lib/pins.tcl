# ----------------------------------------------------------------------------
# pins.tcl: ordered pin rows on one die edge
# ----------------------------------------------------------------------------

# Expands a bus into its bits, lowest first, or returns a scalar port as is.
proc pins_expand {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set port_name [get_full_name $port]
    regexp {\[(\d+)\]$} $port_name -> index
    lappend bits [list $index $port_name]
  }
  if {[llength $bits] == 0} {
    if {[llength [get_ports -quiet $name]] != 1} {
      error "pins: no port $name"
    }
    return [list $name]
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Places the ports of a list of names along the north or south edge in
# order, centred between x_from and x_to, a whole number of tracks apart.
proc pins_place_row {edge names x_from x_to layer pitch size} {
  set ports {}
  foreach name $names {
    lappend ports {*}[pins_expand $name]
  }
  set count [llength $ports]
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : [ord::dbu_to_microns [$die yMin]]}]
  set tracks [expr {$count > 1 ? int(floor(($x_to - $x_from) / $pitch / ($count - 1))) : 0}]
  if {$count > 1 && $tracks < 2} {
    error "pins: $count ports do not fit between $x_from and $x_to um on $edge"
  }
  set used [expr {($count - 1) * $tracks * $pitch}]
  set start [expr {round(($x_from + $x_to - $used) / 2.0 / $pitch) * $pitch}]
  set index 0
  foreach port $ports {
    set x [expr {$start + $index * $tracks * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  return $count
}

# Pin table for the neighbours: port, edge, centre and layer, west to east
proc pins_write {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edge [expr {$y > [ord::dbu_to_microns [$die yMax]] / 2 ? "north" : "south"}]
        lappend rows [list [$bterm getName] $edge $x $y [[$box getTechLayer] getName]]
        break
      }
      break
    }
  }
  set channel [open $file w]
  puts $channel [format "%-16s %-6s %10s %10s  %s" port edge x_um y_um layer]
  foreach row [lsort -index 1 [lsort -real -index 2 $rows]] {
    puts $channel [format "%-16s %-6s %10.2f %10.2f  %s" {*}$row]
  }
  close $channel
}
