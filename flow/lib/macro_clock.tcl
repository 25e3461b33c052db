# ----------------------------------------------------------------------------
# macro_clock.tcl: SRAM clock pins taken ahead of the registers
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late, or "" if
# the clock does not reach it
proc flow_clock_arrival {pin clock corner} {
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

# Mean arrival at the clock pins of the rising-edge registers of a clock,
# macros and clock gates left out
proc flow_register_mean_arrival {clock corner} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set db_inst [$block findInst [get_full_name $inst]]
    if {$db_inst eq "NULL" || [$db_inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set arrival [flow_clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "macro clock: no $clock register with an arrival"
  }
  return [expr {$sum / $count}]
}

# Driver of a net as an instance terminal, or NULL for a port
proc flow_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net, its input terminals
proc flow_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A tree buffer left with no load goes, and so does each buffer above it
# that it leaves with none.
proc flow_remove_unloaded_clock_buffers {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [flow_net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set up [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  return $removed
}

# The clock pin of each macro of the given masters is moved from its leaf
# net to a buffer of its own, fed from the deepest net of the tree above it
# that the clock reaches at least lead ns ahead of the registers' mean
# arrival, allowing for the buffer. Only clock buffers of the tree are
# passed on the way up, never a clock gate, and a net that already drives
# max_fanout loads is passed too. On vgm_top's tree built for skew alone,
# six taps took one net to 9 loads, over the fanout limit of 8.
proc flow_early_macro_clocks {masters clock_pin clock corner lead buffer buffer_delay {max_fanout 8}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set mean [flow_register_mean_arrival $clock $corner]
  set target [expr {$mean - $lead - $buffer_delay}]
  puts [format "macro clock: register mean %.3f ns, taps at %.3f ns or earlier" $mean $target]

  # The macros are listed first, since tree buffers go on the way.
  set macros {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend macros $inst
    }
  }

  set moved 0
  set taps {}
  foreach inst $macros {
    set clock_iterm [$inst findITerm $clock_pin]
    set net [$clock_iterm getNet]

    # walk up the tree
    set tap ""
    set tap_arrival ""
    set up $net
    while {1} {
      set driver [flow_net_driver $up]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {![string match clkbuf* [$driver_inst getName]]} {
        break
      }
      set input [$driver_inst findITerm A]
      set up [$input getNet]
      set arrival [flow_clock_arrival [get_pins [$driver_inst getName]/[[$input getMTerm] getName]] $clock $corner]
      if {$arrival ne "" && $arrival <= $target && [flow_net_loads $up] < $max_fanout} {
        set tap $up
        set tap_arrival $arrival
        break
      }
    }
    if {$tap eq ""} {
      error "macro clock: no net ahead of [$inst getName] reaches $target ns"
    }

    # own buffer beside the clock pin
    set name [string map {. _ / _} [$inst getName]]
    set tap_buffer [odb::dbInst_create $block $master early_clock_$name]
    set pin_box [$clock_iterm getBBox]
    $tap_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [$master getHeight]}]
    $tap_buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block early_clock_net_$name]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm A] connect $tap
    [$tap_buffer findITerm X] connect $tap_net
    $clock_iterm disconnect
    $clock_iterm connect $tap_net
    set removed [flow_remove_unloaded_clock_buffers $net]
    if {$removed > 0} {
      puts "macro clock: $removed tree buffers left without a load removed"
    }
    puts [format "macro clock: %s from %s (%.3f ns) through %s" \
      [$inst getName] [$tap getName] $tap_arrival [$tap_buffer getName]]
    lappend taps [list $inst $tap_buffer]
    incr moved
  }
  global_connect

  # Where the buffer and its wire take more than allowed for, its input
  # moves one net further up the tree, past full ones, for as long as one
  # is left.
  estimate_parasitics -placement
  foreach item $taps {
    lassign $item inst tap_buffer
    set pin [get_pins [$inst getName]/$clock_pin]
    while {[set arrival [flow_clock_arrival $pin $clock $corner]] > $mean - $lead} {
      set input [$tap_buffer findITerm A]
      set driver [flow_net_driver [$input getNet]]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        puts [format "macro clock: %s leads by %.3f ns, no net further up" [$inst getName] [expr {$mean - $arrival}]]
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
      while {$up ne "" && [flow_net_loads $up] >= $max_fanout} {
        set above [flow_net_driver $up]
        if {$above eq "NULL" || ![string match clkbuf* [[$above getInst] getName]]} {
          set up ""
        } else {
          set up [[[$above getInst] findITerm A] getNet]
        }
      }
      if {$up eq ""} {
        puts [format "macro clock: %s leads by %.3f ns, no net further up with room" [$inst getName] \
          [expr {$mean - $arrival}]]
        break
      }
      set old [$input getNet]
      $input disconnect
      $input connect $up
      flow_remove_unloaded_clock_buffers $old
      estimate_parasitics -placement
      puts [format "macro clock: %s moved up to %s" [$inst getName] [$up getName]]
    }
  }
  return $moved
}

# Lead of each macro's clock pin over the registers' mean arrival
proc flow_report_macro_clocks {masters clock_pin clock corner file} {
  set block [ord::get_db_block]
  set mean [flow_register_mean_arrival $clock $corner]
  set channel [open $file w]
  puts $channel [format "%-40s %8s %8s" macro arrival lead]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set arrival [flow_clock_arrival [get_pins [$inst getName]/$clock_pin] $clock $corner]
    puts $channel [format "%-40s %8.3f %8.3f" [$inst getName] $arrival [expr {$mean - $arrival}]]
  }
  puts $channel [format "%-40s %8.3f" "register mean ($corner)" $mean]
  close $channel
}
