# ----------------------------------------------------------------------------
# clock_report.tcl: clock arrivals at registers and partition pins
# ----------------------------------------------------------------------------

# Rising arrival at a pin, midway between early and late, or "" if the
# clock does not reach it
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the top's own rising-edge registers, with their x in um.
# SRAMs, partitions and clock gates are no registers here.
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set name [get_full_name $inst]
    set db_inst [[ord::get_db_block] findInst $name]
    if {$db_inst eq "NULL" || [$db_inst findITerm GCLK] ne "NULL"} {
      continue
    }
    lappend pins [list $pin [ord::dbu_to_microns [[$db_inst getBBox] xCenter]]]
  }
  return $pins
}

# Least, mean and largest arrival over the pins whose x lies in the range
proc clock_spread {pins clock corner {x0 -1e9} {x1 1e9}} {
  set values {}
  foreach item $pins {
    lassign $item pin x
    if {$x < $x0 || $x > $x1} {
      continue
    }
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# x range of the centre region, between the inner partitions
proc clock_centre_range {} {
  global part_instances channel_width
  set block [ord::get_db_block]
  set x0 [ord::dbu_to_microns [[[$block findInst [lindex $part_instances 1]] getBBox] xMax]]
  set x1 [ord::dbu_to_microns [[[$block findInst [lindex $part_instances 2]] getBBox] xMin]]
  return [list [expr {$x0 + $channel_width}] [expr {$x1 - $channel_width}]]
}

# Table of the partition pins and of the top's registers, by corner
proc clock_report {stage} {
  global flow_corners part_instances part_clock_pin
  set file $::flow_build/${stage}_clock_arrivals.txt
  set channel [open $file w]
  lassign [clock_centre_range] centre_x0 centre_x1
  set core_pins [clock_register_pins clk_core]
  set axi_pins [clock_register_pins axi_aclk]
  puts $channel [format "%-6s %-24s %6s %8s %8s %8s" corner sinks count min mean max]
  foreach corner $flow_corners {
    foreach part $part_instances {
      set arrival [clock_arrival [get_pins $part/$part_clock_pin] clk_core $corner]
      puts $channel [format "%-6s %-24s %6d %8.3f %8.3f %8.3f" $corner "$part/$part_clock_pin" 1 $arrival $arrival $arrival]
      puts [format "%s: %s %s/%s arrival %.3f ns" $stage $corner $part $part_clock_pin $arrival]
    }
    foreach {label pins clock x0 x1} [list \
        "clk_core all" $core_pins clk_core -1e9 1e9 \
        "clk_core centre" $core_pins clk_core $centre_x0 $centre_x1 \
        "axi_aclk" $axi_pins axi_aclk -1e9 1e9] {
      lassign [clock_spread $pins $clock $corner $x0 $x1] count low mean high
      puts $channel [format "%-6s %-24s %6d %8.3f %8.3f %8.3f" $corner $label $count $low $mean $high]
      puts [format "%s: %s %s registers %d, arrival %.3f to %.3f, mean %.3f ns" $stage $corner $label $count $low $high $mean]
    }
  }
  close $channel
}
