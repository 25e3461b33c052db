# ----------------------------------------------------------------------------
# read_path.tcl: waveform SRAM read paths and SRAM clock pins
# ----------------------------------------------------------------------------

proc read_path_macros {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Worst setup path from the data outputs of each waveform SRAM, at the named
# corner or the only one, with the worst of all printed and the paths
# written to the stage's report
proc read_path_report {stage master {corner ""}} {
  set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set file $::flow_build/${stage}_read_path.rpt
  set channel [open $file w]
  puts $channel [format "%-44s %8s  %s" macro slack endpoint]
  set worst ""
  foreach name [read_path_macros $master] {
    set pins [get_pins -quiet $name/A_DOUT*]
    if {[llength $pins] == 0} {
      error "read path: $name has no data outputs"
    }
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1 {*}$scenes]
    if {[llength $ends] == 0} {
      puts $channel [format "%-44s %8s" $name unconstrained]
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $channel [format "%-44s %8.3f  %s" $name $slack $endpoint]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name $endpoint]
    }
  }
  close $channel
  set pins {}
  foreach name [read_path_macros $master] {
    lappend pins {*}[get_pins $name/A_DOUT*]
  }
  report_checks -through $pins -path_delay max -group_path_count 3 {*}$scenes \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $file
  if {$worst eq ""} {
    error "read path: no constrained path from $master"
  }
  lassign $worst slack name endpoint
  puts [format "read path: %s setup %.3f ns, %s to %s" [string trim "$stage $corner"] $slack $name $endpoint]
  return $slack
}

# Arrival, lead over the registers' mean arrival and slew at the clock pin
# of each SRAM, and the worst slew
proc read_path_clock_pins {stage masters clock_pin clock corner slew_most} {
  set mean [flow_register_mean_arrival $clock $corner]
  set file $::flow_build/${stage}_sram_clocks.txt
  set channel [open $file w]
  puts $channel [format "%-44s %8s %8s %8s" macro arrival lead slew]
  set least_lead ""
  set worst_slew 0.0
  foreach master $masters {
    foreach name [read_path_macros $master] {
      set pin [get_pins $name/$clock_pin]
      set arrival [flow_clock_arrival $pin $clock $corner]
      set slew [get_property -object_type pin $pin slew_max]
      puts $channel [format "%-44s %8.3f %8.3f %8.3f" $name $arrival [expr {$mean - $arrival}] $slew]
      set lead [expr {$mean - $arrival}]
      if {$least_lead eq "" || $lead < $least_lead} {
        set least_lead $lead
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
  }
  puts $channel [format "%-44s %8.3f" "register mean ($corner)" $mean]
  close $channel
  puts [format "sram clocks: %s %s lead at least %.3f ns, slew at most %.3f ns (limit %.3f)" \
    $stage $corner $least_lead $worst_slew $slew_most]
  return $worst_slew
}

# Earliest clock arrival at the registers that take a macro's data outputs
# through at most three cells, such as a repair buffer and the AND of a
# synchronous clear
proc read_path_output_arrival {inst pin_pattern clock corner} {
  set earliest ""
  foreach cell [macros_output_cone $inst $pin_pattern 3] {
    if {![macros_is_register $cell]} {
      continue
    }
    set arrival [flow_clock_arrival [get_pins [$cell getName]/CLK] $clock $corner]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Repairs after the tree can slow the tree nets that the SRAM clock buffers
# tap. Each SRAM whose clock leads the registers' mean arrival by less than
# lead, or the earliest register that takes its word by less than read_lead,
# takes its clock one tree net further up, for as long as one is left.
proc read_path_keep_lead {masters clock_pin clock corner lead read_lead} {
  set block [ord::get_db_block]
  set mean [flow_register_mean_arrival $clock $corner]
  set moved 0
  foreach master $masters {
    foreach name [read_path_macros $master] {
      set inst [$block findInst $name]
      set pin [get_pins $name/$clock_pin]
      set buffer [[flow_net_driver [[$inst findITerm $clock_pin] getNet]] getInst]
      set target [expr {$mean - $lead}]
      set first [read_path_output_arrival $inst A_DOUT* $clock $corner]
      if {$first ne ""} {
        set target [expr {min($target, $first - $read_lead)}]
      }
      while {[flow_clock_arrival $pin $clock $corner] > $target} {
        set input [$buffer findITerm A]
        set driver [flow_net_driver [$input getNet]]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
          puts [format "sram clocks: %s at %.3f ns, %.3f aimed, no net further up" $name \
            [flow_clock_arrival $pin $clock $corner] $target]
          break
        }
        set old [$input getNet]
        set up [[[$driver getInst] findITerm A] getNet]
        if {[flow_net_loads $up] >= 8} {
          puts [format "sram clocks: %s at %.3f ns, %.3f aimed, the net further up is full" $name \
            [flow_clock_arrival $pin $clock $corner] $target]
          break
        }
        $input disconnect
        $input connect $up
        flow_remove_unloaded_clock_buffers $old
        estimate_parasitics -placement
        incr moved
      }
    }
  }
  puts "sram clocks: $moved taps moved up after repair"
  return $moved
}
